diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e851ac9..5c40e95 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -563,9 +563,9 @@ Short cells back to back for the report stall sweep (+bp_sweep).
 threshold
 ---------
 
-First path at the edges of the threshold.
+First path at the edges of the threshold, and the header's peak count from 0 to 4.
 
-150 events, 20 report beats.
+624 events, 48 report beats.
 
 .. list-table::
    :header-rows: 1
@@ -606,3 +606,45 @@ First path at the edges of the threshold.
      - 30, 52
      - none
      - cell 4, 1 reps, e_in 0, e_cov 7, dropped 0, no first path, peaks 2 10 18 30
+   * - 5
+     - standard seeds: the first four of many peaks
+     - 64 x 1, 2 it
+     - 40, 120, 200
+     - 40 (E 31.999)
+     - cell 5, 1 reps, e_in 0, e_cov 7, dropped 0, first path 40 (E 32.063), peaks 1 12 20 29
+   * - 6
+     - seeds 0 at every delay, a flat spectrum: no peaks
+     - 64 x 1, 2 it
+     - 40, 120, 200
+     - 
+     - cell 6, 1 reps, e_in 0, e_cov 7, dropped 0, no first path
+   * - 7
+     - standard seeds at delay 40 alone, 0 elsewhere: one peak
+     - 64 x 1, 2 it
+     - 40, 120, 200
+     - 
+     - cell 7, 1 reps, e_in 0, e_cov 7, dropped 0, first path 40 (E 32.063), peaks 40
+   * - 8
+     - standard seeds at delays 40 and 120 alone: two peaks
+     - 64 x 1, 2 it
+     - 40, 120, 200
+     - 
+     - cell 8, 1 reps, e_in 0, e_cov 7, dropped 0, first path 40 (E 32.063), peaks 40 120
+   * - 9
+     - standard seeds at delays 40, 120 and 200 alone: three peaks
+     - 64 x 1, 2 it
+     - 40, 120, 200
+     - 
+     - cell 9, 1 reps, e_in 0, e_cov 7, dropped 0, first path 40 (E 32.063), peaks 40 120 200
+   * - 10
+     - TLAST early in repetition 2, partial with 1 repetition
+     - 64 x 2
+     - 
+     - 
+     - cell 10, 1 reps, e_in 0, e_cov 0, dropped 1, partial
+   * - 11
+     - seed packet started and not finished, no seeds
+     - 64 x 2, 2 it
+     - 40, 120, 200
+     - 40 (E 32.000)
+     - cell 11, 2 reps, e_in 1, e_cov 7, dropped 12, no seeds
diff --git a/tests/cases/corners.exp b/tests/cases/corners.exp
index 6930f20..a34b663 100644
--- a/tests/cases/corners.exp
+++ b/tests/cases/corners.exp
@@ -1,17 +1,17 @@
 // corners: expected report beats
-00001102200200000
+00001102200240000
 0650ff6a200000000
 0a08020ec43005490
 1e280502047417c34
-00101582200200000
+00101582200240000
 0650ffe5400000000
 0a040edc243011ac8
 1e2e2380e4704ceb8
-00208140200400000
+00208140200440000
 0620ff52200000000
 0a0a0befc441fea44
 1e360ba56490085b0
-003481c0200200000
+003481c0200240000
 04000000000000000
 0a160bcca45008764
 1e380233c49002bc4
@@ -19,27 +19,27 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-00500382200400000
+00500382200440000
 061c9564000000000
 0a06265384392ac80
 1e3610d5c4a1ffc94
-006404022c8400000
+006404022c8440000
 04000000000000000
 0ade0bc485e008780
 1f000233e62002bc8
-007404022c8400000
+007404022c8440000
 04000000000000000
 0adc0bc885dc08790
 1efe0234061c02bcc
-008004022c8400000
+008004022c8440000
 06cb0003000000000
 0acb000305c017920
 1ef2043d06040467c
-009004022c8400000
+009004022c8440000
 06c5003d000000000
 0ada0bc925d808778
 1efc0233e61802bcc
-00a00082368200000
+00a00082368240000
 0770003dc00000000
 0b70003dc700007b8
 1f92003f074400834
diff --git a/tests/cases/framing.exp b/tests/cases/framing.exp
index 5b4ad32..4b9b703 100644
--- a/tests/cases/framing.exp
+++ b/tests/cases/framing.exp
@@ -1,5 +1,5 @@
 // framing: expected report beats
-00001104600200008
+00001104600240008
 0664ffc7400000000
 0a0c00eb643802a84
 1e2c02384478086cc
@@ -15,7 +15,7 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-00501104600200000
+00501104600240000
 0664ffc2000000000
 0a0c0105843802834
 1e2c024504780824c
@@ -23,27 +23,27 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-00c0210920020000c
+00c0210920024000c
 0664ffcfa00000000
 0a0c00fcc4380299c
 1e2c023964780810c
-00600382a78400000
+00600382a78440000
 068d0021600000000
 0a8d0021656a0031c
 1eca0d7c25b838690
-00701384c78200000
+00701384c78240000
 068d012d400000000
 0a8d012d456a14118
 1eca0f2365c911d48
-00800102e14200000
+00800102e14240000
 0665061d000000000
 0a1e0eec64640a33c
 1e4e22c924ca0c3a0
