diff --git a/model/fpe_model.py b/model/fpe_model.py
index 0f1ee3d..f0fc017 100644
--- a/model/fpe_model.py
+++ b/model/fpe_model.py
@@ -372,6 +372,7 @@ def report_beats(cell, status, e_in, e_cov, reps, config, dropped, first, peaks)
     header |= (status["no_seed"] << 53) | (status["partial"] << 52)
     header |= (e_in << 48) | (e_cov << 43) | (reps << 37)
     header |= (config["comb"] << 33) | (config["window"] << 25) | (config["iterations"] << 21)
+    header |= len(peaks) << 16
     header |= min(dropped, 0xFFFF)
     beat1 = 1 << 62
     if first:
