r045: tight clusters at N = 36, a model study of the mend
=========================================================

Release 1.9 loses one path of four clean paths 5 to 8 positions apart at
N = 36 and reports another first path. This record holds the tests that now
show it, the measurements that locate the cause, and a study of mends on the
model. No RTL, layout or sign-off run was made: the last finished layout is
still release 1.9's (run r043, commit ``cf6e228``, RTL freeze ``1652d9a``).

Cause
-----

At N = 36 the covariance has five forward and five backward snapshots, and
the four paths of a tight cluster are nearly coherent over them. The fourth
eigenvalue then lies 37 to 43 dB below the largest at 0 and 6 dB, and down
to 51 dB at 15 dB (60 draws a row, float eigenvalues of the same sums). A
start column or copy of R16 holds each eigenvector with a weight of its
eigenvalue, so once the three strong columns are projected out the fourth
path keeps 2^-24.6 to 2^-28.8 of the column's energy. That is below the
2^-22 drop limit and at the 2^-25.4 floor of the 16-bit Gram-Schmidt, so the
start and every copy drop it. In the clean cell of the new tests (paths at
66, 73, 78 and 83) the float eigenvalues are 0, -0.7, -21.4, -37.0 and
-93.9 dB; column 3 is dropped in all eight products and the first path is 69.

Two further limits showed up while measuring mends:

- R16 quantization. In a cluster cell whose R16 diagonal peaks at 11,215
  (2^13.5), the eigenvalues of R16 below the fourth lie at -46.3 dB, against
  -63.6 dB for the 24-bit averaged matrix. A fourth path at -39.7 dB stands
  only 6.6 dB above the arithmetic's own floor, so no rule can ask much
  margin of it.
- Low-rank noise. With ten snapshots the noise of a cell at N = 36 spans only
  about six to eight dimensions of the 28 outside the paths. A noise level
  measured along one direction of the complement averages over the empty
  ones and lies 3 to 7 bits below the largest noise eigenvalue.

Tests
-----

Commit ``1209068``:

- ``tests/test_model.py``: the six cells (the clean cell at LANES = 8, 6 and
  4, and five cells with noise 20 and two repetitions at 148, 196, 28, 142
  and 189). A test checks that the float reference stands 0.5 to 1.2 clear
  at the earliest path in each, and passes. The model's first path is a
  strict expected failure on release 1.9 (8 listed misses), so the mend must
  remove the marks.
- ``make test-start-sweep`` (``tests/start/sweep.py``): 200 clusters a row,
  gaps 5 to 8, at N = 36, 40 and 44, 0 and 6 dB, 8 iterations; a miss is a
  cell whose float reference stands 0.4 or more clear at the earliest path
  while the model reports another first path. Release 1.9's misses are
  listed and a count above the list fails. It also runs 1,000 cells of one
  to three paths (N = 36 to 64, one or two repetitions, SNR 20 to 40 dB of
  the strongest path, the others 0 to 20 dB below, 2, 3 or 8 iterations,
  threshold 8.0), whose count of wrong first paths where the float reference
  is right may not rise above release 1.9's.

::

    four paths 5 to 8 apart, N 36, iterations 8, earliest 0 dB below: 200 cells, 1 with the float
      reference clear at the earliest path and another first path (listed misses 1)
    four paths 5 to 8 apart, N 36, iterations 8, earliest 6 dB below: 200 cells, 4 ... (listed misses 4)
    four paths 5 to 8 apart, N 40, iterations 8, earliest 6 dB below: 200 cells, 1 ... (listed misses 1)
    one to three paths: 1000 cells, float reference right in 774, model right in 911,
      21 wrong where the float reference is right (bound 21)

Both checks were seen to fail: with a listed count of 0 for N = 40 at 6 dB
the sweep printed FAIL, and with the model's copies formed as R16 times a
vector orthogonal to the kept columns and the held-copy check at 30 bits the
bound failed (35 of 1,000).

Model study
-----------

The study ran outside the repository on copies of the model; its scripts are
not committed. Two sweeps judged each variant: the 1,000 cells of one to
three paths above, and clusters at N = 36 (120 cells a row at 0, 6, 10 and
15 dB, 3 and 8 iterations; clear misses as above).

