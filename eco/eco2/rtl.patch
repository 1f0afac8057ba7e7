diff --git a/rtl/fpe_sequencer.sv b/rtl/fpe_sequencer.sv
index 0a6fc3c..04db8b4 100644
--- a/rtl/fpe_sequencer.sv
+++ b/rtl/fpe_sequencer.sv
@@ -362,6 +362,15 @@ module fpe_sequencer (
 
   assign spectrum_ran = ~info_partial & ~info_no_seed;
 
+  // Number of peaks that beats 2 and 3 report as valid, 0 to 4, for the header.
+  logic [2:0]  peak_count;
+
+  always_comb begin
+    peak_count = 3'd0;
+    for (int p = 0; p < 4; p++)
+      peak_count = peak_count + {2'd0, spec_peak_valid[p]};
+  end
+
   always_comb begin
     beat_data = 64'd0;
     case (beat)
@@ -376,6 +385,8 @@ module fpe_sequencer (
         beat_data[36:33] = info_comb;
         beat_data[32:25] = info_window;
         beat_data[24:21] = info_iterations;
+        if (spectrum_ran)
+          beat_data[18:16] = peak_count;
       end
       2'd1: begin
         beat_data[63:62] = 2'd1;