-00901105000200000
+00901105000240000
 065d000aa00000000
 0a18215f64605b198
 1e4413cf24ba00154
-00a01105000200000
+00a01105000240000
 065d000aa00000000
 0a18215f64605b198
 1e4413cf24ba00154
@@ -51,7 +51,7 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-00c01105000200000
+00c01105000240000
 0665000aa00000000
 0a080775244042bec
 1e382d8cc498279e4
diff --git a/tests/cases/handover.exp b/tests/cases/handover.exp
index b2de30a..1b36d6f 100644
--- a/tests/cases/handover.exp
+++ b/tests/cases/handover.exp
@@ -1,117 +1,117 @@
 // handover: expected report beats
-00000183e00200000
+00000183e00240000
 0630ff55200000000
 0a0a04402434162e4
 1e30ff5524901a204
-00100183e00200000
+00100183e00240000
 063d0012000000000
 0a0402d3642c07d48
 1e260b1f247a00240
-00200183e00200000
+00200183e00240000
 0648ff81800000000
 0a02014ae42004de4
 1e2004e8e46416a04
-00300183e00200000
+00300183e00240000
 065572fbe00000000
 0a060679e438071e0
 1e2e089d647c1eefc
-00400183e00200000
+00400183e00240000
 0660ffd8600000000
 0a0800e9443003174
 1e2a0256a470091a8
-00500183e00200000
+00500183e00240000
 066cffa0400000000
 0a0800edc428022e4
 1e240175a46c04378
-00600183e00200000
+00600183e00240000
 0678ff97e00000000
 0a1200b3a440024f0
 1e320159448403ae0
-00700183e00200000
+00700183e00240000
 06859e03600000000
 0a0c02c4043c035c8
 1e2e0639c4880949c
-00800183e00200000
+00800183e00240000
 0690ffeb400000000
 0a0a006d8434014e0
 1e2a00a1c47802efc
-00900183e00200000
+00900183e00240000
 069cff8aa00000000
 0a06009f242c0148c
 1e2600d0846c01a58
-00a00183e00200000
+00a00183e00240000
 06a8ff63400000000
 0a0600d7e444013a8
 1e3400a9848001e48
-00b00183e00200000
+00b00183e00240000
 06b4ffab800000000
 0a0e003a043c00cdc
 1e2e00a6247c01130
-00c00183e00200000
+00c00183e00240000
 06c0ff50e00000000
 0a0c007b4434008b0
 1e2c0087049001564
-00d00183e00200000
+00d00183e00240000
 06ccffca800000000
 0a140048a44c00e20
 1e340073e48c00f7c
-00e00183e00200000
+00e00183e00240000
 06d8ff80000000000
 0a04005ec440016a8
 1e3200778484010fc
-00f00183e00200000
+00f00183e00240000
 06e4ff52400000000
 0a0e0064e43800d50
 1e2e0073c48000c60
-01000183e00200000
+01000183e00240000
 06f1ab1d000000000
 0a0a0224245403a8c
 1e4603d284dc0c040
-01100183e00200000
+01100183e00240000
 06fcff72000000000
 0a0800aae434010e0
 1e28005cc46c00eb0
-01200183e00200000
+01200183e00240000
 0708ffb1600000000
 0a020062842800ae0
 1e240057c46c00c28
-01300183e00200000
+01300183e00240000
 0714ffba800000000
 0a0e0037243c00bf0
 1e2e006b048000d28
-01400183e00200000
+01400183e00240000
 0720ff94600000000
 0a0c006e043000bac
 1e2a0060247801494
-01500183e00200000
+01500183e00240000
 072cff69a00000000
 0a080051c42c00bc4
 1e28007e846c00b7c
-01600183e00200000
+01600183e00240000
 0738ff83400000000
 0a06011f043c011e8
 1e320072a48400f04
-01700183e00200000
+01700183e00240000
 0744ffcf000000000
 0a1000a0844001ac0
 1e32007c248401830
-01800183e00200000
+01800183e00240000
 0750ff9e200000000
 0a0e0096e43800ef0
 1e2e0067647000c4c
-01900183e00200000
+01900183e00240000
 075cff90600000000
 0a0a0199e45401e8c
 1e3c00a444cc00a00
-01a00183e00200000
+01a00183e00240000
 0768ffa8000000000
 0a0600f0c42c02448
 1e280165849401450
-01b00183e00200000
+01b00183e00240000
 0774ff9fe00000000
 0a02015c64200155c
 1e2000afe46401318
-01c00183e00200000
+01c00183e00240000
 0780ffaaa00000000
 0a0e021e643802000
 1e2e01dee480019c0
diff --git a/tests/cases/multipath.exp b/tests/cases/multipath.exp
index b4c7c5b..35945d0 100644
--- a/tests/cases/multipath.exp
+++ b/tests/cases/multipath.exp
@@ -1,29 +1,29 @@
 // multipath: expected report beats
-00001404400400000
+00001404400440000
 065b0003000000000
 0a0200f2042402bb8
 1e2202336464086b0
-00101384400400000
+00101384400440000
 063d0037000000000
 0a0402d7442c0a390
 1e260d66e47a006e0
-00201404400400000
+00201404400440000
 0628ffcf800000000
 0a120f8c0451ff9f0
 1e48fff744c0337e8
-00301504480400000
+00301504480440000
 06b8ffef800000000
 0a90066a65401f954
 1eb8ffef8591ffe6c
-00401504480400000
+00401504480440000
 06b8fff1400000000
 0a900662e5401f7a0
 1eb8fff14591ffe9c
-00501404400200000
+00501404400240000
 068d0023800000000
 0a0400748428011bc
 1e2400b4646801e48
-006014045e0400000
+006014045e0440000
 07feff89e00000000
 0bfeff89e42c22b5c
 1e2e2858648c0718c
diff --git a/tests/cases/reset.exp b/tests/cases/reset.exp
index fe1cd4b..b8d9a65 100644
--- a/tests/cases/reset.exp
+++ b/tests/cases/reset.exp
@@ -3,13 +3,13 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-00301105600200000
+00301105600240000
 0642ffe3600000000
 0a0a035ac4340c270
 1e2a0e4d2485ffc6c
-00401105600200000
+00401105600240000
 0642ffe3600000000
-00701105800200001
+00701105800240001
 0642ffe3600000000
 0a0a035ac4340c270
 1e2a0e4d2485ffc6c
diff --git a/tests/cases/stall.exp b/tests/cases/stall.exp
index 7ad6e5f..3c35965 100644
--- a/tests/cases/stall.exp
+++ b/tests/cases/stall.exp
@@ -3,7 +3,7 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-001054b9c00200000
+001054b9c00240000
 0650ffec200000000
 0a08016584300478c
 1e280442047417edc
@@ -11,7 +11,7 @@
 04000000000000000
 08000000000000000
 1c000000000000000
-003054b9c00200000
+003054b9c00240000
 0650ffeac00000000
 0a080165643004780
 1e280441e47417ec8
diff --git a/tests/cases/threshold.exp b/tests/cases/threshold.exp
index 7953377..e2f41c2 100644
--- a/tests/cases/threshold.exp
+++ b/tests/cases/threshold.exp
@@ -1,22 +1,50 @@
 // threshold: expected report beats
-00000382200200000
+00000382200240000
 063d0031200000000
 0a0402b7a4280a1d4
 1e240d0a647a00624
-00100402200200000
+00100402200240000
 0666fcc3c00000000
 0a0e00ee643c02b88
 1e2e0234e47c08b08
-00200382200200000
+00200382200240000
 06690051200000000
 0a0402b7a4280a1d4
 1e240d0a647a00624
-00300382200200000
+00300382200240000
 06120681200000000
 0a120681244822278
 1e3d006b449c45300
-00440382200200000
+00440382200240000
 04000000000000000
 0a0402b7a4280a1d4
 1e240d0a647a00624
+00500382400440000
+06510081000000000
+0a020949a4300856c
+1e28085224741a7fc
+00640382400400000
+04000000000000000
+08000000000000000
+1c000000000000000
+00700382400410000
+06510081000000000
+0a510081000000000
+1c000000000000000
+00800382400420000
+06510081000000000
+0a51008105e20029c
+1c000000000000000
+00900382400430000
+06510081000000000
+0a51008105e20029c
+1f91001c800000000
+00a10002400400001
+04000000000000000
+08000000000000000
+1c000000000000000
+00b2138440040000c
+04000000000000000
+08000000000000000
+1c000000000000000
 fffffffffffffffff
diff --git a/tests/cases/threshold.in b/tests/cases/threshold.in
index 1c4d862..8284736 100644
--- a/tests/cases/threshold.in
+++ b/tests/cases/threshold.in
@@ -148,4 +148,478 @@
 0040d0ece7fe12fa300d1506d703bb002af80c
 0040e007af19fb19df05b31178ec26f7a9eaba
 2040f00901fd37ff7af045ec99f99cee0910dd
