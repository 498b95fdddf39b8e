// Flux-ramp demodulator partition
module flux_partition #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // sample stream
  input  logic [63:0] sample_tdata,
  input  logic        sample_tuser,
  input  logic        sample_tvalid,
  input  logic [3:0]  sample_tag,

  // flux words
  output logic [31:0] flux_tdata,
  output logic [6:0]  flux_tuser,
  output logic        flux_tvalid,

  // event queue
  output logic [63:0] event_tdata,
  output logic        event_tvalid,
  input  logic        event_tready,

  // register and memory access
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        cfg_clear_busy,

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [6:0]  bist_fail,

  // scan
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);
endmodule
