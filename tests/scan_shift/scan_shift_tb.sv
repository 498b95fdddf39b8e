// Scan shift of flux_readout

`timescale 1ns / 1ps

module scan_shift_tb;
  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] sample_tdata;
  logic [3:0]   sample_tuser;
  logic [3:0]   sample_tvalid;
  logic [127:0] flux_tdata;
  logic [27:0]  flux_tuser;
  logic [3:0]   flux_tvalid;
  logic [63:0]  event_tdata;
  logic         event_tvalid;
  logic         event_tlast;
  logic         event_tready;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ramp_start;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_run;
  logic         mbist_done;
  logic         mbist_fail;

  flux_readout dut (.*);

  scan_stream #(
    .CHAINS (16)
  ) stream (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run the shift clock on core_clk
  // pclk stays low, so the APB flops shift only if the test clock mux feeds them core_clk.
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 40.0;
    $display("scan shift of flux_readout at %0.1f ns", period_ns);
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Hold test mode, shift enable and the resets inactive
  initial begin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    core_rst_n    = 1'b1;
    presetn       = 1'b1;
    pclk          = 1'b0;
    sample_tdata  = '0;
    sample_tuser  = '0;
    sample_tvalid = '0;
    event_tready  = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    ramp_start    = 1'b0;
    mbist_run     = 1'b0;
  end
endmodule
