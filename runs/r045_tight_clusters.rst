r045: release 1.10, tight clusters at N = 36
============================================

Release 1.9 lost one path of four clean paths 5 to 8 positions apart at
N = 36 and reported another first path. This record holds the cause, the
model study that chose the mend, the mend, the review of it and the fixes
that followed. The layout and sign-off of the mend are runs r046 and r047.

Cause
-----

At N = 36 the covariance has five forward and five backward snapshots, and
the four paths of a tight cluster are nearly coherent over them. The fourth
eigenvalue lies 37 to 43 dB below the largest at 0 and 6 dB, and down to
51 dB at 15 dB (60 draws a row, float eigenvalues of the same sums). A start
column or copy of R16 holds each eigenvector with a weight of its eigenvalue,
so once the three strong columns are projected out the fourth path keeps
2^-24.6 to 2^-28.8 of the column's energy, below the 2^-22 drop limit and at
the 2^-25.4 floor of the 16-bit Gram-Schmidt. In the clean cell (paths at 66,
73, 78 and 83) the float eigenvalues are 0, -0.7, -21.4, -37.0 and -93.9 dB;
column 3 was dropped in all eight products and the first path was 69.

Two further limits showed up while measuring mends:

- R16 quantization. In a cluster cell whose R16 diagonal peaks at 11,215
  (2^13.5), the eigenvalues of R16 below the fourth lie at -46.3 dB, against
  -63.6 dB for the 24-bit averaged matrix. A fourth path at -47.4 dB (delays
  22, 29, 34 and 41, 6 dB) stands 2.1 dB above R16's fifth eigenvalue.
- Low-rank noise. With ten snapshots the noise of a cell at N = 36 spans only
  six to eight of the 28 dimensions outside the paths, so a noise level
  measured along one direction of the complement lies 3 to 8 bits below the
  largest noise eigenvalue.

Model study
-----------

The study ran on copies of the model outside the repository (its scripts are
not committed). Two sweeps judged each variant: 1,000 cells of one to three
paths (the rows of ``make test-start-sweep``), counting wrong first paths
where the float reference is right, and clusters at N = 36 (120 cells a row
at 0, 6, 10 and 15 dB, 3 and 8 iterations), counting clear misses.

============================================  ================  =========================
Variant                                       1 to 3 paths:     N = 36 clear misses,
                                              wrong where the   8 it at 0/6/10/15 dB;
                                              float is right    3 it
============================================  ================  =========================
release 1.9                                   21 (89 wrong)     1/1/0/9; 2/1/1/6
copies R16 u, u orthogonal to kept, check 22  21 (90)           as release 1.9
copies R16 u, check 30                        35 (168)          0/0/0/3; 0/0/0/2
copies R16 u, trace of the complement         25 (107)          0/0/0/4; 0/1/1/4
unit copies, probe of one product, K 6        0 (7)             0/0/0/6; 0/0/0/3
unit copies, probe of two products (chosen)   8 (43)            0/0/0/3; 0/0/0/3
============================================  ================  =========================

A limit against the largest column cannot tell the fourth path from noise:
at 22 bits it drops the path, at 30 bits it keeps noise. The trace of R16
less the four Rayleigh quotients came out negative (-11 and -5 in R16 units)
in cells where it should hold the noise, so 16-bit columns are too coarse for
it. A probe, R16 times a unit vector orthogonal to the subspace, projected
again, measures what the subspace leaves out. With one product it reads an
average of the complement, which at N = 36 lies up to 8 bits below the
largest noise eigenvalue (the residue cell of design review row 35 kept a
noise column and reported 16 for 69); a second product moves it towards the
largest. A unit vector as the copy gives the product after it a vector
accurately orthogonal to the kept columns at no cost in the lanes.

Mend
----

Commits ``a7e5017``, ``f6e8e53`` and ``3f56ab7`` (RTL freeze ``3f56ab7``):

- A dropped column is replaced in the next product by the unit vector e_j;
  the drain writes it in place of what the lanes loaded. The held-copy check
  is gone.
