// Four-state reset check

`timescale 1ns / 1ps

module four_state_tb;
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

  localparam int PERIOD_BEATS = 4096;
  localparam int CHANNELS     = 128;
  localparam int APB_TIMEOUT  = 2000;

  // A record fires once four flux words of a channel have been seen
  localparam int FIRST_EVENT_PERIOD = 5;

  // Read the run settings
  real reset_ns;
  int  idle_cycles;
  int  periods;
  int  settle_cycles;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 100.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 3000;
    if (!$value$plusargs("periods=%d", periods)) periods = FIRST_EVENT_PERIOD;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 4500;
  end

  // Count and report failures
  int    errors;
  string first_failure;

  function automatic void fail(string reason);
    if (errors == 0) first_failure = reason;
    errors++;
    if (errors <= 20) $display("[%0.3f ns] FAIL %s", $realtime, reason);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Run both clocks
  // The APB clock starts at an odd phase, so its edges drift against core_clk.
  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever #10.0 pclk = ~pclk;
  end

  // Watch the outputs
  bit     watch;
  longint core_checks;
  longint apb_checks;
  int     flux_beats[4];
  int     event_beats;
  int     apb_answers;

  always @(negedge core_clk) begin
    if (watch) begin
      core_checks++;
      if ($isunknown(flux_tvalid))  fail($sformatf("flux_tvalid is %b", flux_tvalid));
      if ($isunknown(event_tvalid)) fail($sformatf("event_tvalid is %b", event_tvalid));
      if ($isunknown(event_tlast))  fail($sformatf("event_tlast is %b", event_tlast));
      if ($isunknown(mbist_done))   fail($sformatf("mbist_done is %b", mbist_done));
      if ($isunknown(mbist_fail))   fail($sformatf("mbist_fail is %b", mbist_fail));

      for (int p = 0; p < 4; p++) begin
        if (flux_tvalid[p] === 1'b1) begin
          flux_beats[p]++;
          if ($isunknown(flux_tdata[32*p +: 32]))
            fail($sformatf("flux_tdata of partition %0d is %h with flux_tvalid high", p, flux_tdata[32*p +: 32]));
          if ($isunknown(flux_tuser[7*p +: 7]))
            fail($sformatf("flux_tuser of partition %0d is %b with flux_tvalid high", p, flux_tuser[7*p +: 7]));
        end
      end

      if (event_tvalid === 1'b1) begin
        event_beats++;
        if ($isunknown(event_tdata)) fail($sformatf("event_tdata is %h with event_tvalid high", event_tdata));
      end
    end
  end

  always @(negedge pclk) begin
    if (watch) begin
      apb_checks++;
      if ($isunknown(apb_pready))  fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
        apb_answers++;
        if ($isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h with apb_pready high", apb_prdata));
      end
    end
  end

  // APB transfer at the falling edges of pclk
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input string name, output logic [31:0] rdata, output bit done);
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
    if (waits >= APB_TIMEOUT) fail($sformatf("%s (%04h) got no apb_pready", name, address));
    else if (error !== 1'b0) fail($sformatf("%s (%04h) answered with apb_pslverr %b", name, address, error));
    else done = 1'b1;
  endtask

  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          done;
    apb_transfer(1'b0, address, '0, {"read of ", name}, value, done);
    if (!done) return;
    if ($isunknown(value)) fail($sformatf("read of %s (%04h) returned %h", name, address, value));
    else if (value !== expected) fail($sformatf("read of %s (%04h) returned %h, not %h", name, address, value, expected));
    else note($sformatf("read %s (%04h) = %h", name, address, value));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit          done;
    apb_transfer(1'b1, address, value, {"write of ", name}, rdata, done);
  endtask

  // Wait for core clock cycles
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Drive one ramp period on every partition
  // Inputs change at the falling edge, half a cycle away from the edge that samples them.
  task automatic drive_period();
    for (int beat = 0; beat < PERIOD_BEATS; beat++) begin
      @(negedge core_clk);
      sample_tvalid = 4'hF;
      sample_tuser  = beat == 0 ? 4'hF : 4'h0;
      ramp_start    = beat < 4;
      for (int word = 0; word < 8; word++) sample_tdata[32*word +: 32] = $urandom();
    end
  endtask

  task automatic stop_stream();
    @(negedge core_clk);
    sample_tvalid = '0;
    sample_tuser  = '0;
    sample_tdata  = '0;
  endtask

  // Arm one-tap records on every channel
  // The lowest threshold fires on every slope. Both template sets get tap 0, so that no unknown
  // word of the unused set reaches the fit.
  task automatic arm_records();
    logic [15:0] base;
    for (int p = 0; p < 4; p++) begin
      base = 16'h8000 + 16'(p * 16'h2000);
      apb_write(base + 16'h1000, 32'h1000_2000, $sformatf("tap 0 of set 0 in partition %0d", p));
      apb_write(base + 16'h1400, 32'h1000_2000, $sformatf("tap 0 of set 1 in partition %0d", p));
      apb_write(base + 16'h0008, 32'h0000_0000, $sformatf("RECORD of partition %0d", p));
      apb_write(base + 16'h0004, 32'h0001_8000, $sformatf("TRIGGER of partition %0d", p));
    end
    note("records of one tap armed on every partition");
  endtask

  // Run the check
  initial begin
    core_rst_n    = 1'b1;
    presetn       = 1'b1;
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

    // Assert both resets from the unknown start
    if (reset_ns < 100.0) fail($sformatf("a reset of %0.1f ns is shorter than the 100 ns minimum", reset_ns));
    #0.5;
    if (!$isunknown({flux_tvalid, event_tvalid, event_tlast, apb_pready, apb_pslverr, mbist_done, mbist_fail}))
      fail("every control output was known before reset, so the run did not start from X");
    #0.5;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    note($sformatf("resets asserted for %0.1f ns", reset_ns));

    // Watch from three pclk cycles into reset, when every register has seen it
    #60.0;
    watch = 1'b1;
    #(reset_ns - 60.0);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    note("resets released");

    // Idle through the clear walk
    for (int block = 0; block < idle_cycles / 1000; block++) begin
      wait_cycles(1000);
      note($sformatf("idle, %0d core cycles since release, %0d failed checks", (block + 1) * 1000, errors));
    end
    wait_cycles(idle_cycles % 1000);

    // Read the pclk ID, the top status and a register of each partition
    apb_read(16'h0000, 32'h464C_5801, "ID");
    apb_read(16'h0010, 32'h0000_0000, "STATUS");
    apb_read(16'h8000, 32'h0000_0001, "RAMP of partition 0");
    apb_read(16'hA004, 32'h0000_7FFF, "TRIGGER of partition 1");
    apb_read(16'hC008, 32'h0000_000F, "RECORD of partition 2");
    apb_read(16'hE00C, 32'h0000_0000, "PSTATUS of partition 3");

    // Stream whole periods and let the walk run on
    if (periods > 0) begin
      if (periods >= FIRST_EVENT_PERIOD) arm_records();
      for (int period = 0; period < periods; period++) begin
        drive_period();
        note($sformatf("period %0d streamed, flux beats %0d %0d %0d %0d, event beats %0d, %0d failed checks",
                       period, flux_beats[0], flux_beats[1], flux_beats[2], flux_beats[3], event_beats, errors));
      end
      stop_stream();
      wait_cycles(settle_cycles);
      note($sformatf("stream over, flux beats %0d %0d %0d %0d, event beats %0d",
                     flux_beats[0], flux_beats[1], flux_beats[2], flux_beats[3], event_beats));
      for (int p = 0; p < 4; p++)
        if (flux_beats[p] != periods * CHANNELS)
          fail($sformatf("partition %0d gave %0d flux beats, not %0d", p, flux_beats[p], periods * CHANNELS));
      if (periods >= FIRST_EVENT_PERIOD && event_beats == 0) fail("no event beat was seen");
    end

    // Report
    note($sformatf("checked %0d core cycles and %0d pclk cycles, %0d read answers, %0d event beats",
                   core_checks, apb_checks, apb_answers, event_beats));
    if (apb_answers == 0) fail("no APB read answer was seen");
    if (errors == 0) $display("four-state check passed");
    else $error("four-state check failed: %s (%0d failed checks)", first_failure, errors);
    $finish;
  end
endmodule