+40000000000000000000000000000000000014
+24000000000000000000000008000044000840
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
+105000f2dee97efb71fe82fb29fea2ff791b45
+005010ef350115138b0bb50789035909ee0309
+005020079efd20139df49defa2fe9ff6dc0034
+005030fb1c015afb8e0274f3b216f30a09fbcd
+0050400c7e16540474026304f1010400c5e500
+00505010fdff18ed47f4c3f816fd1cf71cfd1c
+005060f8cb02ffed190b45105a008009b6ff61
+0050700468fe880467fd6f0d41e93cf6ad0318
+005080f2ebe9bffc46fd78fac6ff0a00521b54
+005090eecc015a12c20b1307ae02c2097702e7
+0050a00816fdc41316f400effcffd5f7550003
+0050b0fb5c010dfb590267f2ab15ec0973fcb2
+0050c00d5916ee046502af050b01df0073e40c
+0050d010f2fec0edb3f4ddf8d4fd57f747fd55
+0050e0f88502b4ecc10b3d105e00f909010042
+2050f00410fec40412fe730d3fe99df62a0366
+40000000000000000000000000000000000018
+08000000000000000000000000000000000000
+08001000000000000000000000000000000000
+08002000000000000000000000000000000000
+08003000000000000000000000000000000000
+08004000000000000000000000000000000000
+08005000000000000000000000000000000000
+08006000000000000000000000000000000000
+08007000000000000000000000000000000000
+08008000000000000000000000000000000000
+08009000000000000000000000000000000000
+0800a000000000000000000000000000000000
+0800b000000000000000000000000000000000
+0800c000000000000000000000000000000000
+0800d000000000000000000000000000000000
+0800e000000000000000000000000000000000
+0800f000000000000000000000000000000000
+08010000000000000000000000000000000000
+08011000000000000000000000000000000000
+08012000000000000000000000000000000000
+08013000000000000000000000000000000000
+08014000000000000000000000000000000000
+08015000000000000000000000000000000000
+08016000000000000000000000000000000000
+08017000000000000000000000000000000000
+08018000000000000000000000000000000000
+08019000000000000000000000000000000000
+0801a000000000000000000000000000000000
+0801b000000000000000000000000000000000
+0801c000000000000000000000000000000000
+0801d000000000000000000000000000000000
+0801e000000000000000000000000000000000
+0801f000000000000000000000000000000000
+08020000000000000000000000000000000000
+08021000000000000000000000000000000000
+08022000000000000000000000000000000000
+08023000000000000000000000000000000000
+08024000000000000000000000000000000000
+08025000000000000000000000000000000000
+08026000000000000000000000000000000000
+08027000000000000000000000000000000000
+08028000000000000000000000000000000000
+08029000000000000000000000000000000000
+0802a000000000000000000000000000000000
+0802b000000000000000000000000000000000
+0802c000000000000000000000000000000000
+0802d000000000000000000000000000000000
+0802e000000000000000000000000000000000
+0802f000000000000000000000000000000000
+08030000000000000000000000000000000000
+08031000000000000000000000000000000000
+08032000000000000000000000000000000000
+08033000000000000000000000000000000000
+08034000000000000000000000000000000000
+08035000000000000000000000000000000000
+08036000000000000000000000000000000000
+08037000000000000000000000000000000000
+08038000000000000000000000000000000000
+08039000000000000000000000000000000000
+0803a000000000000000000000000000000000
+0803b000000000000000000000000000000000
+0803c000000000000000000000000000000000
+0803d000000000000000000000000000000000
+0803e000000000000000000000000000000000
+2803f000000000000000000000000000000000
+106000f2dee97efb71fe82fb29fea2ff791b45
+006010ef350115138b0bb50789035909ee0309
+006020079efd20139df49defa2fe9ff6dc0034
+006030fb1c015afb8e0274f3b216f30a09fbcd
+0060400c7e16540474026304f1010400c5e500
+00605010fdff18ed47f4c3f816fd1cf71cfd1c
+006060f8cb02ffed190b45105a008009b6ff61
+0060700468fe880467fd6f0d41e93cf6ad0318
+006080f2ebe9bffc46fd78fac6ff0a00521b54
+006090eecc015a12c20b1307ae02c2097702e7
+0060a00816fdc41316f400effcffd5f7550003
+0060b0fb5c010dfb590267f2ab15ec0973fcb2
+0060c00d5916ee046502af050b01df0073e40c
+0060d010f2fec0edb3f4ddf8d4fd57f747fd55
+0060e0f88502b4ecc10b3d105e00f909010042
+2060f00410fec40412fe730d3fe99df62a0366
+4000000000000000000000000000000000001c
+08000000000000000000000000000000000000
+08001000000000000000000000000000000000
+08002000000000000000000000000000000000
+08003000000000000000000000000000000000
+08004000000000000000000000000000000000
+08005000000000000000000000000000000000
+08006000000000000000000000000000000000
+08007000000000000000000000000000000000
+08008000000000000000000000000000000000
+08009000000000000000000000000000000000
+0800a0000000000000000000000000cac9238e
+0800b000000000000000000000000000000000
+0800c000000000000000000000000000000000
+0800d000000000000000000000000000000000
+0800e000000000000000000000000000000000
+0800f000000000000000000000000000000000
+08010000000000000000000000000000000000
+08011000000000000000000000000000000000
+08012000000000000000000000000000000000
+08013000000000000000000000000000000000
+08014000000000000000000000000000000000
+08015000000000000000000000000000000000
+08016000000000000000000000000000000000
+08017000000000000000000000000000000000
+08018000000000000000000000000000000000
+08019000000000000000000000000000000000
+0801a000000000000000000000000000000000
+0801b000000000000000000000000000000000
+0801c000000000000000000000000000000000
+0801d000000000000000000000000000000000
+0801e000000000000000000000000000000000
+0801f000000000000000000000000000000000
+08020000000000000000000000000000000000
+08021000000000000000000000000000000000
+08022000000000000000000000000000000000
+08023000000000000000000000000000000000
+08024000000000000000000000000000000000
+08025000000000000000000000000000000000
+08026000000000000000000000000000000000
+08027000000000000000000000000000000000
+08028000000000000000000000000000000000
+08029000000000000000000000000000000000
+0802a000000000000000000000000000000000
+0802b000000000000000000000000000000000
+0802c000000000000000000000000000000000
+0802d000000000000000000000000000000000
+0802e000000000000000000000000000000000
+0802f000000000000000000000000000000000
+08030000000000000000000000000000000000
+08031000000000000000000000000000000000
+08032000000000000000000000000000000000
+08033000000000000000000000000000000000
+08034000000000000000000000000000000000
+08035000000000000000000000000000000000
+08036000000000000000000000000000000000
+08037000000000000000000000000000000000
+08038000000000000000000000000000000000
+08039000000000000000000000000000000000
+0803a000000000000000000000000000000000
+0803b000000000000000000000000000000000
+0803c000000000000000000000000000000000
+0803d000000000000000000000000000000000
+0803e000000000000000000000000000000000
+2803f000000000000000000000000000000000
+107000f2dee97efb71fe82fb29fea2ff791b45
+007010ef350115138b0bb50789035909ee0309
+007020079efd20139df49defa2fe9ff6dc0034
+007030fb1c015afb8e0274f3b216f30a09fbcd
+0070400c7e16540474026304f1010400c5e500
+00705010fdff18ed47f4c3f816fd1cf71cfd1c
+007060f8cb02ffed190b45105a008009b6ff61
+0070700468fe880467fd6f0d41e93cf6ad0318
+007080f2ebe9bffc46fd78fac6ff0a00521b54
+007090eecc015a12c20b1307ae02c2097702e7
+0070a00816fdc41316f400effcffd5f7550003
+0070b0fb5c010dfb590267f2ab15ec0973fcb2
+0070c00d5916ee046502af050b01df0073e40c
+0070d010f2fec0edb3f4ddf8d4fd57f747fd55
+0070e0f88502b4ecc10b3d105e00f909010042
+2070f00410fec40412fe730d3fe99df62a0366
+40000000000000000000000000000000000020
+08000000000000000000000000000000000000
+08001000000000000000000000000000000000
+08002000000000000000000000000000000000
+08003000000000000000000000000000000000
+08004000000000000000000000000000000000
+08005000000000000000000000000000000000
+08006000000000000000000000000000000000
+08007000000000000000000000000000000000
+08008000000000000000000000000000000000
+08009000000000000000000000000000000000
+0800a0000000000000000000000000cac9238e
+0800b000000000000000000000000000000000
+0800c000000000000000000000000000000000
+0800d000000000000000000000000000000000
+0800e000000000000000000000000000000000
+0800f000000000000000000000000000000000
+08010000000000000000000000000000000000
+08011000000000000000000000000000000000
+08012000000000000000000000000000000000
+08013000000000000000000000000000000000
+08014000000000000000000000000000000000
+08015000000000000000000000000000000000
+08016000000000000000000000000000000000
+08017000000000000000000000000000000000
+08018000000000000000000000000000000000
+08019000000000000000000000000000000000
+0801a000000000000000000000000000000000
+0801b000000000000000000000000000000000
+0801c000000000000000000000000000000000
+0801d000000000000000000000000000000000
+0801e0000000000000000000000000f384c13b
+0801f000000000000000000000000000000000
+08020000000000000000000000000000000000
+08021000000000000000000000000000000000
+08022000000000000000000000000000000000
+08023000000000000000000000000000000000
+08024000000000000000000000000000000000
+08025000000000000000000000000000000000
+08026000000000000000000000000000000000
+08027000000000000000000000000000000000
+08028000000000000000000000000000000000
+08029000000000000000000000000000000000
+0802a000000000000000000000000000000000
+0802b000000000000000000000000000000000
+0802c000000000000000000000000000000000
+0802d000000000000000000000000000000000
+0802e000000000000000000000000000000000
+0802f000000000000000000000000000000000
+08030000000000000000000000000000000000
+08031000000000000000000000000000000000
+08032000000000000000000000000000000000
+08033000000000000000000000000000000000
+08034000000000000000000000000000000000
+08035000000000000000000000000000000000
+08036000000000000000000000000000000000
+08037000000000000000000000000000000000
+08038000000000000000000000000000000000
+08039000000000000000000000000000000000
+0803a000000000000000000000000000000000
+0803b000000000000000000000000000000000
+0803c000000000000000000000000000000000
+0803d000000000000000000000000000000000
+0803e000000000000000000000000000000000
+2803f000000000000000000000000000000000
+108000f2dee97efb71fe82fb29fea2ff791b45
+008010ef350115138b0bb50789035909ee0309
+008020079efd20139df49defa2fe9ff6dc0034
+008030fb1c015afb8e0274f3b216f30a09fbcd
+0080400c7e16540474026304f1010400c5e500
+00805010fdff18ed47f4c3f816fd1cf71cfd1c
+008060f8cb02ffed190b45105a008009b6ff61
+0080700468fe880467fd6f0d41e93cf6ad0318
+008080f2ebe9bffc46fd78fac6ff0a00521b54
+008090eecc015a12c20b1307ae02c2097702e7
+0080a00816fdc41316f400effcffd5f7550003
+0080b0fb5c010dfb590267f2ab15ec0973fcb2
+0080c00d5916ee046502af050b01df0073e40c
+0080d010f2fec0edb3f4ddf8d4fd57f747fd55
+0080e0f88502b4ecc10b3d105e00f909010042
+2080f00410fec40412fe730d3fe99df62a0366
+40000000000000000000000000000000000024
+08000000000000000000000000000000000000
+08001000000000000000000000000000000000
+08002000000000000000000000000000000000
+08003000000000000000000000000000000000
+08004000000000000000000000000000000000
+08005000000000000000000000000000000000
+08006000000000000000000000000000000000
+08007000000000000000000000000000000000
+08008000000000000000000000000000000000
+08009000000000000000000000000000000000
+0800a0000000000000000000000000cac9238e
+0800b000000000000000000000000000000000
+0800c000000000000000000000000000000000
+0800d000000000000000000000000000000000
+0800e000000000000000000000000000000000
+0800f000000000000000000000000000000000
+08010000000000000000000000000000000000
+08011000000000000000000000000000000000
+08012000000000000000000000000000000000
+08013000000000000000000000000000000000
+08014000000000000000000000000000000000
+08015000000000000000000000000000000000
+08016000000000000000000000000000000000
+08017000000000000000000000000000000000
+08018000000000000000000000000000000000
+08019000000000000000000000000000000000
+0801a000000000000000000000000000000000
+0801b000000000000000000000000000000000
+0801c000000000000000000000000000000000
+0801d000000000000000000000000000000000
+0801e0000000000000000000000000f384c13b
+0801f000000000000000000000000000000000
+08020000000000000000000000000000000000
+08021000000000000000000000000000000000
+08022000000000000000000000000000000000
+08023000000000000000000000000000000000
+08024000000000000000000000000000000000
+08025000000000000000000000000000000000
+08026000000000000000000000000000000000
+08027000000000000000000000000000000000
+08028000000000000000000000000000000000
+08029000000000000000000000000000000000
+0802a000000000000000000000000000000000
+0802b000000000000000000000000000000000
+0802c000000000000000000000000000000000
+0802d000000000000000000000000000000000
+0802e000000000000000000000000000000000
+0802f000000000000000000000000000000000
+08030000000000000000000000000000000000
+08031000000000000000000000000000000000
+0803200000000000000000000000003ec50c7c
+08033000000000000000000000000000000000
+08034000000000000000000000000000000000
+08035000000000000000000000000000000000
+08036000000000000000000000000000000000
+08037000000000000000000000000000000000
+08038000000000000000000000000000000000
+08039000000000000000000000000000000000
+0803a000000000000000000000000000000000
+0803b000000000000000000000000000000000
+0803c000000000000000000000000000000000
+0803d000000000000000000000000000000000
+0803e000000000000000000000000000000000
+2803f000000000000000000000000000000000
+109000f2dee97efb71fe82fb29fea2ff791b45
+009010ef350115138b0bb50789035909ee0309
+009020079efd20139df49defa2fe9ff6dc0034
+009030fb1c015afb8e0274f3b216f30a09fbcd
+0090400c7e16540474026304f1010400c5e500
+00905010fdff18ed47f4c3f816fd1cf71cfd1c
+009060f8cb02ffed190b45105a008009b6ff61
+0090700468fe880467fd6f0d41e93cf6ad0318
+009080f2ebe9bffc46fd78fac6ff0a00521b54
+009090eecc015a12c20b1307ae02c2097702e7
+0090a00816fdc41316f400effcffd5f7550003
+0090b0fb5c010dfb590267f2ab15ec0973fcb2
+0090c00d5916ee046502af050b01df0073e40c
+0090d010f2fec0edb3f4ddf8d4fd57f747fd55
+0090e0f88502b4ecc10b3d105e00f909010042
+2090f00410fec40412fe730d3fe99df62a0366
+40000000000000000000000000000000000028
+24000000000000000000000008000044001040
+10a000f2ffe8ccfb6afd73fb61ff3effa61b04
+00a010ef12015b130e0b16070603700a160313
+00a020070dfd681343f4dbef2afeb6f717ffd2
+00a030faf401aefc080219f34f16ab08ebfcc3
+00a0400d0316bd0438029504380134004fe4da
+00a050104eff37ed17f48ef828fd41f631fc22
+00a060f8cc0327ec410b49102d015a093a0084
+00a0700467fece04b4fe2e0cd5ea26f63302f1
+00a080f2c4e91efc1bfd89fbaefea5ffff1b7c
+00a090ef2b010c131c0b86075502c609dc0342
+00a0a0077efcc71306f4daeea0fe3cf709001f
+00a0b0fb94009dfbe40264f2d717370946fd2e
+00a0c00c841603049b02c6041a01beffcce4fb
+00a0d00fcffeb3ed64f3f4f92afc56f62ffcca
+00a0e0f87e0351ed220b72102f015e0893ffc9
+20a0f004e4fec5044dfe810d21e8cdf6790302
+00a000f2a4e8e5fbfafdf7fbc6fe65ff8b1b75
+00a010ef4300a912b90b25078e039c08b0030d
+00a0200778fcff1329f4b2eef4ff67f686ffcb
+20a030fbff0118fb6e02dcf309165d09d2fc7d
+4000000000000000000000000000000000002c
+00a0400d01168c0420028404c00147ffbae4ad
+00a050111dfe85ed6bf4abf8b8fd35f70cfc9d
+00a060f88a02e7ecfe0b6a1081014009a0ffca
+00a07003d1fecd04c3fd890ccde947f60f02c1
+00a080f2e1e891fb3ffdcafb50fef400521c02
+00a090ef1800e912d40b47078a02930942034e
+00a0a0075ffd2412faf4d1efe2ff0bf6ceffe7
+00a0b0fb8c011efbbe01c1f280168d094ffccf
+00a0c00c7d16c80455024b042301140070e4ad
+00a0d010c8fed5ed00f485f821fd89f774fd21
+00a0e0f7cd02e3ec940bcb102d0120090effbe
+20a0f004effedf0434fe120c5be935f66603a8
+080000fb4b3fd4fcdc3fecfe6e3ffb00004000
+10b000f2ffe8ccfb6afd73fb61ff3effa61b04
+00b010ef12015b130e0b16070603700a160313
+00b020070dfd681343f4dbef2afeb6f717ffd2
+00b030faf401aefc080219f34f16ab08ebfcc3
+00b0400d0316bd0438029504380134004fe4da
+00b050104eff37ed17f48ef828fd41f631fc22
+00b060f8cc0327ec410b49102d015a093a0084
+00b0700467fece04b4fe2e0cd5ea26f63302f1
+00b080f2c4e91efc1bfd89fbaefea5ffff1b7c
+00b090ef2b010c131c0b86075502c609dc0342
+00b0a0077efcc71306f4daeea0fe3cf709001f
+00b0b0fb94009dfbe40264f2d717370946fd2e
+00b0c00c841603049b02c6041a01beffcce4fb
+00b0d00fcffeb3ed64f3f4f92afc56f62ffcca
+00b0e0f87e0351ed220b72102f015e0893ffc9
+20b0f004e4fec5044dfe810d21e8cdf6790302
+00b000f2a4e8e5fbfafdf7fbc6fe65ff8b1b75
+00b010ef4300a912b90b25078e039c08b0030d
+00b0200778fcff1329f4b2eef4ff67f686ffcb
+00b030fbff0118fb6e02dcf309165d09d2fc7d
+00b0400d01168c0420028404c00147ffbae4ad
+00b050111dfe85ed6bf4abf8b8fd35f70cfc9d
+00b060f88a02e7ecfe0b6a1081014009a0ffca
+00b07003d1fecd04c3fd890ccde947f60f02c1
+00b080f2e1e891fb3ffdcafb50fef400521c02
+00b090ef1800e912d40b47078a02930942034e
+00b0a0075ffd2412faf4d1efe2ff0bf6ceffe7
+00b0b0fb8c011efbbe01c1f280168d094ffccf
+00b0c00c7d16c80455024b042301140070e4ad
+00b0d010c8fed5ed00f485f821fd89f774fd21
+00b0e0f7cd02e3ec940bcb102d0120090effbe
+20b0f004effedf0434fe120c5be935f66603a8
 c0000000000000000000000000000000000000
