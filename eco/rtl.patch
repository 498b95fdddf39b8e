diff -ru a/rtl/flux_partition.sv b/rtl/flux_partition.sv
--- a/rtl/flux_partition.sv
+++ b/rtl/flux_partition.sv
@@ -133,6 +133,7 @@
   // configuration
   logic [15:0] trigger_threshold;
   logic        trigger_enable;
+  logic        trigger_polarity;
   logic [7:0]  record_taps;
   logic        record_set;
   logic        template_req;
@@ -414,6 +415,7 @@
     .state_write_addr   (state_write_addr),
     .state_wdata        (state_wdata),
     .trigger_enable     (trigger_enable),
+    .trigger_polarity   (trigger_polarity),
     .trigger_threshold  (trigger_threshold),
     .record_taps        (record_taps),
     .record_set         (record_set),
@@ -499,6 +501,7 @@
     .ramp_quanta       (ramp_quanta),
     .trigger_threshold (trigger_threshold),
     .trigger_enable    (trigger_enable),
+    .trigger_polarity  (trigger_polarity),
     .record_taps       (record_taps),
     .record_set        (record_set),
     .queue_dropped     (queue_dropped),
diff -ru a/rtl/partition_config.sv b/rtl/partition_config.sv
--- a/rtl/partition_config.sv
+++ b/rtl/partition_config.sv
@@ -18,6 +18,7 @@
   output logic [4:0]  ramp_quanta,
   output logic [15:0] trigger_threshold,
   output logic        trigger_enable,
+  output logic        trigger_polarity,
   output logic [7:0]  record_taps,
   output logic        record_set,
 
@@ -115,7 +116,7 @@
   always_comb begin
     case (address_q[1:0])
       2'd0:    register_rdata = {27'd0, ramp_quanta};
-      2'd1:    register_rdata = {15'd0, trigger_enable, trigger_threshold};
+      2'd1:    register_rdata = {14'd0, trigger_polarity, trigger_enable, trigger_threshold};
       2'd2:    register_rdata = {23'd0, record_set, record_taps};
       default: register_rdata = {16'd0, dropped};
     endcase
@@ -217,6 +218,7 @@
       ramp_quanta       <= 5'd1;
       trigger_threshold <= 16'h7FFF;
       trigger_enable    <= 1'b0;
+      trigger_polarity  <= 1'b0;
       record_taps       <= 8'd15;
       record_set        <= 1'b0;
     end else if (register_write) begin
@@ -227,6 +229,7 @@
         2'd1: begin
           trigger_threshold <= wdata_q[15:0];
           trigger_enable    <= wdata_q[16];
+          trigger_polarity  <= wdata_q[17];
         end
         2'd2: begin
           record_taps <= wdata_q[7:0];
diff -ru a/rtl/trigger_fit.sv b/rtl/trigger_fit.sv
--- a/rtl/trigger_fit.sv
+++ b/rtl/trigger_fit.sv
@@ -23,6 +23,7 @@
 
   // configuration
   input  logic        trigger_enable,
+  input  logic        trigger_polarity,
   input  logic [15:0] trigger_threshold,
   input  logic [7:0]  record_taps,
   input  logic        record_set,
@@ -132,6 +133,7 @@
   logic [63:0] decide_history;
   logic [15:0] slope;
   logic [17:0] baseline_sum;
+  logic        slope_above;
   logic        fire;
   logic [1:0]  lane_fire;
   logic [14:0] lane_baseline [2];
@@ -472,10 +474,13 @@
                       + {{2{decide_history[31]}}, decide_history[31:16]}
                       + {{2{decide_history[47]}}, decide_history[47:32]}
                       + {{2{decide_history[63]}}, decide_history[63:48]};
+
+  // Invert the compare for falling pulses, which fire strictly below the threshold
+  assign slope_above = $signed(slope) >= $signed(trigger_threshold);
   assign fire = trigger_enable
              && !decide_trigger[15]
              && decide_trigger[14:12] >= 3'd4
-             && $signed(slope) >= $signed(trigger_threshold);
+             && (slope_above ^ trigger_polarity);
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
