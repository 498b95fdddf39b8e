// Scan chain flush and length check

`timescale 1ns / 1ps

module scan_stream #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  // Zeros on each side of the walking one
  localparam int GAP = 32;

  int     stitched[CHAINS];
  int     measured[CHAINS];
  int     longest;
  int     fill_cycles;
  int     one_start;
  int     one_end;
  int     total_cycles;
  int     errors;
  string  first_failure;
  logic   received[CHAINS][];

  function automatic void fail(string reason);
    if (errors == 0) first_failure = reason;
    errors++;
    if (errors <= 20) $display("[%0.3f ns] FAIL %s", $realtime, reason);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Give each chain its own phase of 0011 and its own slot for the walking one
  // A chain that reaches the scan output of another then shows a wrong length.
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle >= one_start && cycle < one_end) return cycle == one_start + GAP + 2 * chain;
    return ((cycle + chain) % 4) >= 2;
  endfunction

  // Find the walking one at the scan output
  function automatic int find_walking_one(int chain);
    bit alone;
    for (int cycle = GAP; cycle < total_cycles - GAP; cycle++) begin
      if (received[chain][cycle] !== 1'b1) continue;
      alone = 1'b1;
      for (int offset = 1; offset <= GAP; offset++)
        if (received[chain][cycle - offset] !== 1'b0 || received[chain][cycle + offset] !== 1'b0) alone = 1'b0;
      if (alone) return cycle - (one_start + GAP + 2 * chain);
    end
    return -1;
  endfunction

  initial begin
    scan_in = '0;

    // Read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), stitched[chain]) || stitched[chain] < 1) begin
        fail($sformatf("no stitched length given for chain %0d", chain));
        stitched[chain] = 1;
      end
      if (stitched[chain] > longest) longest = stitched[chain];
    end

    // Lay out the stream: fill, walking one, flush
    fill_cycles  = longest + 8;
    one_start    = fill_cycles;
    one_end      = one_start + 2 * GAP + 2 * CHAINS;
    total_cycles = one_end + longest + GAP + 8;
    for (int chain = 0; chain < CHAINS; chain++) received[chain] = new[total_cycles];
    note($sformatf("shifting %0d cycles through %0d chains, longest %0d", total_cycles, CHAINS, longest));

    // Shift, sampling each output before its input changes
    // Inputs change at the falling edge, so scan_out at falling edge n shows the bit driven
    // at falling edge n - length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 1000 == 999) note($sformatf("shifted %0d of %0d cycles", cycle + 1, total_cycles));
    end

    // Compare each chain at its stitched length
    // The bits before fill must include unknowns, which shows that the flops started from X.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    early;
      int    unknown;
      int    wrong;
      int    first_bad;
      string length;
      early     = 0;
      unknown   = 0;
      wrong     = 0;
      first_bad = -1;
      for (int cycle = 0; cycle < stitched[chain] && cycle < total_cycles; cycle++)
        if ($isunknown(received[chain][cycle])) early++;
      for (int cycle = stitched[chain]; cycle < total_cycles; cycle++) begin
        logic expected;
        expected = stream_bit(chain, cycle - stitched[chain]);
        if ($isunknown(received[chain][cycle])) unknown++;
        else if (received[chain][cycle] !== expected) wrong++;
        else continue;
        if (first_bad < 0) first_bad = cycle;
      end

      measured[chain] = find_walking_one(chain);
      length = measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]);
      $display("chain %2d: stitched %5d, measured %5s, unknown before fill %4d, after fill %0d unknown and %0d wrong",
               chain, stitched[chain], length, early, unknown, wrong);
      if (measured[chain] != stitched[chain])
        fail($sformatf("chain %0d measures %s, stitched %0d", chain, length, stitched[chain]));
      if (unknown > 0 || wrong > 0)
        fail($sformatf("chain %0d has %0d unknown and %0d wrong bits at scan_out, the first at cycle %0d",
                       chain, unknown, wrong, first_bad));
      if (early == 0) fail($sformatf("chain %0d showed no unknown bit before fill", chain));
    end

    if (errors == 0) $display("scan shift check passed");
    else $error("scan shift check failed: %s (%0d failed checks)", first_failure, errors);
    $finish;
  end
endmodule
