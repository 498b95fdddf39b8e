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
  logic        men;
  logic [63:0] dout;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_bist_bm;

  // Collar; it answers port-A operations only
  memory_collar #(
    .WIDTH (64),
    .PORT  (1'b0)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .access          (req),
    .read            (~write),
    .macro_men       (men),
    .rdata           (rdata),
    .macro_dout      (dout),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .macro_bist_bm   (macro_bist_bm),
    .bist_enable     (bist_enable),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // Keep REN low on a write so that DOUT holds the last read
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   (macro_bist_bm)
  );

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // Check that no access comes next to a BIST_EN edge
  // The property avoids |-> and $changed because one synthesis front end rejects both.
  bist_edge_clear : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (macro_bist_en == $past(macro_bist_en)) || !(men | macro_bist_men | $past(men | macro_bist_men))
  );
`endif
endmodule
