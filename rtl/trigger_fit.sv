// Trigger and fit sequencer
module trigger_fit #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // period control from flux_unwrap
  input  logic        walk_start,
  input  logic [3:0]  walk_tag,
  input  logic        burst_start,
  input  logic        clear_start,
  output logic        clear_busy,

  // state memory, reached through flux_unwrap outside the burst
  output logic        state_read,
  output logic [7:0]  state_read_addr,
  input  logic [31:0] state_rdata,
  output logic        state_write,
  output logic [7:0]  state_write_addr,
  output logic [31:0] state_wdata,

  // configuration
  input  logic        trigger_enable,
  input  logic [15:0] trigger_threshold,
  input  logic [7:0]  record_taps,
  input  logic        record_set,

  // host access to the template memory
  input  logic        template_req,
  input  logic        template_write,
  input  logic        template_select,
  input  logic [7:0]  template_tap,
  input  logic [31:0] template_wdata,
  output logic        template_ack,
  output logic [31:0] template_rdata,

  // closed records
  output logic        record_valid,
  output logic        record_lane,
  output logic [6:0]  record_channel,
  output logic [3:0]  record_tag,
  output logic [27:0] record_energy,
  output logic [27:0] record_derivative,

  // MBIST of the history and template memories
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail_history,
  output logic        bist_fail_template
);
endmodule
