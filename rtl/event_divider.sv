// Arrival-time divider
module event_divider (
  input  logic        clk,
  input  logic        rst_n,

  // closed record in
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_lane,
  input  logic [6:0]  in_channel,
  input  logic [3:0]  in_tag,
  input  logic [27:0] in_energy,
  input  logic [27:0] in_derivative,

  // event out: ET 27:0, F 43:28, tag 47:44, channel 54:48, lane 55
  output logic        out_valid,
  output logic [63:0] out_event
);
endmodule