- After the last product the probe runs two one-column products and three
  Gram-Schmidt passes (steps 17 to 32 of the program). Columns 1 to 3 less
  than 6 bits above its reference (2 bits at R16's rounding floor with at
  most one column near) and more than 22 bits below the largest E0 are
  written to zero.
- From eight iterations on no copy is made in the last two products; below
  eight a copy kept in one of the last three products gets the extra product
  (``f6e8e53``: with two products, 2 of 7,335 cells at 28 dB and four
  iterations came out one position late).

The first synthesis of the mend missed the clock by 335 ps in synthesis's
estimate: the final decision ran from the bit length of the energy sum
through the reference, the count of near columns, the margin and the compare
in one cycle, and synthesis relaxed the whole clock. It now takes three
registered steps (estimate 49 to 58 ps short, release 1.9 50 ps).

Review
------

An independent review of ``f6e8e53`` found four faults (design review rows
44 to 47). Two were serious and were mended in ``3f56ab7``:

================================================  ===========  ============  ==================
Cells                                             release 1.9  ``f6e8e53``   ``3f56ab7``
================================================  ===========  ============  ==================
noiseless, one or two paths, right before, wrong  0 of 1,740   54            0 of 600
weak earliest path 24 to 28 dB, clear, wrong      1 of 400     21            1
one to three paths, wrong where float is right    21 of 1,000  0             8
================================================  ===========  ============  ==================

In the noiseless cells the rest of the probe's first product was dropped by
the 2^-22 test, the reference fell to 0 and no column was dropped; the rest
is now normalized unless it is zero. The weak paths stood 19 to 21 bits
below the largest E0, 4 to 5 bits above the reference, and the 6-bit margin
dropped them; a column within 22 bits of the largest E0 is now kept, release
1.9's limit for a held copy. The two lesser faults stand: a noise column can
be taken for the rounding floor (3 of 600 cells of one to three paths wrong
where release 1.9 was right, 26 right where it was wrong, in each of the 3
the float reference is wrong too), and the cycle budget's text (below).

Tests
-----

All fail on release 1.9's RTL or model and pass now:

::

    FAIL case=tight0,seed=13,bubble=20,bp=20  (each cell alone, release 1.9's RTL)
      cell 0: expected first path 66 got 69     cell 3: expected first path 28 got 32
      cell 1: expected first path 148 got 147   cell 4: expected first path 142 got 140
      cell 2: expected first path 196 got 197   cell 5: expected first path 189 got 188
    PASS case=four_paths,seed=13,bubble=20,bp=20    230558 cycles  (release 1.10's RTL)

The six cells are cells 14 to 19 of the bench case ``four_paths`` and model
tests. ``make test-start-sweep`` runs 200 clusters a row at N = 36, 40 and
44, 0 and 6 dB (release 1.9: 1, 4, 0, 1, 0 and 0 clear misses; now none) and
1,000 cells of one to three paths (bound 21; now 8). Model tests cover the
unit copy, the extra product at 2, 3 and 4 iterations, no copy in the last two
products at 8 and 12, and the probe's two margins and the 22-bit bound on the
cells above. The subspace unit bench checks the final subspace after the
probe, bit-exact at LANES = 8 and 4 with stalls. The seed race bench now
sweeps 2,745 to 2,805 cycles, where the raced cell's subspace ends with its
probe. Every case's expected beats were written again from the model.

Cycles and size
---------------

=====================================  ============  ================================
                                       release 1.9   release 1.10
=====================================  ============  ================================
workload, cycles a cell                15,494        17,460
longest cell of 8 iterations           about 16,980  17,518
subspace unit bench, 8 iterations      7,197         8,549
synthesized cells, registers           141,724;      run r046
                                       31,005
netlist utilization with spares        62.47%        run r046 (bound now 62.8%)
=====================================  ============  ================================

A unit copy is 4 ops in its own product, like the copy before it, so a cell
of eight iterations with no dropped column is the longest: two cells of
N = 1,024 and eight iterations in which no column drops (the workload's
paths with noise at 0 dB SNR, a case written for the review and not
committed) took 17,518 cycles a cell on the bench (``FIGURE cycles_per_cell
17518``).
