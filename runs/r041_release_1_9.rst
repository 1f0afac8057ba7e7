r041: release 1.9, weak earliest paths on a singular start
==========================================================

Release 1.8 (runs r038 and r039) copied a dropped subspace column again in
the next product but held the copy to 2^-16 of its energy. A column of R16
holds each path with a weight of about its power, so after projection a path
P dB below the strongest keeps about 10^(-2P/10) of the copy's energy, and
the copy kept a path that the start had dropped only up to about 20 dB. With
the earliest path 25 dB below three paths of 6,000 at offsets 57, 142 and 199
the first path was d + 57, at 8, 24 and 32 it was d + 8, at 11, 42 and 62 it
was d + 11, and 22 dB below at two iterations d + 57 again. At N = 36 five
snapshots of four paths 8 to 32 positions apart leave the fourth eigenvalue
small enough that the start drops a column, and the copy missed the 2^-16
limit even at 6 dB (first path 74 for 76 in the case's draw; 9 of 50 draws
failed).

The 2^-16 limit had been chosen because in cells of one to three paths a copy
holds residue and noise just above 2^-22 (design review, row 35). A
throwaway model study (not committed) measured both sides at one product: in
the two residue cells of the four-path case the copies' residuals lay at
5.8e-8 to 2.5e-7 of their energy, and in the 50 draws of the N = 36 cell the
copies of the real path lay at 2.9e-7 to 1e-5, so no fixed limit on a copy
alone separates them. Their eigenvalues do: the noise eigenvalue of the
residue cells is 3.4e-4 and 2.2e-4 of the largest, the fourth eigenvalue of
the N = 36 draws 1.9e-3 to 8e-2.

Fix, in two RTL commits:

- ``eaec0bf``: a copy keeps the start's limit of 2^-22. A copy that
  Gram-Schmidt keeps is checked in the next product: there its residual
  energy is about the square of its eigenvalue, and the column is dropped
  when bitlen(n) + 2 ec + 22 is below the largest bitlen(E0) + 2 ek of the
  product. A copy kept in the last configured product, or kept in the one
  before it and kept again by the check, gets one more product, which copies
  nothing. The first form, one extra product only for a copy kept in the
  last product, lost a path at 25 dB and three iterations in 3 of 2,445
  cells (three draws of 815 sets), because a copy kept in product 1 had only
  product 2 to converge; with the second rule none did.
- ``1652d9a``: the check shares the one bit length of the energy sum and
  sends one flag to the reciprocal square root, and the accumulator takes
  the input exponent's bit length from magnitude bits 13 up (below).

Candidates the study compared on the same cells before this one: the copy at
2^-22 alone (the residue cells report 16 and 19 at eight iterations and 29
at three, energy up to 32.8); a second projection of every copy (energy
bounded, but the residue cells still report 16 and 19 at eight iterations);
the check and a second projection without the extra product (a residue copy
kept in the last product moved the first path in 2 of 3,000 random cells of
one to three paths, at N = 36 and two or three iterations); and, without the
extra product, a copy in the last product held to 2^-21 (2 of 50 N = 36
draws lost the path at two iterations).

RTL freeze moved to ``1652d9a``. The tests that fail on release 1.8's RTL or
model:

::

    FAIL case=four_paths,seed=13,bubble=20,bp=20       75732 cycles
         ERROR cycle 75732: report beat 21 (beat number 1): expected tdata 628ffcaa00000000 tlast 0,
         got tdata 69affe9c00000000 tlast 0      (cell 5, 25 dB: first path 20 expected, 77 reported)
    FAIL residue lanes 8 stall 0 (results)       (subspace unit bench; likewise copy and held,
      line 436: expected '03c6f731f731f731', got '0000000000000000'    at lanes 8 and 4)
    FAIL tests/test_model.py::test_weak_earliest_path_returns_through_its_copy[20-offsets0-25-3-8]
         (and the eight other 25 dB cases, the extra-product and check tests)

``make test-start-sweep`` gained rows at 22 and 25 dB below, at 3 and 8
iterations, on the 415 nearly singular sets whose paths are 5 or more
positions apart and on 400 random sets with paths 8 or more apart:

===========================  ======================  ===================
Cells failing                release 1.8's model     release 1.9's model
===========================  ======================  ===================
singular, 3 it, 22 / 25 dB   161 / 263 of 415        0 / 0
singular, 8 it, 22 / 25 dB   134 / 244 of 415        0 / 0
random, 3 it, 22 / 25 dB     7 / 20 of 400           0 / 0
random, 8 it, 22 / 25 dB     6 / 20 of 400           0 / 0
case's sets, 22 / 25 dB      10 / 10 of 30 each      0 / 0
singular, 6 dB, 2 and 8 it   0 of 528                0 of 528
===========================  ======================  ===================

