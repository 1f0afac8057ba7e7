diff --git a/rtl/fpe_spectrum_peaks.sv b/rtl/fpe_spectrum_peaks.sv
index 5dae05c..4d27338 100644
--- a/rtl/fpe_spectrum_peaks.sv
+++ b/rtl/fpe_spectrum_peaks.sv
@@ -93,7 +93,7 @@ module fpe_spectrum_peaks (
       if (rise) begin
         candidate_delay  <= delay;
         candidate_energy <= energy;
-        candidate_above  <= (energy > threshold);
+        candidate_above  <= (energy >= threshold);
       end
     end
   end
