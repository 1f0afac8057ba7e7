diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index ab53c11..e851ac9 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,7 +6,7 @@ Each case NAME is an event script NAME.in and the expected report beats NAME.exp
 The expected beats hold for LANES = 8, the default of fpe_top, because the column
 exponents depend on the lane count.
 Delays are in search-grid steps (one eighth of an IFFT bin).
-The float reference is the first peak above the threshold of a float subspace spectrum
+The float reference is the first peak at or above the threshold of a float subspace spectrum
 of the same sums (forward-backward covariance, four eigenvectors).
 
 workload
@@ -144,11 +144,11 @@ Sizes and numeric corners.
      - 
      - cell 4, 1 reps, e_in 0, e_cov 0, dropped 0, no first path
    * - 5
-     - threshold equal to the energy at delay 14, so the first path is the next peak
+     - threshold equal to the energy at delay 14, so the first path is that peak
      - 64 x 1, 2 it
      - 40, 60
      - 14 (E 30.144)
-     - cell 5, 1 reps, e_in 0, e_cov 7, dropped 0, first path 40 (E 31.987), peaks 3 14 27 40
+     - cell 5, 1 reps, e_in 0, e_cov 7, dropped 0, first path 14 (E 18.674), peaks 3 14 27 40
    * - 6
      - path on position 0 of the window, no peak there
      - 64 x 1, 2 it
@@ -559,3 +559,50 @@ Short cells back to back for the report stall sweep (+bp_sweep).
      - 192, 227
      - 192 (E 31.959)
      - cell 28, 1 reps, e_in 0, e_cov 3, dropped 0, first path 192 (E 31.958), peaks 7 14 23 32
+
+threshold
+---------
+
+First path at the edges of the threshold.
+
+150 events, 20 report beats.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Row
+     - Purpose
+     - Size
+     - True delays
+     - Float reference
+     - Model
+   * - 0
+     - threshold equal to the energy at delay 30, before a higher peak: first path 30 (52 in release 1.2)
+     - 64 x 1, 1 it
+     - 30, 52
+     - none
+     - cell 0, 1 reps, e_in 0, e_cov 7, dropped 0, first path 30 (E 32.024), peaks 2 10 18 30
+   * - 1
+     - threshold equal to the energy of the only peak at or above it: first path 51 (none and status bit 54 in release 1.2)
+     - 64 x 1, 1 it
+     - 50.5
+     - 51 (E 31.700)
+     - cell 1, 1 reps, e_in 0, e_cov 8, dropped 0, first path 51 (E 31.596), peaks 7 15 23 31
+   * - 2
+     - threshold one LSB above the energy at delay 30: first path 52 under either rule
+     - 64 x 1, 1 it
+     - 30, 52
+     - none
+     - cell 2, 1 reps, e_in 0, e_cov 7, dropped 0, first path 52 (E 32.040), peaks 2 10 18 30
+   * - 3
+     - threshold 0: the first peak is the first path, 9
+     - 64 x 1, 1 it
+     - 30, 60
+     - 8 (E 2.724)
+     - cell 3, 1 reps, e_in 0, e_cov 7, dropped 0, first path 9 (E 0.813), peaks 9 18 30 39
+   * - 4
+     - threshold 0xFFFFF, above every energy: no first path under either rule
+     - 64 x 1, 1 it
+     - 30, 52
+     - none
+     - cell 4, 1 reps, e_in 0, e_cov 7, dropped 0, no first path, peaks 2 10 18 30
diff --git a/tests/cases/corners.exp b/tests/cases/corners.exp
index 33a3b10..6930f20 100644
--- a/tests/cases/corners.exp
+++ b/tests/cases/corners.exp
@@ -20,7 +20,7 @@
 08000000000000000
 1c000000000000000
 00500382200400000
-0650ffe4a00000000
+061c9564000000000
 0a06265384392ac80
 1e3610d5c4a1ffc94
 006404022c8400000
diff --git a/tests/cases/spectrum/peaks_config.hex b/tests/cases/spectrum/peaks_config.hex
index befd7d7..b5b0367 100644
--- a/tests/cases/spectrum/peaks_config.hex
+++ b/tests/cases/spectrum/peaks_config.hex
@@ -162,8 +162,8 @@
 000000b2
 00000190
 00000001
