// Partition event queue
module event_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // flush at an MBIST start, counted as dropped
  input  logic        flush,

  input  logic        in_valid,
  input  logic [63:0] in_event,

  output logic [63:0] out_event,
  output logic        out_valid,
  input  logic        out_ready,

  // events lost at a full queue or a flush
  output logic        dropped
);
endmodule
