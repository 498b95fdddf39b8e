diff --git a/design.json b/design.json
index fdd61d5..c24756e 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=host_access",
       "+test=mbist",
       "+test=capture",
-      "+test=review",
+      "+test=review,polarity",
       "+test=quadrants",
       "+test=test_mode"
     ]
diff --git a/designs/flux_partition.json b/designs/flux_partition.json
index 4855336..382040c 100644
--- a/designs/flux_partition.json
+++ b/designs/flux_partition.json
@@ -64,7 +64,7 @@
       "+test=host_access",
       "+test=mbist",
       "+test=capture",
-      "+test=review",
+      "+test=review,polarity",
       "+test=quadrants",
       "+test=test_mode"
     ]
diff --git a/tb/flux_bench_pkg.sv b/tb/flux_bench_pkg.sv
index f199506..3244d41 100644
--- a/tb/flux_bench_pkg.sv
+++ b/tb/flux_bench_pkg.sv
@@ -135,7 +135,8 @@ package flux_bench_pkg;
   // slope trigger and record fit, one flux word of one channel
   function automatic bit fit_step(inout logic [15:0] state, inout logic [63:0] history,
                                   input logic [15:0] word, input bit enable,
-                                  input logic [15:0] threshold, input logic [7:0] taps,
+                                  input logic [15:0] threshold, input bit polarity,
+                                  input logic [7:0] taps,
                                   input logic [15:0] template, input logic [15:0] derivative,
                                   output int energy, output int slope_sum);
     int count, tap, baseline, excess;
@@ -147,7 +148,9 @@ package flux_bench_pkg;
     if (!state[15]) begin
       count = int'(state[14:12]);
       slope = word - history[31:16];
-      if (enable && count >= 4 && $signed(slope) >= $signed(threshold)) begin
+
+      // POLARITY 1 fires strictly below the threshold
+      if (enable && count >= 4 && (($signed(slope) >= $signed(threshold)) != polarity)) begin
         baseline = (int'($signed(history[15:0])) + int'($signed(history[31:16])) +
                     int'($signed(history[47:32])) + int'($signed(history[63:48]))) >>> 3;
         state = {1'b1, 15'(baseline)};
diff --git a/tb/flux_readout_tb.sv b/tb/flux_readout_tb.sv
index 5eddd05..05c936a 100644
--- a/tb/flux_readout_tb.sv
+++ b/tb/flux_readout_tb.sv
@@ -125,6 +125,7 @@ module flux_readout_tb;
   int          quanta    [4];
   logic [15:0] threshold [4];
   bit          enable    [4];
+  bit          polarity  [4];
   logic [7:0]  taps      [4];
   bit          set_in_use[4];
   logic [31:0] template_word [4][2][256];
@@ -172,6 +173,15 @@ module flux_readout_tb;
   logic [63:0] history  [4][2][128];
   int          fire_index[4][2][128];
 