Only the four-path case's expected beats changed: no other bench cell keeps
a copy, and the workload still takes 15,494 cycles a cell.

Run r041: the layouts
---------------------

The mended RTL of ``eaec0bf`` through release 1.8's flow, in a clean
checkout at ``THREADS=8``, stopped at the spare stage::

    spares: 31146 registers in 14 units
    spares: 244 sets (206 on the lattice, 38 for coverage), 2440 cells, 241.9 um2, ...
    Error: spares.tcl, 290 spares: 241.9 um2 over the budget of 236.0 um2

Synthesis gave 142,020 cells and 31,146 registers, 174 registers more than
release 1.8 for a change that adds about 30. Of them, 117 were low bits of
the accumulator's magnitude parts that release 1.8's synthesis had dropped:
no bit below 13 can change the input exponent, but synthesis found that only
in some runs, and the check's logic tipped it. The check itself had two
37-bit bit lengths, four level registers and, in a second form, a floor
register in the reciprocal square root. Fixes:

- The spare stage lets strays share a coverage set (``bad409c``): 242 sets on
  the same placement, still over the budget, so the sets alone were not the
  cause.
- The check shares the one bit length of the energy sum and keeps a running
  largest level, and the accumulator takes the exponent's bit length from
  bits 13 up, so synthesis drops the low bits whatever else it does
  (``1652d9a``). With the floor register still in, the placed netlist took
  62.51% of the die (bound 62.5%); without it 62.47%.

==============================  ================  ================  ================
Build                           eaec0bf           floor register    1652d9a, bad409c
==============================  ================  ================  ================
Synthesized cells, registers    142,020; 31,146   142,118; 31,021   141,724; 31,005
Spare sets                      244 (fail)        225               232
Netlist utilization             not reached       62.51% (fail)     62.47%
==============================  ================  ================  ================

The final layout (the build of ``bad409c``) closes every stage and the
project's targets:

::

    func setup ss: worst slack 5.93 ps     func hold ff: worst slack 4.99 ps
    shift setup ss: worst slack 2130.30 ps
    die_utilization 0.6247 <=0.625 PASS    lanes 60.8um 62.0um_from_COV_pins PASS
    spares 232_sets_230.0um2 PASS          spare_distance 13.77um <=14.0um PASS
    clock_skew_ss 29.9ps 60ps PASS         slvt_share 11.41% 28% PASS
    hold buffers 926: placed 2, cts 11, grt 414, eco 499    (489 on SRAM inputs)

Setup closes with less margin than release 1.8's +18.55 ps at the ECO stage.
The worst paths lie in lane 1's rotator (``stage1_factor`` to ``stage2_sum``,
+5.98 ps) and in the covariance builder's ACC read address (+7.35 ps), not in
the changed logic, so the placement's variation is the likely cause; it was
not looked into further because every path meets 678 ps. The input ports
took 367 hold buffers (181 in release 1.8), 245 of them from the global route
stage's repair, and their flat hold at FF is now 20.6 ps (3.1 ps in release
1.8).

Review of the mend
------------------

The mend was reviewed once from the interface and the model by a reviewer
who had no part in it (design review, rows 38 to 43). About 35,000 model
cells, no RTL simulation. It found no failure of four paths at N of 48 or
more within the ranges but for paths exactly 5 apart, whose first path can
come one position late (as in release 1.8). It did find that the first table
of ranges promised 15 dB at N = 36, where tight clusters failed; that a noise
copy is checked only once and can pass at 21 or 22 bits below the largest
level (3 first paths made wrong and 4 made right in 21,870 cells of one to
three paths); that the extra product acts as one more iteration on start
columns holding noise; that the energy passes 32 + 512 LSB after more than
one iteration in 587 of those cells, 574 of them without copies too; and that
the interface's words on the extra product differed from the model in two
places. The interface was corrected and states the counts; the table now
starts at N = 48, and two further draws of every set confirmed its rows
(a path collapsing in the last product at two iterations, 1 of 2,445 cells
at 18 dB and N = 64, is why two iterations have no row). No RTL change
followed the review, so the function stays as laid out; a check in every
product, with the limit at 22 or 23 bits, was tried on the reviewer's cells
in the model: it mends the first cell of row 38 (first path 164 again) but
neither the two cells at a threshold of 16.0 nor the extra product's effect,
so it was not taken.

