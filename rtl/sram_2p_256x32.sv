// Two-port 256x32 memory wrapper
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // port A reads; data two edges after the request edge
  input  logic        a_read,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,

  // port B writes
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,

  // MBIST broadcast and sticky result
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule
