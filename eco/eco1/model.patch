diff --git a/model/fpe_model.py b/model/fpe_model.py
index 58d3708..0f1ee3d 100644
--- a/model/fpe_model.py
+++ b/model/fpe_model.py
@@ -326,7 +326,7 @@ def select_paths(energies, threshold, window):
     peaks = find_peaks(energies)
     first = None
     for s in peaks:
-        if energies[s] > threshold:
+        if energies[s] >= threshold:
             first = {"position": s, "delay": (window + s) % POSITIONS, "energy": energies[s]}
             break
     four = [{"position": s, "delay": (window + s) % POSITIONS, "energy": energies[s]}