Run r042: the first sign-off
----------------------------

``make signoff`` in a clean checkout of commit ``bad409c`` at ``THREADS=8``.
Its ``final.def`` was byte for byte that of run r041's build (MD5
``5d1e2b55c81437322062c48a93cc12a2``). The record run at two jobs failed the
slack check on one endpoint::

    FAIL  slack        34 of 36 items passed, 2850 s
            fail hold/func/FF: -0.000154 ns (at least 0), u_covariance.lag_q[4][70]$_DFF_P_/QN
                 to u_covariance.lag_q[24][24]$_DFF_P_/SI; 1 of 63160 endpoints miss, by 0.000154 ns in all
            fail hold/shift/FF: -0.000154 ns (at least 0), the same path

The flow's extraction read +6.64 ps on that scan SI pin, so sign-off's
parasitics read it 6.8 ps worse, against the ECO's margin of 3 ps for
register pins, which run r023 had set from a 2.9 ps tail (5.5 ps at most on
SI pins). The run was stopped after 67 minutes, once the fix below was in its
own run: 22 checks had passed (lock, size, structure, design, placement,
crossings, equivalence, LVS, grid, rtl, bench, coverage, electrical,
parasitics, corners, power, macros, routing, IR and others), and mutants,
gate simulation and DRC had not finished.

Fix (``cf6e228``): the ECO's hold margin for register D and SI pins is 8 ps.
It puts in 1,105 hold buffers (926 at 3 ps, 1,060 at 7 ps), 489 of them on
SRAM inputs, within release 1.5's 1,281 and 797. The flow reads +8.25 ps of
hold at FF and +5.93 ps of setup at SS, and every project target still
passes.

Runs r043 and r044: the release build and sign-off
--------------------------------------------------

``make signoff`` in a clean checkout of commit ``cf6e228`` with an empty build
folder at ``THREADS=8``: the flow to GDS, the views, the bumps, equivalence,
the route gate, the targets, the shift simulation, the four-state simulation
and the generator's cases, then ``signoff run signoff/fpe.toml --record -j 2``
(run r043). Its ``final.def`` is byte for byte that of run r041's final build
(MD5 ``80fdea65fb8cdeea21c355755aefe3da``). The record run started about
seven minutes after the checkout and took 2 h 6 min, with CI and run r044
beside it::

    PASS  slack        36 of 36 items passed, 2082 s
    PASS  bench        15 of 15 items passed, 2294 s
    PASS  rtl          7 of 7 items passed, 3270 s
            note: not a full proof: 794 of 94436 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 6000 s
    PASS  drc          3 of 3 items passed, 7122 s
    OPEN  mutants      1 of 2 items passed, 7576 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants

The accumulator's survivor of every run since r025 (bit 7 of a magnitude
part inverted) is now proved equivalent, because the exponent's bit length
no longer reads the low bits; the other five survivors are the same.

Run r044 is the release step: ``signoff run signoff/fpe.toml --release -j 2``
on the same build, started by hand in a folder of its own five minutes after
the record run, because after it, as ``make signoff`` runs it, the two take
over four hours. ``make signoff``'s own
release step was stopped as it began. A watchdog would have stopped run r044
had the machine's free memory fallen below 5 GB; it did not act. Run r044
took 2 h 7 min::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants

==========================  =================  ==================
Sign-off figure             r039, release 1.8  r043, release 1.9
==========================  =================  ==================
Setup at SS (func)          +23.4 ps           +14.6 ps
Hold at FF                  +2.9 ps            +7.3 ps
Power at TT, workload       68.41 mW           69.09 mW
IR drop VDD / VSS           1.10% / 1.27%      0.96% / 1.00%
Clock skew (command)        41.3 ps            28.9 ps
Cycles a cell               15,494             15,494
Synthesized cells           141,388            141,709
Cell area                   25,141 um2         25,085 um2
Wire length                 936,980 um         951,571 um
Hold buffers (own)          965 (750 SRAM)     1,105 (489 SRAM)
Mutants                     24 of 30           25 of 30, 1 equivalent
==========================  =================  ==================

Unchecked or weak:

- The review's findings (design review, rows 38 to 43) stay open: no range
  is promised below N = 48 or at two iterations, a noise copy can pass its
  one check, and the extra product acts as one more iteration.
- ``make power-breakdown`` was not run. ``make power-shift`` on run r041's
  final build gives 40.0 mW in shift at 200 MHz.
- The sign-off's mutant and gate checks run the twelve bench runs only, so
  they do not see the four-path case.
- The routed leads of the SRAM clock pins were not computed.