-000000da
-00000191
+000000d0
+00000190
 00000001
 000000d0
 00000190
@@ -417,9 +417,9 @@
 00000000
 000000ad
 00000005
-00000000
-00000000
-00000000
+00000001
+000000bf
+00000005
 00000001
 000000b1
 00000004
@@ -513,9 +513,9 @@
 00000000
 00000028
 00000002
-00000000
-00000000
-00000000
+00000001
+0000002b
+00000002
 00000001
 00000029
 00000001
@@ -609,9 +609,9 @@
 00000000
 00000025
 00000002
-00000000
-00000000
-00000000
+00000001
+00000027
+00000002
 00000001
 00000027
 00000002
@@ -769,9 +769,9 @@
 00000000
 000000cb
 00000002
-00000000
-00000000
-00000000
+00000001
+000000cd
+00000002
 00000001
 000000cd
 00000002
@@ -961,9 +961,9 @@
 00000000
 000000d8
 00000005
-00000000
-00000000
-00000000
+00000001
+000000d9
+00000005
 00000001
 000000d9
 00000005
@@ -1122,8 +1122,8 @@
 0000005c
 00000004
 00000001
-00000064
-00000005
+00000060
+00000004
 00000001
 00000060
 00000004
@@ -1153,9 +1153,9 @@
 00000000
 000000f8
 00000005
-00000000
-00000000
-00000000
+00000001
+00000002
+00000005
 00000001
 000000fd
 00000004
@@ -1313,9 +1313,9 @@
 00000000
 00000065
 00000005
-00000000
-00000000
-00000000
+00000001
+00000066
+00000005
 00000001
 00000066
 00000005
@@ -1345,9 +1345,9 @@
 00000000
 0000003b
 00000002
-00000000
-00000000
-00000000
+00000001
+0000003d
+00000002
 00000001
 0000003d
 00000002
@@ -1601,9 +1601,9 @@
 00000000
 0000006d
 00000005
-00000000
-00000000
-00000000
+00000001
+0000006f
+00000005
 00000001
 0000006f
 00000005
diff --git a/tests/cases/spectrum/peaks_names.txt b/tests/cases/spectrum/peaks_names.txt
index 937664d..90d49df 100644
--- a/tests/cases/spectrum/peaks_names.txt
+++ b/tests/cases/spectrum/peaks_names.txt
@@ -3,7 +3,7 @@
 2 positions 0 and 255 are never peaks
 3 peak at 254 confirmed by 255
 4 plateau to the end is no peak
-5 energy equal to the threshold is no first path
+5 energy equal to the threshold is the first path
 6 first path after the fourth peak
 7 first path far after the fourth peak
 8 flat spectrum has no peak
diff --git a/tests/cases/spectrum/spectrum_config.hex b/tests/cases/spectrum/spectrum_config.hex
index 29f7557..184f853 100644
--- a/tests/cases/spectrum/spectrum_config.hex
+++ b/tests/cases/spectrum/spectrum_config.hex
@@ -97,9 +97,9 @@
 00000000
 0000006b
 000fffff
-00000000
-00000000
-00000000
+00000001
+00000076
+000fffff
 00000001
 0000006e
 000ddab4
