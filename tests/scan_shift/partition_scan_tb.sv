// Scan shift of flux_partition

`timescale 1ns / 1ps

module partition_scan_tb;
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] sample_tdata;
  logic        sample_tuser;
  logic        sample_tvalid;
  logic [3:0]  sample_tag;
  logic [31:0] flux_tdata;
  logic [6:0]  flux_tuser;
  logic        flux_tvalid;
  logic [63:0] event_tdata;
  logic        event_tvalid;
  logic        event_tready;
  logic        cfg_req;
  logic        cfg_write;
  logic [10:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        cfg_clear_busy;
  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_port;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [6:0]  bist_fail;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  flux_partition dut (.*);

  scan_stream #(
    .CHAINS (4)
  ) stream (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run the shift clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 40.0;
    $display("scan shift of flux_partition at %0.1f ns", period_ns);
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Hold test mode, shift enable and the reset inactive
  initial begin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    core_rst_n    = 1'b1;
    sample_tdata  = '0;
    sample_tuser  = 1'b0;
    sample_tvalid = 1'b0;
    sample_tag    = '0;
    event_tready  = 1'b0;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    bist_enable   = 1'b0;
    bist_men      = 1'b0;
    bist_wen      = 1'b0;
    bist_port     = 1'b0;
    bist_addr     = '0;
    bist_data     = 1'b0;
    bist_clear    = 1'b0;
  end
endmodule