=============================================  ================  =========================
Variant                                        1 to 3 paths:     N = 36 clear misses,
                                               wrong where the   8 it at 0/6/10/15 dB;
                                               float is right    3 it
=============================================  ================  =========================
release 1.9                                    21 (89 wrong)     1/1/0/9; 2/1/1/6
copies R16 u, u orthogonal to kept, check 22   21 (90)           as release 1.9
copies R16 u, check 30                         35 (168)          0/0/0/3; 0/0/0/2
copies R16 u, trace of the complement          25 (107)          0/0/0/4; 0/1/1/4
copies R16 u, probe (load), copies only, K 6   22 (89)           0/1/0/9; 1/1/1/6
copies R16 u, probe R16 u5, every column, K 6  1 (9)             0/0/0/6; 0/1/0/3
unit copies, probe (load), every column, K 6   0 (5)             0/2/1/12; 1/1/2/9
unit copies, probe R16 u5, every column, K 6   0 (7)             0/0/0/6; 0/0/0/3
same with K 8                                  0 (2)             1/2/2/11; 1/1/2/7
same with K 6 and a floor at G - 30            0 (7)             0/0/0/6; 0/0/0/3
=============================================  ================  =========================

The rows mean:

- "copies R16 u": a dropped column is replaced by u, a unit vector e_j
  orthogonalized against the kept columns, and the next product multiplies
  it by R16 on the 40-bit accumulators. The fourth path then holds most of
  the copy's energy, which a copy of an R16 column cannot give. A check
  against the largest level alone cannot tell it from noise: at 22 bits it
  drops the path, at 30 bits it keeps noise.
- "trace of the complement": trace(R16) minus the Rayleigh quotients of the
  four columns. With 16-bit columns the difference came out negative (-11 and
  -5 in R16 units) in cells where it should hold the noise, so it is too
  coarse.
- "probe": after the last product, R16 times a unit vector orthogonal to all
  four columns (or, for "load", an R16 column) is projected against the four
  columns; its residual level is the noise level, and a column c >= 1 below
  it plus K is dropped from the final subspace. Applied to every column, not
  only to copies, it keeps noise columns of the start out too, which is why
  the count of wrong first paths falls from 89 to 9 or less. The load form
  reads its own rounding floor (about G - 30) before the noise.
- "unit copies": the copy is the unit vector e_j itself, which Gram-Schmidt
  orthogonalizes in column order with no change to the product; the product
  after it multiplies by R16. This keeps the span of the kept columns and
  costs no cycles.

The last row's prototype passes the existing sweep (all 6,728 cells), and in
the repository's sweep it misses 1 and 1 cluster at N = 36 (0 and 6 dB;
delays 207, 214, 220, 225 and 22, 29, 34, 41) and none at N = 40 and 44,
with 0 of 1,000 wrong where the float reference is right. It is not a mend
yet:

- It fails two of the model's existing tests: the residue cell of design
  review row 35 at N = 36 (first path 16 for 69 at 8 iterations, a noise
  column 7 bits above the probe, the low-rank noise above), and, without
  the floor at G - 30, a noiseless pair 128 apart at N = 256 (quantization
  residue 6 bits above the probe).
- One of the six new cells' draws at 142 (seed 14 of the study) still
  fails at K = 6: the fourth path's level is 38 against a probe of 33,
  5 bits, near the R16 quantization floor.

The noise reference must follow the largest eigenvalue of the complement,
not an average over it, before K can be set; a fifth column iterated with the
others for the last products is the candidate.

Cost in the design
------------------

Unit copies change only what the drain writes for a copied column. The probe
needs a fifth column: its unit vector orthogonalized against four columns in
the Gram-Schmidt of the product before the last (about eight more steps), a
fifth product column in the last product (128 MAC cycles and its drain),
its projection against the four columns (about eight steps) and a compare
per column, about 500 cycles a cell in all. The workload (15,494 cycles) and
the longest cell of eight iterations (about 16,980 with the extra product)
stay below 17,850 by that estimate. SUB bank 0 holds the four q columns in
words 0 to 63, so the fifth must be read for the broadcast from bank 1, and
the Gram-Schmidt program needs a fifth target. The netlist takes 62.47% of
the frozen die against the bound of 62.5% (run r041), about 16 um2 of room,
so the change must be synthesized against the die before it is laid out.

Not run: RTL, the bench cases, layout and sign-off of a mend.
