// Single-port 256x64 memory wrapper
module sram_1p_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // one access a cycle; read data two edges after the request edge
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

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
