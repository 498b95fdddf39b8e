// MBIST of flux_readout

`timescale 1ns / 1ps

module mbist_netlist_tb;
  import macro_watch_pkg::*;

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

  localparam logic [15:0] STATUS     = 16'h0010;
  localparam logic [15:0] MBIST_CTRL = 16'h0014;
  localparam logic [15:0] MBIST_FAIL = 16'h0018;

  localparam int MACROS          = 30;
  localparam int TWO_PORT_MACROS = 20;
  localparam int WORDS           = 256;
  localparam int APB_TIMEOUT     = 2000;

  // A run of March C- on both ports takes about 5,200 core cycles
  localparam int RUN_TIMEOUT = 20000;

  int    errors;
  string first_failure;

  function automatic void fail(string reason);
    if (errors == 0) first_failure = reason;
    errors++;
    if (errors <= 40) $display("[%0.3f ns] FAIL %s", $realtime, reason);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Run core_clk at 150 MHz and pclk at 50 MHz, out of phase
  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever #10.0 pclk = ~pclk;
  end

  // APB transfer at the falling edges of pclk
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
    int   waits;
    logic error;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits < APB_TIMEOUT) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    done = 1'b0;
    if (waits >= APB_TIMEOUT) fail($sformatf("access to %04h got no apb_pready", address));
    else if (error !== 1'b0) fail($sformatf("access to %04h answered with apb_pslverr %b", address, error));
    else done = 1'b1;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    apb_transfer(1'b0, address, '0, value, done);
    if (!done) value = 'x;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          done;
    apb_transfer(1'b1, address, value, rdata, done);
  endtask

  // Count core cycles
  longint core_cycles;

  always @(posedge core_clk) core_cycles++;

  // Wait for STATUS bits to read as wanted
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input string what,
                             output logic [31:0] value);
    longint start;
    start = core_cycles;
    forever begin
      apb_read(STATUS, value);
      if ((value & mask) === wanted) return;
      if (core_cycles - start > RUN_TIMEOUT) begin
        fail($sformatf("%s not seen within %0d core cycles, STATUS %h", what, RUN_TIMEOUT, value));
        return;
      end
      repeat (100) @(posedge core_clk);
    end
  endtask

  // Judge the coverage of one run from the port watches
  task automatic check_coverage(input string run);
    int ports[string];
    int two_port;

    foreach (records[index]) begin
      port_record record = records[index];
      ports[record.macro]++;
      if (record.unknown > 0)
        fail($sformatf("%s: port %s of %s saw %0d BIST operations with unknown controls",
                       run, record.port, record.macro, record.unknown));
      if (record.mixed > 0)
        fail($sformatf("%s: port %s of %s saw %0d writes that were not a solid background",
                       run, record.port, record.macro, record.mixed));
      if (record.tested() != WORDS)
        fail($sformatf("%s: port %s of %s read back %0d of %0d words in both backgrounds",
                       run, record.port, record.macro, record.tested(), WORDS));
      $display("  %s port %s: %0d writes, %0d reads, %0d words tested",
               record.macro, record.port, record.writes, record.reads, record.tested());
    end

    two_port = 0;
    foreach (ports[macro]) if (ports[macro] == 2) two_port++;
    note($sformatf("%s: %0d macros watched, %0d of them with two ports", run, ports.num(), two_port));
    if (ports.num() != MACROS) fail($sformatf("%s: %0d macros watched, not %0d", run, ports.num(), MACROS));
    if (two_port != TWO_PORT_MACROS)
      fail($sformatf("%s: %0d two-port macros watched, not %0d", run, two_port, TWO_PORT_MACROS));
  endtask

  // Judge the result registers and pins of one run
  task automatic check_result(input string run);
    logic [31:0] status;
    logic [31:0] macro_fail;
    apb_read(STATUS, status);
    apb_read(MBIST_FAIL, macro_fail);
    note($sformatf("%s: STATUS = %h, MBIST_FAIL = %h, mbist_done %b, mbist_fail %b",
                   run, status, macro_fail, mbist_done, mbist_fail));
    if (status[2:0] !== 3'b010) fail($sformatf("%s: STATUS bits 2 to 0 are %b, not 010", run, status[2:0]));
    if (macro_fail !== 32'h0) fail($sformatf("%s: MBIST_FAIL is %h", run, macro_fail));
    if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done is %b", run, mbist_done));
    if (mbist_fail !== 1'b0) fail($sformatf("%s: mbist_fail is %b", run, mbist_fail));
  endtask

  // Run the check
  initial begin
    logic [31:0] status;
    longint      start;

    core_rst_n    = 1'b0;
    presetn       = 1'b0;
    sample_tdata  = '0;
    sample_tuser  = '0;
    sample_tvalid = '0;
    event_tready  = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    ramp_start    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    mbist_run     = 1'b0;

    // Reset both domains and let the clear walk finish
    #200.0;
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    note("resets released");
    wait_status(32'h0000_000F, 32'h0000_0000, "idle STATUS after the clear walk", status);
    note($sformatf("STATUS = %h after %0d core cycles", status, core_cycles));
    if (records.size() == 0) fail("no macro port is watched");

    // Start the first run through MBIST_CTRL.START
    foreach (records[index]) records[index].clear();
    start = core_cycles;
    apb_write(MBIST_CTRL, 32'h1);
    note("MBIST started by MBIST_CTRL.START");
    wait_status(32'h0000_0003, 32'h0000_0002, "MBIST done", status);
    note($sformatf("register run done within %0d core cycles", core_cycles - start));
    check_result("register run");
    check_coverage("register run");

    // Start the second run with a rising edge of mbist_run
    foreach (records[index]) records[index].clear();
    @(negedge core_clk);
    start = core_cycles;
    mbist_run = 1'b1;
    note("MBIST started by mbist_run");
    fork
      begin
        wait (mbist_done === 1'b0);
        wait (mbist_done === 1'b1);
      end
      begin
        repeat (RUN_TIMEOUT) @(posedge core_clk);
        fail($sformatf("mbist_done did not fall and rise within %0d core cycles", RUN_TIMEOUT));
      end
    join_any
    disable fork;
    mbist_run = 1'b0;
    note($sformatf("pin run done after %0d core cycles", core_cycles - start));
    check_result("pin run");
    check_coverage("pin run");

    if (errors == 0) $display("MBIST netlist check passed");
    else $error("MBIST netlist check failed: %s (%0d failed checks)", first_failure, errors);
    $finish;
  end
endmodule