diff --git a/tests/cases/workload.exp b/tests/cases/workload.exp
index 68fbce8..da4874f 100644
--- a/tests/cases/workload.exp
+++ b/tests/cases/workload.exp
@@ -1,9 +1,9 @@
 // workload: expected report beats
-00003610801000000
+00003610801040000
 064afffc800000000
 0a02021f242406750
 1e2205be24641c494
-00103610801000000
+00103610801040000
 064afffa400000000
 0a02021f442406750
 1e2205bda4641c4b0
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 30d166b..4543be6 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -550,7 +550,7 @@ def first_path(energies, peaks, threshold, strict=False):
 
 
 def threshold():
-    script = Script("threshold", "First path at the edges of the threshold")
+    script = Script("threshold", "First path at the edges of the threshold, and the header's peak count from 0 to 4")
     script.seeds()
     config = {"n": 64, "reps": 1, "window": 0, "iterations": 1, "comb": 1, "threshold": 0}
     channels = {
@@ -591,10 +591,65 @@ def threshold():
         if (beat >> 61 & 1, beat >> 53 & 0xFF) != ((0, 0) if new is None else (1, new)):
             raise RuntimeError(f"threshold row {number}: the model reports another first path")
         script.note(purpose.format(new=new, old=old), "64 x 1, 1 it", truth, channels[truth], 0, level)
+    add_peak_counts(script, len(cells))
     script.end()
     return script
 
 
+# Seeds of 0 give every delay the same energy, so the standard seeds at a few delays alone make
+# exactly that many peaks. Each new seed table waits for the reports before it, because a complete
+# cell reads the seeds when its spectrum runs.
+COUNT_PATHS = [(1.0, 40.0), (0.8, 120.0), (0.6, 200.0)]
+
+
+def add_peak_counts(script, first):
+    samples = repetitions(64, 1, COUNT_PATHS, 7000, snr_db=30, seed=95)
+    truth = ", ".join(f"{d:g}" for _, d in COUNT_PATHS)
+
+    def check(count):
+        header = script.model.expected[-4][1]
+        if header >> 16 & 7 != count:
+            cell = header >> 56 & 0x3F
+            raise RuntimeError(f"peak count cell {cell}: the model counts {header >> 16 & 7} peaks, not {count}")
+
+    # counts 4, then 0 to 3
+    script.wait_out()
+    script.config(64, 1, window=0, iterations=2, comb=2)
+    script.seeds()
+    script.cell(first, samples)
+    check(4)
+    script.note("standard seeds: the first four of many peaks", "64 x 1, 2 it", truth, samples)
+    tables = [
+        ((), "seeds 0 at every delay, a flat spectrum: no peaks"),
+        ((40,), "standard seeds at delay 40 alone, 0 elsewhere: one peak"),
+        ((40, 120), "standard seeds at delays 40 and 120 alone: two peaks"),
+        ((40, 120, 200), "standard seeds at delays 40, 120 and 200 alone: three peaks"),
+    ]
+    for number, (delays, purpose) in enumerate(tables, 1):
+        script.wait_out()
+        script.seeds([SEEDS[m] if m in delays else (0, 0) for m in range(fpe.POSITIONS)])
+        script.cell(first + number, samples)
+        check(len(delays))
+        script.note(purpose, "64 x 1, 2 it", truth)
+
+    # cells without a spectrum after three peaks
+    two = repetitions(64, 2, COUNT_PATHS, 7000, snr_db=30, seed=96)
+    script.wait_out()
+    script.config(64, 2, window=0, iterations=2, comb=2)
+    script.repetition(first + 5, two[0], first=True)
+    script.repetition(first + 5, two[1], stop=3)
+    script.estimate(first + 5, 12, two[1], tlast=1)
+    check(0)
+    script.note("TLAST early in repetition 2, partial with 1 repetition", "64 x 2", "")
+    script.wait_out()
+    for index in range(16, 64, 4):
+        script.estimate(first + 5, index, two[1], tlast=int(index == 60))
+    script.seeds(stop=1)
+    script.cell(first + 6, two)
+    check(0)
+    script.note("seed packet started and not finished, no seeds", "64 x 2, 2 it", truth, two)
+
+
 GROUPS = [workload, multipath, corners, framing, reset, stall, handover, threshold]
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 4fb1408..c060791 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -249,16 +249,17 @@ class Stream:
         self.beat(fpe.KIND_CONFIG, tlast, data=fpe.encode_config(n, reps, **{"window": 0, "iterations": 1,
                                                                             **fields}))
 
-    def seeds(self):
+    def seeds(self, table=SEEDS):
         for b in range(64):
-            self.beat(fpe.KIND_SEED, int(b == 63), 4 * b, data=fpe.pack_lanes(SEEDS[4 * b:4 * b + 4]))
+            self.beat(fpe.KIND_SEED, int(b == 63), 4 * b, data=fpe.pack_lanes(table[4 * b:4 * b + 4]))
 
-    def repetition(self, cell, first=True, beats=8, stop=None, n=32):
+    def repetition(self, cell, first=True, beats=8, stop=None, n=32, samples=None):
         for b in range(n // 4):
             if stop is not None and b == stop:
                 return
+            values = samples[4 * b:4 * b + 4] if samples else [(100 * b + s, -50 * s) for s in range(4)]
             self.beat(fpe.KIND_ESTIMATE, int(b == n // 4 - 1), 4 * b, cell, int(first and b == 0),
-                      fpe.pack_lanes([(100 * b + s, -50 * s) for s in range(4)]))
+                      fpe.pack_lanes(values))
 
     def wait(self):
         self.model.event(fpe.EVENT_WAIT_OUT, value=len(self.model.expected))
@@ -379,6 +380,49 @@ def test_reset_without_wait_is_ambiguous():
         stream.model.event(fpe.EVENT_RESET, value=3)
 
 
+# PEAK COUNT
+
+def valid_peaks(beats):
+    return sum(field(word, bit, 1) for _, word in beats[2:4] for bit in (61, 30))
+
+
+# Seeds of 0 give every delay the same low energy, so the standard seeds at the path delays alone
+# leave one peak at each of them.
+@pytest.mark.parametrize("delays", [(), (40,), (40, 120), (40, 120, 200), None])
+def test_header_counts_the_reported_peaks(delays):
+    samples = path_cell(64, [(1.0, 40.0), (0.8, 120.0), (0.6, 200.0)], 5000)
+    count = 4 if delays is None else len(delays)
+    table = SEEDS if delays is None else [SEEDS[m] if m in delays else (0, 0) for m in range(256)]
+    stream = Stream()
+    stream.config(n=64, iterations=2)
+    stream.seeds(table)
+    stream.repetition(1, n=64, samples=samples)
+    header = stream.headers()[0]
+    assert field(header, 16, 3) == count
+    assert valid_peaks(stream.model.expected) == count
+    assert field(header, 19, 2) == 0
+    assert field(header, 54, 1) == int(count == 0)
+
+
+def test_cells_without_a_spectrum_count_no_peaks():
+    stream = Stream()
+    stream.config(reps=2)
+    stream.seeds()
+    stream.repetition(1)
+    stream.repetition(1, first=False)
+    stream.wait()
+    stream.repetition(2)
+    stream.beat(fpe.KIND_ESTIMATE, 1, 0, 2, 0)
+    stream.wait()
+    stream.beat(fpe.KIND_SEED, 0, 0, data=0)
+    stream.repetition(3)
+    stream.repetition(3, first=False)
+    headers = stream.headers()
+    assert [field(h, 52, 2) for h in headers] == [0, 1, 2]
+    assert [field(h, 16, 5) for h in headers] == [4, 0, 0]
+    assert valid_peaks(stream.model.expected[0:4]) == 4
+
+
 # CASE FILES
 
 @pytest.mark.parametrize("path", sorted(glob.glob(os.path.join(HERE, "cases", "*.in"))))