diff --git a/tests/cases/threshold.exp b/tests/cases/threshold.exp
new file mode 100644
index 0000000..7953377
--- /dev/null
+++ b/tests/cases/threshold.exp
@@ -0,0 +1,22 @@
+// threshold: expected report beats
+00000382200200000
+063d0031200000000
+0a0402b7a4280a1d4
+1e240d0a647a00624
+00100402200200000
+0666fcc3c00000000
+0a0e00ee643c02b88
+1e2e0234e47c08b08
+00200382200200000
+06690051200000000
+0a0402b7a4280a1d4
+1e240d0a647a00624
+00300382200200000
+06120681200000000
+0a120681244822278
+1e3d006b449c45300
+00440382200200000
+04000000000000000
+0a0402b7a4280a1d4
+1e240d0a647a00624
+fffffffffffffffff
diff --git a/tests/cases/threshold.in b/tests/cases/threshold.in
new file mode 100644
index 0000000..1c4d862
--- /dev/null
+++ b/tests/cases/threshold.in
@@ -0,0 +1,151 @@
+// threshold: event script
+080000fb4b3fd4fcdc3fecfe6e3ffb00004000
+080010f50f3f0ff69c3f4ff82a3f85f9ba3fb1
+080020eeee3daff0733e15f1fa3e72f3843ec5
+080030e8f73bb6ea703c42ebed3cc5ed6c3d3f
+080040e33a392be4a339dbe6113a82e7823b21
+080050ddc33612df1936e5e07437b0e1d53871
+080060d8a03274d9e03368db263453dc723537
+080070d3df2e5ad5052f6cd6323076d7663179
+080080cf8a29ced0942afbd1a62c21d2bf2d41
+080090cbad24dacc982620cd8c2760ce87289a
+0800a0c8501f8cc91b20e7c9ee223dcac9238e
+0800b0c57e19efc6251b5dc6d51cc6c78f1e2b
+0800c0c33b1413c3be1590c44a1709c4df187e
+0800d0c18e0e06c1eb0f8dc2511112c2c11294
+0800e0c07b07d6c0b10964c0f10af1c13b0c7c
+0800f0c0050192c0140324c02c04b5c04f0646
+080100c02cfb4bc014fcdcc005fe6ec0000000
+080110c0f1f50fc0b1f69cc07bf82ac04ff9ba
+080120c251eeeec1ebf073c18ef1fac13bf384
+080130c44ae8f7c3beea70c33bebedc2c1ed6c
+080140c6d5e33ac625e4a3c57ee611c4dfe782
+080150c9eeddc3c91bdf19c850e074c78fe1d5
+080160cd8cd8a0cc98d9e0cbaddb26cac9dc72
+080170d1a6d3dfd094d505cf8ad632ce87d766
+080180d632cf8ad505d094d3dfd1a6d2bfd2bf
+080190db26cbadd9e0cc98d8a0cd8cd766ce87
+0801a0e074c850df19c91bddc3c9eedc72cac9
+0801b0e611c57ee4a3c625e33ac6d5e1d5c78f
+0801c0ebedc33bea70c3bee8f7c44ae782c4df
+0801d0f1fac18ef073c1ebeeeec251ed6cc2c1
+0801e0f82ac07bf69cc0b1f50fc0f1f384c13b
+0801f0fe6ec005fcdcc014fb4bc02cf9bac04f
+08020004b5c02c0324c0140192c0050000c000
+0802100af1c0f10964c0b107d6c07b0646c04f
+0802201112c2510f8dc1eb0e06c18e0c7cc13b
+0802301709c44a1590c3be1413c33b1294c2c1
+0802401cc6c6d51b5dc62519efc57e187ec4df
+080250223dc9ee20e7c91b1f8cc8501e2bc78f
+0802602760cd8c2620cc9824dacbad238ecac9
+0802702c21d1a62afbd09429cecf8a289ace87
+0802803076d6322f6cd5052e5ad3df2d41d2bf
+0802903453db263368d9e03274d8a03179d766
+0802a037b0e07436e5df193612ddc33537dc72
+0802b03a82e61139dbe4a3392be33a3871e1d5
+0802c03cc5ebed3c42ea703bb6e8f73b21e782
+0802d03e72f1fa3e15f0733dafeeee3d3fed6c
+0802e03f85f82a3f4ff69c3f0ff50f3ec5f384
+0802f03ffbfe6e3fecfcdc3fd4fb4b3fb1f9ba
+0803003fd404b53fec03243ffb019240000000
+0803103f0f0af13f4f09643f8507d63fb10646
+0803203daf11123e150f8d3e720e063ec50c7c
+0803303bb617093c4215903cc514133d3f1294
+080340392b1cc639db1b5d3a8219ef3b21187e
+0803503612223d36e520e737b01f8c38711e2b
+0803603274276033682620345324da3537238e
+0803702e5a2c212f6c2afb307629ce3179289a
+08038029ce30762afb2f6c2c212e5a2d412d41
+08039024da34532620336827603274289a3179
+0803a01f8c37b020e736e5223d3612238e3537
+0803b019ef3a821b5d39db1cc6392b1e2b3871
+0803c014133cc515903c4217093bb6187e3b21
+0803d00e063e720f8d3e1511123daf12943d3f
+0803e007d63f8509643f4f0af13f0f0c7c3ec5
+2803f001923ffb03243fec04b53fd406463fb1
+24000000000000000000000010031222000840
+100000029aeceaec7bf2bfe8a50c58ffe21c28
+00001000c3f5daf92e012503a508370e27fc58
+000020e539ffe5f4f215a60b7e11b60fe5fdae
+00003005be109615cf03470f3beb4df390e7b6
+000040032b0b4a086afe7efb60f988f68f07d9
+0000501958f39e01dce5f8ec49f4a7f0fc0ab5
+000060f4dbf3c6ec6c063afbc3187415681032
+000070f7e3f397f76e0361049f058705e2f817
+000080ef2715510a1d17cb17a002250aa2eeb0
+0000900c9b06490d86f2b4f989e988e6f7fbd5
+0000a00e19072407a3f8a7fa5efb2cfd6407a9
+0000b00527e515eb4ceea7e8d709fbfeb91540
+0000c0f40dff1df9490fa20ecf0f8b1870f805
+0000d0ece7fe12fa300d1506d703bb002af80c
+0000e007af19fb19df05b31178ec26f7a9eaba
+2000f00901fd37ff7af045ec99f99cee0910dd
+2400000000000000000000000fcc3c22000840
+1010000ee7e966ef6cea60e5fc089affd81c74
+001010ecc6ecb3e72e0c2802691b3f1b050674
+001020e8490e28067a1b031ad304590cbde848
+00103007981a121ad302680b7ae742eb77edac
+0010401b7afe39098be61fea03eef4e9cf1002
+0010500729e436e963f110ea5b117509481a96
+001060e6d0f2bdec6a12830a9e19041b01fd93
+001070eec313b80d5e16f01abafbbf0437e5cf
+0010800f9c165e19d3f7dc013be502e741f53c
+00109019dbf721fef9e475e6d3f77bf0d11678
+0010a0fc6be348e499fa83f15d16f8115a1475
+0010b0e47bfbe1f3b91887135c147319aff3fd
+0010c0f5841922141e115c1716f1cffacce42f
+0010d015610f911637f1d4f815e524e3c3fdb8
+0010e015edeea3f534e5a8e4df0078f7d11a8e
+2010f0f360e739e51d02a5f9e51bb817370e6b
+24000000000000000000000010031422000840
+102000029aeceaec7bf2bfe8a50c58ffe21c28
+00201000c3f5daf92e012503a508370e27fc58
+002020e539ffe5f4f215a60b7e11b60fe5fdae
+00203005be109615cf03470f3beb4df390e7b6
+002040032b0b4a086afe7efb60f988f68f07d9
+0020501958f39e01dce5f8ec49f4a7f0fc0ab5
+002060f4dbf3c6ec6c063afbc3187415681032
+002070f7e3f397f76e0361049f058705e2f817
+002080ef2715510a1d17cb17a002250aa2eeb0
+0020900c9b06490d86f2b4f989e988e6f7fbd5
+0020a00e19072407a3f8a7fa5efb2cfd6407a9
+0020b00527e515eb4ceea7e8d709fbfeb91540
+0020c0f40dff1df9490fa20ecf0f8b1870f805
+0020d0ece7fe12fa300d1506d703bb002af80c
+0020e007af19fb19df05b31178ec26f7a9eaba
+2020f00901fd37ff7af045ec99f99cee0910dd
+24000000000000000000000000000022000840
+1030000a1ef585f38feef7e79e0852ffe21c2d
+00301015def8e2febaef01f4a800c7059107c2
+003020ffefee70ea28fa39f13c16ad1043159c
+0030300b5cee08f4d5f6f5fc9308b80b92ff6c
+003040f1cceed0e9100aaa02101ae11915070f
+003050fda6edf3f58201dc062807840951f497
+003060e76bfb97f364179f116913eb1528f6ca
+003070f544f785fd41082b0be6fe89fe31ee06
+003080e93b0c7a040e1a50188f048f0980ed8b
+003090f5f903d10737064808eef287f0eaf151
+0030a0f4c417c312ea128b13edf4bffb89ef1c
+0030b0fe5808b50c1cfc96fc79ede0e84efdd9
+0030c006621a45187c01da06eaed18f451f8cf
+0030d007e8052c0703f2c2ee57f1b1e9660dd9
+0030e0158410981222f2ddfa4bf022f66a04c3
+2030f00b8cfae2faadecb3e6e700ddf7111a0d
+2400000000000000000000001ffffe22000840
+104000029aeceaec7bf2bfe8a50c58ffe21c28
+00401000c3f5daf92e012503a508370e27fc58
+004020e539ffe5f4f215a60b7e11b60fe5fdae
+00403005be109615cf03470f3beb4df390e7b6
+004040032b0b4a086afe7efb60f988f68f07d9
+0040501958f39e01dce5f8ec49f4a7f0fc0ab5
+004060f4dbf3c6ec6c063afbc3187415681032
+004070f7e3f397f76e0361049f058705e2f817
+004080ef2715510a1d17cb17a002250aa2eeb0
+0040900c9b06490d86f2b4f989e988e6f7fbd5
+0040a00e19072407a3f8a7fa5efb2cfd6407a9
+0040b00527e515eb4ceea7e8d709fbfeb91540
+0040c0f40dff1df9490fa20ecf0f8b1870f805
+0040d0ece7fe12fa300d1506d703bb002af80c
+0040e007af19fb19df05b31178ec26f7a9eaba
+2040f00901fd37ff7af045ec99f99cee0910dd
+c0000000000000000000000000000000000000
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8542113..30d166b 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -77,7 +77,7 @@ def float_reference(samples, window, threshold):
         energies.append(float(np.sum(np.abs(basis.conj().T @ steering) ** 2)))
     for s in range(1, fpe.POSITIONS - 1):
         if energies[s] > energies[s - 1] and energies[s] > energies[s + 1]:
