diff -ru a/tb/flux_readout_tb.sv b/tb/flux_readout_tb.sv
--- a/tb/flux_readout_tb.sv
+++ b/tb/flux_readout_tb.sv
@@ -3064,6 +3064,11 @@
       "quadrants":    test_quadrants();
       "test_mode":    test_test_mode();
       "polarity":     test_polarity();
+      // parts of the polarity run, for the gate-level runs with the layout's delays
+      "polarity_registers": polarity_registers();
+      "polarity_decisions": polarity_decisions();
+      "polarity_walks":     polarity_walks();
+      "polarity_mbist":     polarity_mbist();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
