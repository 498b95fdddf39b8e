// MBIST collar for one macro port
module memory_collar #(
  parameter int   WIDTH = 32,
  parameter logic PORT  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional side of the port
  input  logic             access,
  input  logic             read,
  output logic             macro_men,
  output logic [WIDTH-1:0] rdata,

  // macro pins of the port
  input  logic [WIDTH-1:0] macro_dout,
  output logic             macro_bist_en,
  output logic             macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [7:0]       macro_bist_addr,
  output logic [WIDTH-1:0] macro_bist_din,
  output logic [WIDTH-1:0] macro_bist_bm,

  // MBIST broadcast and sticky result
  input  logic             bist_enable,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_port,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic             bist_fail
);
  logic             bist_enable_last;
  logic             guard_active;
  logic             bist_ready;
  logic             bist_read;
  logic             functional_read_pending;
  logic             check_pending;
  logic             check_valid;
  logic             expected_pending;
  logic             expected;
  logic             mismatch;

  // Follow bist_enable on the macro pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en    <= 1'b0;
      bist_enable_last <= 1'b0;
    end else begin
      macro_bist_en    <= bist_enable;
      bist_enable_last <= macro_bist_en;
    end
  end

  // Keep both MEN pins low in the cycle before and after a BIST_EN edge
  // The bist_enable input is BIST_EN one cycle early, so the three terms cover both sides of an edge.
  assign guard_active = bist_enable | macro_bist_en | bist_enable_last;
  assign bist_ready   = bist_enable & macro_bist_en & bist_enable_last;
  assign macro_men    = access & ~guard_active;

  // Drive the BIST pins from the broadcast
  assign macro_bist_men  = bist_men & (bist_port == PORT) & bist_ready;
  assign macro_bist_wen  = bist_wen;
  assign macro_bist_ren  = ~bist_wen;
  assign macro_bist_addr = bist_addr;
  assign macro_bist_din  = {WIDTH{bist_data}};
  assign macro_bist_bm   = {WIDTH{1'b1}};

  assign bist_read = macro_bist_men & ~bist_wen;

  // Track reads until their data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_read_pending <= 1'b0;
      check_pending           <= 1'b0;
      check_valid             <= 1'b0;
      expected_pending        <= 1'b0;
      expected                <= 1'b0;
    end else begin
      functional_read_pending <= macro_men & read;
      check_pending           <= bist_read;
      check_valid             <= check_pending;
      expected_pending        <= bist_data;
      expected                <= expected_pending;
    end
  end

  // Register the macro output
  // DOUT settles 5.3 to 5.5 ns after the clock at the slow corner, so it feeds this register alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (functional_read_pending | check_pending) begin
      rdata <= macro_dout;
    end
  end

  // Compare every bit with the background and keep the flag
  assign mismatch = check_valid & (rdata != {WIDTH{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end
endmodule