+  // A TRIGGER write planned inside the walk of a period: channels before the first of the
+  // window decide with the old POLARITY, channels after the last with the new one, and the
+  // window between them holds the decisions that may meet the transfer.
+  int          switch_period[4];
+  int          switch_first [4];
+  int          switch_last  [4];
+  bit          switch_value [4];
+  int          switch_either[4];
+
   // expected outputs
   typedef struct packed {
     int          channel;
@@ -234,6 +244,7 @@ module flux_readout_tb;
       quanta[p]     = 1;
       threshold[p]  = 16'h7FFF;
       enable[p]     = 1'b0;
+      polarity[p]   = 1'b0;
       taps[p]       = 8'd15;
       set_in_use[p] = 1'b0;
     end
@@ -261,6 +272,7 @@ module flux_readout_tb;
     clear_expected();
     clear_channel_state();
     reset_registers();
+    for (int p = 0; p < 4; p++) switch_period[p] = -1;
     events_generated = 0;
     events_delivered = 0;
     events_lost = 0;
@@ -340,17 +352,47 @@ module flux_readout_tb;
     return derivative ? word[31:16] : word[15:0];
   endfunction
 
+  // A decision that may meet a TRIGGER write can use either POLARITY, so the bench
+  // arranges these channels to come out the same at both values and checks that they do.
+  function automatic void check_either_polarity(int p, int l, int c, logic [15:0] word, int lane_tap);
+    logic [15:0] state_old, state_new;
+    logic [63:0] history_old, history_new;
+    int          energy_old, energy_new, slope_old, slope_new;
+    bit          closed_old, closed_new;
+
+    state_old = trigger_state[p][l][c];
+    state_new = state_old;
+    history_old = history[p][l][c];
+    history_new = history_old;
+    closed_old = fit_step(state_old, history_old, word, enable[p], threshold[p], polarity[p], taps[p],
+                          lane_template(p, lane_tap, 1'b0), lane_template(p, lane_tap, 1'b1),
+                          energy_old, slope_old);
+    closed_new = fit_step(state_new, history_new, word, enable[p], threshold[p], switch_value[p],
+                          taps[p], lane_template(p, lane_tap, 1'b0), lane_template(p, lane_tap, 1'b1),
+                          energy_new, slope_new);
+    if (closed_old != closed_new || state_old !== state_new || history_old !== history_new ||
+        energy_old != energy_new || slope_old != slope_new)
+      fail($sformatf("bench: p%0d l%0d c%0d decides by POLARITY inside the window of a TRIGGER write",
+                     p, l, c));
+    switch_either[p]++;
+  endfunction
+
   // trigger and fit of one channel in the walk
   function automatic void walk_channel(int p, int c, logic [15:0] words[2]);
     for (int l = 0; l < 2; l++) begin
       int          lane_tap, energy, slope_sum;
-      bit          closed, was_open;
+      bit          closed, was_open, lane_polarity;
       event_entry_t item;
 
       was_open = trigger_state[p][l][c][15];
       lane_tap = was_open ? int'(history[p][l][c][63:56]) : 0;
+      lane_polarity = polarity[p];
+      if (switch_period[p] == period_index[p] && c >= switch_first[p]) begin
+        if (c <= switch_last[p]) check_either_polarity(p, l, c, words[l], lane_tap);
+        lane_polarity = switch_value[p];
+      end
       closed = fit_step(trigger_state[p][l][c], history[p][l][c], words[l], enable[p],
-                        threshold[p], taps[p], lane_template(p, lane_tap, 1'b0),
+                        threshold[p], lane_polarity, taps[p], lane_template(p, lane_tap, 1'b0),
                         lane_template(p, lane_tap, 1'b1), energy, slope_sum);
       if (!was_open && (closed || trigger_state[p][l][c][15])) fire_index[p][l][c] = period_index[p];
       if ((closed || trigger_state[p][l][c][15]) && !template_known[p][set_in_use[p]][lane_tap])
@@ -918,6 +960,7 @@ module flux_readout_tb;
         OFFSET_TRIGGER: begin
           threshold[p] = value[15:0];
           enable[p] = value[16];
+          polarity[p] = value[17];
         end
         OFFSET_RECORD: begin
           taps[p] = value[7:0];
@@ -974,7 +1017,7 @@ module flux_readout_tb;
   function automatic logic [31:0] partition_register(int p, logic [15:0] offset);
     case (offset)
       OFFSET_RAMP:    return {27'd0, 5'(quanta[p])};
-      OFFSET_TRIGGER: return {15'd0, enable[p], threshold[p]};
+      OFFSET_TRIGGER: return {14'd0, polarity[p], enable[p], threshold[p]};
       OFFSET_RECORD:  return {23'd0, set_in_use[p], taps[p]};
       default:        return '0;
     endcase
@@ -1060,6 +1103,39 @@ module flux_readout_tb;
       @(posedge core_clk);
   endtask
 
+  // generator, ramp strobe and sink settings of a fresh run
+  function automatic void stream_defaults();
+    drop_mode = 1'b0;
+    ready_mode = READY_HIGH;
+    ready_permille = 1000;
+    swing = 0.12;
+    ramp_auto = 1'b0;
+    ramp_lead = 1500;
+    ramp_request = 1'b0;
+    ramp_pending = 1'b0;
+    ramp_force = 1'b0;
+    ramp_level = 1'b0;
+    gen_idle_tuser = 1'b0;
+    gen_idle_tuser_high = 1'b0;
+    gen_edge = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      gen_enable[p] = 1'b0;
+      gen_restart[p] = 1'b0;
+      gen_block[p] = 1'b0;
+      gen_delay[p] = 0;
+      gen_beat[p] = 0;
+      gen_length[p] = PERIOD_BEATS;
+      gen_period[p] = 0;
+      gen_first[p] = 1'b1;
+      gen_gap[p] = 0;
+      gen_quanta[p] = 1;
+      for (int n = 0; n < 64; n++) begin
+        schedule_length[p][n] = PERIOD_BEATS;
+        schedule_tuser[p][n] = 1'b1;
+      end
+    end
+  endfunction
+
   task automatic stream_start(int p, int delay);
     gen_period[p]  = -1;
     gen_beat[p]    = 0;
@@ -1185,11 +1261,13 @@ module flux_readout_tb;
     return int'($signed(pulsed - steady));
   endfunction
 
-  // pulse height whose slope is exactly the target
+  // pulse height whose slope is exactly the target, falling for a negative target
   task automatic tune_pulse(int p, int l, int c, int period, int target);
+    real sign;
+    sign = (target < 0) ? -0.0001 : 0.0001;
     for (int step = 500; step < 4500; step++) begin
-      if (predicted_slope(p, l, c, real'(step) * 0.0001) == target) begin
-        add_pulse(p, l, c, period, real'(step) * 0.0001);
+      if (predicted_slope(p, l, c, real'(step) * sign) == target) begin
+        add_pulse(p, l, c, period, real'(step) * sign);
         return;
       end
     end
@@ -2604,7 +2682,374 @@ module flux_readout_tb;
     check_period_count();
   endtask
 
+  // 13: TRIGGER.POLARITY, its register bit, the decision at both values, and changes while
+  // records are open, in the middle of a walk and during the clear walks
+  localparam int POLARITY_MARGIN = 60;
+  localparam int SLOT_CYCLES     = 30;
+
+  // lanes of a range of channels, the pulse they take and whether they open a record at it
+  typedef struct {
+    int    partition;
+    int    first;
+    int    last;
+    int    period;
+    int    sign;
+    bit    fires;
+    string what;
+  } lane_group_t;
+
+  lane_group_t lane_groups[$];
+  logic [15:0] register_list[$];
+  bit          status_done;
+
+  // a sign of 0 adds no pulse, for steady flux and for lanes tuned on their own
+  function automatic void plan_lanes(int p, int first, int last, int period, int sign, bit fires,
+                                     string what);
+    lane_group_t group;
+    group.partition = p;
+    group.first = first;
+    group.last = last;
+    group.period = period;
+    group.sign = sign;
+    group.fires = fires;
+    group.what = what;
+    lane_groups.push_back(group);
+  endfunction
+
+  task automatic add_planned_pulses();
+    foreach (lane_groups[n])
+      if (lane_groups[n].sign != 0)
+        for (int c = lane_groups[n].first; c <= lane_groups[n].last; c++)
+          for (int l = 0; l < 2; l++)
+            add_pulse(lane_groups[n].partition, l, c, lane_groups[n].period,
+                      real'(lane_groups[n].sign) * (0.15 + 0.25 * random_real()));
+  endtask
+
+  // every lane of a group opens a record in the walk of its period, or none does
+  function automatic void check_planned_lanes(int period);
+    foreach (lane_groups[n]) begin
+      lane_group_t group;
+      int          fired, lanes;
+      group = lane_groups[n];
+      if (group.period != period) continue;
+      fired = 0;
+      lanes = 2 * (group.last - group.first + 1);
+      for (int c = group.first; c <= group.last; c++)
+        for (int l = 0; l < 2; l++) fired += int'(fire_index[group.partition][l][c] == period);
+      note($sformatf("polarity: p%0d %s, channels %0d to %0d: %0d of %0d lanes fired in period %0d",
+                     group.partition, group.what, group.first, group.last, fired, lanes, period));
+      if (fired != (group.fires ? lanes : 0))
+        fail($sformatf("bench: p%0d %s fired %0d of %0d lanes in period %0d, expected %0d",
+                       group.partition, group.what, fired, lanes, period, group.fires ? lanes : 0));
+    end
+  endfunction
+
+  task automatic write_trigger(int p, int trigger_threshold, bit trigger_polarity);
+    reg_write(partition_base(p) + OFFSET_TRIGGER, {14'd0, trigger_polarity, 1'b1, 16'(trigger_threshold)});
+  endtask
+
+  // value of a register that keeps one, from the shadows
+  function automatic logic [31:0] register_shadow(logic [15:0] address);
+    int p;
+    if (address >= 16'h8000) begin
+      p = int'(address - 16'h8000) / 16'h2000;
+      return partition_register(p, address - partition_base(p));
+    end
+    case (address)
+      ADDR_ID:             return ID_VALUE;
+      ADDR_SCRATCH:        return scratch;
+      ADDR_STATUS:         return {30'd0, status_done, 1'b0};
+      ADDR_PERIOD_LO:      return ramp_count[31:0];
+      ADDR_PERIOD_HI:      return {16'd0, ramp_count[47:32]};
+      ADDR_CAPTURE_SELECT: return {22'd0, capture_select};
+      ADDR_CAPTURE_POST:   return {22'd0, capture_post};
+      default:             return '0;
+    endcase
+  endfunction
+
+  // every register with a value, the dropped counts and STATUS with no run or walk
+  task automatic check_registers(string what);
+    foreach (register_list[n])
+      reg_expect(register_list[n], register_shadow(register_list[n]), what);
+  endtask
+
+  task automatic polarity_registers();
+    logic [31:0] written[$] = '{32'h0002_0000, 32'hFFFF_FFFF, 32'hFFFD_FFFF, 32'hFFFE_8001, 32'h0001_0190};
+    logic [31:0] read[$]    = '{32'h0002_0000, 32'h0003_FFFF, 32'h0001_FFFF, 32'h0002_8001, 32'h0001_0190};
+
+    note("polarity: TRIGGER bit 17 from reset, written alone and with every other bit");
+    register_list = '{ADDR_ID, ADDR_SCRATCH, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_EVENT_DROP, ADDR_PERIOD_LO,
+                      ADDR_PERIOD_HI, ADDR_CAPTURE_SELECT, ADDR_CAPTURE_POST, ADDR_CAPTURE_STATUS};
+    for (int p = 0; p < 4; p++)
+      for (int offset = 0; offset < 16; offset += 4)
+        register_list.push_back(partition_base(p) + 16'(offset));
+    status_done = 1'b0;
+    wait_release_accept();
+    check_registers("polarity: at the start");
+    reg_write(ADDR_SCRATCH, 32'h1701_5EED);
+    reg_write(ADDR_CAPTURE_SELECT, 32'h2A5);
+    reg_write(ADDR_CAPTURE_POST, 32'h133);
+    for (int p = 0; p < 4; p++) configure_partition(p, 3 + 2 * p, 100 * p - 150, p % 2, 4 + p, p / 2);
+
+    // each write changes its own partition's TRIGGER and nothing else
+    for (int p = 0; p < 4; p++)
+      foreach (written[n]) begin
+        reg_write(partition_base(p) + OFFSET_TRIGGER, written[n]);
+        if (partition_register(p, OFFSET_TRIGGER) !== read[n])
+          fail($sformatf("bench: the TRIGGER shadow of p%0d holds %08h after a write of %08h",
+                         p, partition_register(p, OFFSET_TRIGGER), written[n]));
+        reg_expect(partition_base(p) + OFFSET_TRIGGER, read[n], "TRIGGER after a write");
+        check_registers($sformatf("polarity: after TRIGGER of p%0d written with %08h", p, written[n]));
+      end
+
+    // presetn keeps POLARITY, and a core reset clears it
+    for (int p = 0; p < 4; p++) write_trigger(p, 200 + p, 1'b1);
+    align_pclk();
+    presetn_pulse(100.0);
+    align_pclk();
+    check_registers("polarity: after presetn");
+    note("polarity: POLARITY 1 in every partition kept through presetn, then a core reset");
+    align_pclk();
+    core_reset_assert();
+    #150.0;
+    core_reset_release();
+    wait_release_accept();
+    check_reset_values("polarity: after a core reset");
+  endtask
+
+  // falling and rising pulses, and slopes at and below the threshold, with each threshold at
+  // both polarities; then every POLARITY flips between two walks while records are open
+  task automatic polarity_decisions();
+    int     ramp_quanta[4] = '{1, 3, 5, 2};
+    int     thresholds[4] = '{-400, 400, 400, -400};
+    bit     polarities[4] = '{1, 0, 1, 0};
+    longint quiet;
+    int     open;
+    int     boundary[$];
+
+    note("polarity: falling and rising pulses and the exact threshold at both polarities");
+    for (int p = 0; p < 4; p++) begin
+      reg_write(partition_base(p) + OFFSET_RAMP, 32'(ramp_quanta[p]));
+      write_trigger(p, thresholds[p], polarities[p]);
+      reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd2});
+      gen_quanta[p] = ramp_quanta[p];
+      note($sformatf("polarity: p%0d POLARITY %0d THRESHOLD %0d", p, polarities[p], thresholds[p]));
+    end
+    load_all_templates(3);
+
+    // A slope fires at POLARITY 0 where it is at least THRESHOLD and at 1 where it is below.
+    // After the walk of period 4 every POLARITY flips, and the walk of period 5 decides on
+    // the pulses of period 5 at the new value.
+    lane_groups.delete();
+    for (int p = 0; p < 4; p++) begin
+      plan_lanes(p, 0, 15, 4, -1, polarities[p], "falling pulses");
+      plan_lanes(p, 16, 31, 4, 1, !polarities[p], "rising pulses");
+      plan_lanes(p, 32, 32, 4, 0, !polarities[p], "slope at THRESHOLD");
+      plan_lanes(p, 33, 33, 4, 0, polarities[p], "slope at THRESHOLD - 1");
+      plan_lanes(p, 34, 127, 4, 0, (thresholds[p] < 0) != polarities[p], "steady flux");
+    end
+    for (int p = 0; p < 2; p++) begin
+      plan_lanes(p, 64, 79, 5, -1, !polarities[p], "falling pulses after the change");
+      plan_lanes(p, 80, 95, 5, 1, polarities[p], "rising pulses after the change");
+      plan_lanes(p, 96, 127, 5, 0, (thresholds[p] < 0) == polarities[p], "steady flux after the change");
+    end
+    for (int p = 2; p < 4; p++) begin
+      plan_lanes(p, 64, 79, 5, -1, 1'b0, "falling pulses in open records");
+      plan_lanes(p, 80, 95, 5, 1, 1'b0, "rising pulses in open records");
+    end
+    setup_channels(0, 0, 0.0, 0.0);
+    add_planned_pulses();
+
+    // Tune channel 32 to THRESHOLD and 33 to THRESHOLD - 1 in a loop over a queue. The
+    // simulator unrolls a loop of fixed length, which would build the search for every lane.
+    for (int n = 0; n < 16; n++) boundary.push_back(n);
+    foreach (boundary[n])
+      tune_pulse(boundary[n] / 4, (boundary[n] / 2) % 2, 32 + boundary[n] % 2, 4,
+                 thresholds[boundary[n] / 4] - boundary[n] % 2);
+    ramp_auto = 1'b1;
+    stream_start_all(1);
+    report_periods(0, 0, 4);
+    wait_beat(0, 5, 200);
+    check_planned_lanes(4);
+
+    // flip every POLARITY once the walk of period 4 has ended and before the next one starts
+    quiet = 0;
+    for (int p = 0; p < 4; p++) begin
+      if (last_word_period[p] != 4) fail($sformatf("bench: p%0d has not sent period 4", p));
+      if (last_word_cycle[p] + WALK_CYCLES + POLARITY_MARGIN > quiet)
+        quiet = last_word_cycle[p] + WALK_CYCLES + POLARITY_MARGIN;
+    end
+    while (cycle < quiet) @(posedge core_clk);
+    open = 0;
+    for (int p = 0; p < 4; p++)
+      for (int l = 0; l < 2; l++)
+        for (int c = 0; c < CHANNELS; c++) open += int'(trigger_state[p][l][c][15]);
+    note($sformatf("polarity: every POLARITY flips between the walks of periods 4 and 5, %0d records open",
+                   open));
+    if (open == 0) fail("bench: no record open as POLARITY changes");
+    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], !polarities[p]);
+    for (int p = 0; p < 4; p++)
+      if (gen_period[p] != 5) fail($sformatf("bench: the TRIGGER writes reached the walk of period 5 of p%0d", p));
+
+    // the walk of period 5 decides at the new values, and the records open at the change
+    // close in period 6
+    wait_beat(0, 6, 200);
+    check_planned_lanes(5);
+    wait_beat(0, 8, 10);
+    finish_stream("polarity decisions", 6000);
+    expect_all_delivered("polarity decisions");
+  endtask
+
+  // TRIGGER written in the clear walk after a core reset, then flipped in the middle of a walk
+  task automatic polarity_walks();
+    int          ramp_quanta[4] = '{2, 1, 3, 1};
+    int          thresholds[4] = '{-400, 400, -400, 400};
+    bit          polarities[4] = '{1, 0, 1, 0};
+    logic [31:0] value;
+    longint      written;
+
+    note("polarity: TRIGGER written in the clear walk after a core reset");
+    align_pclk();
+    core_reset_assert();
+    #150.0;
+    align_pclk();
+    core_reset_release();
+    wait_cycles(20);
+    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], polarities[p]);
+    written = cycle - release_cycle;
+    reg_read(ADDR_STATUS, value);
+    note($sformatf("polarity: TRIGGER of every partition written by %0d cycles after the release, then STATUS %08h",
+                   written, value));
+    if (value[3] !== 1'b1) fail($sformatf("polarity: STATUS %08h shows no clear walk after the TRIGGER writes", value));
+    wait_release_accept();
+    for (int p = 0; p < 4; p++) begin
+      reg_write(partition_base(p) + OFFSET_RAMP, 32'(ramp_quanta[p]));
+      reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd2});
+      gen_quanta[p] = ramp_quanta[p];
+    end
+    check_registers("polarity: after the clear walk");
+
+    // Channels 48 to 59 fire in period 4 and stay open through the walk of period 5, in
+    // which every POLARITY flips while the walk passes them, so that no decision there
+    // depends on it. Channels 80 to 87 take a pulse of the other sign. The same pulses in
+    // period 5 on channels 0 to 15 and 88 to 103 fire before the window and not after it,
+    // and steady flux the other way, from channel 60 on.
+    lane_groups.delete();
+    for (int p = 0; p < 4; p++) begin
+      int sign;
+      sign = polarities[p] ? -1 : 1;
+      plan_lanes(p, 48, 59, 4, sign, 1'b1, "pulses of the sign that POLARITY catches");
+      plan_lanes(p, 80, 87, 4, -sign, 1'b0, "pulses of the other sign");
+      plan_lanes(p, 0, 47, 4, 0, 1'b0, "steady flux");
+      plan_lanes(p, 60, 79, 4, 0, 1'b0, "steady flux");
+      plan_lanes(p, 88, 127, 4, 0, 1'b0, "steady flux");
+      plan_lanes(p, 0, 15, 5, sign, 1'b1, "pulses before the window");
+      plan_lanes(p, 16, 47, 5, 0, 1'b0, "steady flux before the window");
+      plan_lanes(p, 60, 79, 5, 0, 1'b1, "steady flux right after the window");
+      plan_lanes(p, 80, 87, 5, 0, 1'b1, "pulse tails after the window");
+      plan_lanes(p, 88, 103, 5, sign, 1'b0, "pulses after the window");
+      plan_lanes(p, 104, 127, 5, 0, 1'b1, "steady flux after the window");
+    end
+    setup_channels(0, 0, 0.0, 0.0);
+    add_planned_pulses();
+    ramp_auto = 1'b1;
+    stream_start_all(1);
+    report_periods(0, 0, 4);
+    wait_beat(0, 5, 200);
+    check_planned_lanes(4);
+    for (int p = 0; p < 4; p++) begin
+      switch_period[p] = 5;
+      switch_first[p] = 48;
+      switch_last[p] = 59;
+      switch_value[p] = !polarities[p];
+      switch_either[p] = 0;
+    end
+
+    // flip every POLARITY from the slot of channel 51 on, each write inside the window
+    for (int p = 0; p < 4; p++)
+      while (last_word_period[p] != 5) @(posedge core_clk);
+    while (cycle < last_word_cycle[0] + SLOT_CYCLES * 51) @(posedge core_clk);
+    for (int p = 0; p < 4; p++) begin
+      longint start, finish;
+      align_pclk();
+      start = cycle;
+      write_trigger(p, thresholds[p], !polarities[p]);
+      finish = cycle;
+      note($sformatf("polarity: p%0d TRIGGER write from %0d to %0d cycles after the word of channel 127",
+                     p, start - last_word_cycle[p], finish - last_word_cycle[p]));
+      if (start < last_word_cycle[p] + SLOT_CYCLES * switch_first[p] + POLARITY_MARGIN ||
+          finish > last_word_cycle[p] + SLOT_CYCLES * (switch_last[p] + 1) - POLARITY_MARGIN)
+        fail($sformatf("bench: the TRIGGER write of p%0d left the slots of channels %0d to %0d",
+                       p, switch_first[p], switch_last[p]));
+    end
+
+    // before the window the old value decides, after it the new one
+    wait_beat(0, 6, 200);
+    for (int p = 0; p < 4; p++) begin
+      note($sformatf("polarity: p%0d %0d decisions in the window of the write came out alike at both values",
+                     p, switch_either[p]));
+      if (switch_either[p] != 2 * (switch_last[p] - switch_first[p] + 1))
+        fail($sformatf("bench: the window of p%0d held %0d decisions", p, switch_either[p]));
+      switch_period[p] = -1;
+    end
+    check_planned_lanes(5);
+    wait_beat(0, 8, 10);
+    finish_stream("polarity walks", 6000);
+    expect_all_delivered("polarity walks");
+  endtask
+
+  // TRIGGER written in the clear walk after an MBIST run
+  task automatic polarity_mbist();
+    int          thresholds[4] = '{-400, 400, -400, 400};
+    bit          polarities[4] = '{1, 0, 1, 0};
+    logic [31:0] value;
+    longint      done;
+
+    note("polarity: TRIGGER written in the clear walk after an MBIST run");
+    block_tuser_all();
+    model_mbist_start();
+    reg_write(ADDR_MBIST_CTRL, 32'd1);
+    wait_mbist_end("polarity");
+    done = cycle;
+    status_done = 1'b1;
+    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], polarities[p]);
+    reg_read(ADDR_STATUS, value);
+    note($sformatf("polarity: TRIGGER of every partition written by %0d cycles after the run, then STATUS %08h",
+                   cycle - done, value));
+    if (value[3] !== 1'b1) fail($sformatf("polarity: STATUS %08h shows no clear walk after the TRIGGER writes", value));
+    wait_release_accept();
+    drop_mode = 1'b0;
+    for (int p = 0; p < 4; p++) reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd0});
+    load_all_templates(1);
+    check_registers("polarity: after MBIST");
+
+    // records of one tap close in their trigger walk
+    lane_groups.delete();
+    for (int p = 0; p < 4; p++) begin
+      plan_lanes(p, 0, 15, 4, -1, polarities[p], "falling pulses");
+      plan_lanes(p, 16, 31, 4, 1, !polarities[p], "rising pulses");
+      plan_lanes(p, 32, 127, 4, 0, 1'b0, "steady flux");
+    end
+    setup_channels(0, 0, 0.0, 0.0);
+    add_planned_pulses();
+    stream_start_all(1);
+    report_periods(0, 0, 4);
+    wait_beat(0, 5, 200);
+    check_planned_lanes(4);
+    wait_beat(0, 5, 3990);
+    finish_stream("polarity after MBIST", 3000);
+    expect_all_delivered("polarity after MBIST");
+  endtask
+
+  task automatic test_polarity();
+    polarity_registers();
+    polarity_decisions();
+    polarity_walks();
+    polarity_mbist();
+  endtask
+
   task automatic run_test(string name);
+    if (name == "test_mode" && test_name != name) fail("test_mode runs alone, since it sets the pins from the start");
     case (name)
       "workload":     test_workload();
       "core_reset":   test_core_reset();
@@ -2618,6 +3063,7 @@ module flux_readout_tb;
       "review":       test_review();
       "quadrants":    test_quadrants();
       "test_mode":    test_test_mode();
+      "polarity":     test_polarity();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2626,6 +3072,49 @@ module flux_readout_tb;
   // Main
   // ---------------------------------------------------------------------------
 
+  // The sign-off allows twelve runs, so one run can hold several tests, as in
+  // +test=review,polarity. Each test after the first starts after both resets, with the
+  // stream settings of a fresh run and its own random numbers.
+  string test_list[$];
+
+  function automatic void split_tests(string names);
+    int start;
+    start = 0;
+    for (int n = 0; n <= names.len(); n++)
+      if (n == names.len() || names[n] == ",") begin
+        test_list.push_back(names.substr(start, n - 1));
+        start = n + 1;
+      end
+  endfunction
+
+  function automatic void seed_random(string name);
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
+    for (int n = 0; n < name.len(); n++)
+      random_state = (random_state ^ longint'(name[n])) * 64'h0000_0100_0000_01B3;
+    noise_state = random_state ^ 64'h5851_F42D_4C95_7F2D;
+    ready_state = random_state ^ 64'h1405_7B7E_F767_814F;
+    void'(random32());
+    void'(noise32());
+    void'(xorshift(ready_state));
+  endfunction
+
+  // both resets between two tests of a run
+  task automatic restart_run();
+    stream_stop_all();
+    stream_defaults();
+    align_pclk();
+    core_reset_assert();
+    presetn = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    scratch = '0;
+    #200.0;
+    align_pclk();
+    core_reset_release();
+    presetn = 1'b1;
+    wait_release_accept();
+  endtask
+
   task automatic finish_run();
     for (int p = 0; p < 4; p++)
       note($sformatf("partition %0d: %0d flux words checked", p, flux_seen[p]));
@@ -2664,9 +3153,7 @@ module flux_readout_tb;
     saturated_events = 0;
     negative_events = 0;
     figure_periods = 0;
-    drop_mode = 1'b0;
-    ready_mode = READY_HIGH;
-    ready_permille = 1000;
+    stream_defaults();
     hold_pending = 1'b0;
     have_first = 1'b0;
     done_previous = 1'b0;
@@ -2682,28 +3169,8 @@ module flux_readout_tb;
     release_cycle = 0;
     accept_cycle = 0;
     core_reset_cycle = 0;
-    swing = 0.12;
-    ramp_auto = 1'b0;
-    ramp_lead = 1500;
-    ramp_request = 1'b0;
-    ramp_pending = 1'b0;
-    ramp_force = 1'b0;
-    ramp_level = 1'b0;
-    gen_idle_tuser = 1'b0;
-    gen_idle_tuser_high = 1'b0;
-    gen_edge = 1'b0;
     left_samples = '{0, 0};
     for (int p = 0; p < 4; p++) begin
-      gen_enable[p] = 1'b0;
-      gen_restart[p] = 1'b0;
-      gen_block[p] = 1'b0;
-      gen_delay[p] = 0;
-      gen_beat[p] = 0;
-      gen_length[p] = PERIOD_BEATS;
-      gen_period[p] = 0;
-      gen_first[p] = 1'b1;
-      gen_gap[p] = 0;
-      gen_quanta[p] = 1;
       position[p] = 0;
       tag[p] = 0;
       complete[p] = 1'b0;
@@ -2712,11 +3179,7 @@ module flux_readout_tb;
       flux_seen[p] = 0;
       last_word_cycle[p] = 0;
       last_word_period[p] = -1;
-      for (int n = 0; n < 64; n++) begin
-        schedule_length[p][n] = PERIOD_BEATS;
-        schedule_tuser[p][n] = 1'b1;
-        period_cycle[p][n] = 0;
-      end
+      for (int n = 0; n < 64; n++) period_cycle[p][n] = 0;
       for (int s = 0; s < 2; s++)
         for (int j = 0; j < 256; j++) begin
           template_word[p][s][j] = '0;
@@ -2735,26 +3198,28 @@ module flux_readout_tb;
     test_mode = test_name == "test_mode";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 2000;
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
-    for (int n = 0; n < test_name.len(); n++)
-      random_state = (random_state ^ longint'(test_name[n])) * 64'h0000_0100_0000_01B3;
-    noise_state = random_state ^ 64'h5851_F42D_4C95_7F2D;
-    ready_state = random_state ^ 64'h1405_7B7E_F767_814F;
-    void'(random32());
-    void'(noise32());
-    void'(xorshift(ready_state));
+    split_tests(test_name);
+    seed_random(test_list[0]);
     note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));
 
     fork
       begin
-        #(real'(watchdog_us) * 1000.0);
-        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
+        #(real'(watchdog_us) * 1000.0 * test_list.size());
+        fail($sformatf("watchdog: test %s still running after %0d us", test_name,
+                       watchdog_us * test_list.size()));
         finish_run();
       end
     join_none
 
     power_on_reset();
-    run_test(test_name);
+    foreach (test_list[n]) begin
+      if (n > 0) begin
+        note($sformatf("test %s follows after both resets", test_list[n]));
+        restart_run();
+        seed_random(test_list[n]);
+      end
+      run_test(test_list[n]);
+    end
     finish_run();
   end
 