-            if energies[s] > threshold / ENERGY_ONE:
+            if energies[s] >= threshold / ENERGY_ONE:
                 return (window + s) % fpe.POSITIONS, energies[s]
     return None
 
@@ -298,7 +298,7 @@ def corners():
     threshold = energies[peaks[0]]
     script.config(64, 1, window=0, iterations=2, comb=1, threshold=threshold)
     script.cell(5, samples)
-    script.note(f"threshold equal to the energy at delay {peaks[0]}, so the first path is the next peak",
+    script.note(f"threshold equal to the energy at delay {peaks[0]}, so the first path is that peak",
                 "64 x 1, 2 it", "40, 60", samples, 0, threshold)
 
     # window edges
@@ -540,7 +540,62 @@ def handover():
     return script
 
 
-GROUPS = [workload, multipath, corners, framing, reset, stall, handover]
+# The threshold is the least energy that counts as a path; release 1.2 took only energies above it.
+# Thresholds equal to a peak's energy are read from the model's spectrum, so they are exact.
+def first_path(energies, peaks, threshold, strict=False):
+    for s in peaks:
+        if energies[s] > threshold or (energies[s] == threshold and not strict):
+            return s
+    return None
+
+
+def threshold():
+    script = Script("threshold", "First path at the edges of the threshold")
+    script.seeds()
+    config = {"n": 64, "reps": 1, "window": 0, "iterations": 1, "comb": 1, "threshold": 0}
+    channels = {
+        "30, 52": repetitions(64, 1, [(0.6, 30.0), (1.0, 52.0)], 7000, snr_db=30, seed=90),
+        "50.5": repetitions(64, 1, [(1.0, 50.5)], 7000, snr_db=30, seed=90),
+        "30, 60": repetitions(64, 1, [(0.5, 30.0), (1.0, 60.0)], 7000, snr_db=30, seed=90),
+    }
+    spectra = {}
+    for truth, samples in channels.items():
+        result = fpe.process_cell(samples[0], config, SEEDS, True, LANES, trace=True)
+        spectra[truth] = (result["trace_spectrum"]["E"], result["trace_spectrum"]["peak_positions"])
+
+    energies, peaks = spectra["30, 52"]
+    early = next(s for s in peaks if energies[s] > HALF_SCALE)
+    single, single_peaks = spectra["50.5"]
+    top = max(single_peaks, key=lambda s: single[s])
+    cells = [
+        ("30, 52", energies[early], True,
+         "threshold equal to the energy at delay {new}, before a higher peak: first path {new} "
+         "({old} in release 1.2)"),
+        ("50.5", single[top], True,
+         "threshold equal to the energy of the only peak at or above it: first path {new} "
+         "(none and status bit 54 in release 1.2)"),
+        ("30, 52", energies[early] + 1, False,
+         f"threshold one LSB above the energy at delay {early}: first path {{new}} under either rule"),
+        ("30, 60", 0, False, "threshold 0: the first peak is the first path, {new}"),
+        ("30, 52", 0xFFFFF, False, "threshold 0xFFFFF, above every energy: no first path under either rule"),
+    ]
+    for number, (truth, level, differs, purpose) in enumerate(cells):
+        cell_energies, cell_peaks = spectra[truth]
+        new = first_path(cell_energies, cell_peaks, level)
+        old = first_path(cell_energies, cell_peaks, level, strict=True)
+        if (new != old) != differs:
+            raise RuntimeError(f"threshold row {number}: first path {new}, {old} in release 1.2")
+        script.config(64, 1, window=0, iterations=1, comb=1, threshold=level)
+        script.cell(number, channels[truth])
+        beat = script.model.expected[-3][1]
+        if (beat >> 61 & 1, beat >> 53 & 0xFF) != ((0, 0) if new is None else (1, new)):
+            raise RuntimeError(f"threshold row {number}: the model reports another first path")
+        script.note(purpose.format(new=new, old=old), "64 x 1, 1 it", truth, channels[truth], 0, level)
+    script.end()
+    return script
+
+
+GROUPS = [workload, multipath, corners, framing, reset, stall, handover, threshold]
 
 
 def write_readme(scripts):
@@ -553,7 +608,7 @@ def write_readme(scripts):
         f"The expected beats hold for LANES = {LANES}, the default of fpe_top, because the column",
         "exponents depend on the lane count.",
         "Delays are in search-grid steps (one eighth of an IFFT bin).",
-        "The float reference is the first peak above the threshold of a float subspace spectrum",
+        "The float reference is the first peak at or above the threshold of a float subspace spectrum",
         "of the same sums (forward-backward covariance, four eigenvectors).",
         "",
     ]
