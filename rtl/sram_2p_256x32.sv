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
  logic        a_men;
  logic [31:0] a_dout;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic [31:0] a_bist_bm;
  logic        a_fail;

  logic        b_men;
  logic [31:0] b_dout;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic [31:0] b_bist_bm;
  logic        b_fail;

  // Collar of the read port
  memory_collar #(
    .WIDTH (32),
    .PORT  (1'b0)
  ) u_collar_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .access          (a_read),
    .read            (1'b1),
    .macro_men       (a_men),
    .rdata           (a_rdata),
    .macro_dout      (a_dout),
    .macro_bist_en   (a_bist_en),
    .macro_bist_men  (a_bist_men),
    .macro_bist_wen  (a_bist_wen),
    .macro_bist_ren  (a_bist_ren),
    .macro_bist_addr (a_bist_addr),
    .macro_bist_din  (a_bist_din),
    .macro_bist_bm   (a_bist_bm),
    .bist_enable     (bist_enable),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (a_fail)
  );

  // Collar of the write port; its read register serves MBIST only
  memory_collar #(
    .WIDTH (32),
    .PORT  (1'b1)
  ) u_collar_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .access          (b_write),
    .read            (1'b0),
    .macro_men       (b_men),
    .rdata           (),
    .macro_dout      (b_dout),
    .macro_bist_en   (b_bist_en),
    .macro_bist_men  (b_bist_men),
    .macro_bist_wen  (b_bist_wen),
    .macro_bist_ren  (b_bist_ren),
    .macro_bist_addr (b_bist_addr),
    .macro_bist_din  (b_bist_din),
    .macro_bist_bm   (b_bist_bm),
    .bist_enable     (bist_enable),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (b_fail)
  );

  assign bist_fail = a_fail | b_fail;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // Check that no access comes next to a BIST_EN edge
  // The properties avoid |-> and $changed because one synthesis front end rejects both.
  a_bist_edge_clear : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (a_bist_en == $past(a_bist_en)) || !(a_men | a_bist_men | $past(a_men | a_bist_men))
  );

  b_bist_edge_clear : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (b_bist_en == $past(b_bist_en)) || !(b_men | b_bist_men | $past(b_men | b_bist_men))
  );
`endif
endmodule