diff --git a/tests/test_model.py b/tests/test_model.py
index fd8909f..4fb1408 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -216,7 +216,11 @@ def test_peak_rules():
     peaks, first, four = fpe.select_paths(energies, 79, 250)
     assert first == {"position": 11, "delay": 5, "energy": 80}
     assert [p["delay"] for p in four] == [254, 5, 17, 248]
+    _, first, _ = fpe.select_paths(energies, 80, 250)
+    assert first == {"position": 11, "delay": 5, "energy": 80}
     _, first, _ = fpe.select_paths(energies, 95, 0)
+    assert first == {"position": 23, "delay": 23, "energy": 95}
+    _, first, _ = fpe.select_paths(energies, 96, 0)
     assert first is None
 
 
diff --git a/tests/unit/spectrum/spectrum_cases.py b/tests/unit/spectrum/spectrum_cases.py
index 19d221c..745e794 100755
--- a/tests/unit/spectrum/spectrum_cases.py
+++ b/tests/unit/spectrum/spectrum_cases.py
@@ -68,7 +68,7 @@ def peaks(energy, window, threshold):
                 if energy[s] > energy[t]:
                     found.append(s)
                 break
-    first = next((s for s in found if energy[s] > threshold), None)
+    first = next((s for s in found if energy[s] >= threshold), None)
     first_path = (0, 0, 0) if first is None else (1, (window + first) % 256, energy[first])
     four = [(1, (window + s) % 256, energy[s]) for s in found[:4]]
     four += [(0, 0, 0)] * (4 - len(four))
@@ -189,7 +189,7 @@ def hand_patterns():
     at_threshold = list(base)
     at_threshold[30] = 400
     at_threshold[40] = 401
-    patterns.append(("energy equal to the threshold is no first path", at_threshold, 400))
+    patterns.append(("energy equal to the threshold is the first path", at_threshold, 400))
 
     many = [50 + (s % 7) * 10 for s in range(256)]
     patterns.append(("first path after the fourth peak", many, 200))
