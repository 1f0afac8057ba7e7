r038: release 1.8, four paths on a nearly singular start
========================================================

Release 1.7 (run r036) lost the earliest of four clean paths whose start
columns were singular or nearly so. The first product copies columns 0, 7,
16 and 25 of R16. For paths on one grid of 16 positions columns 0 and 16 are
proportional, and sets such as offsets 0, 57, 142 and 199 give a start whose
smallest singular value is below 10^-5 of its largest. Gram-Schmidt dropped
one column, the dropped column's product was zero in every later iteration,
and the subspace converged on the three stronger paths. With paths at 9, 41,
73 and 105, the earliest 6 dB weaker, release 1.7 reports first path 41.

Fix, in two RTL commits:

- ``f1d495c``: column c of product t is a copy of R16 column
  (j_c + t) mod 32 whenever the last Gram-Schmidt dropped it. A copy takes 4
  lane ops a pass instead of 128, so the workload drops from 16,166 to
  15,494 cycles a cell.
- ``01a8c19``: a copied column must keep 2^-16 of its energy, not 2^-22. The
  review of the first commit found that in a cell of one to three paths a
  copy holds only rounding residue and noise near the old limit, and a copy
  that passed it raised the energy above 32 or grew into a noise direction
  whose sidelobe became the first path (N = 36, one repetition, paths at
  90.26 and 121.56, 30 dB: first path 2 for 90). A throwaway model run of
  4,000 random cells of one to three paths (N 32 to 1,024, 1 to 8
  repetitions, 2 to 8 iterations, noiseless to 20 dB) compared the limits:
  at 2^-22 four cells reported another first path than the arithmetic
  without a copy, at 2^-16 none. On the three sets of the new case with the
  earliest path 6 to 30 dB below, the path enters through its copy up to
  21 dB at 2^-16 (up to 30 dB at 2^-22).

RTL freeze moved to ``01a8c19``. The tests that fail on release 1.7's RTL:

::

    FAIL case=four_paths,seed=13,bubble=20,bp=20       13691 cycles
         ERROR cycle 13691: report beat 1 (beat number 1): expected tdata 613001e800000000 tlast 0,
         got tdata 652ffcc200000000 tlast 0          (first path 9 expected, 41 reported)
    FAIL rank1 lanes 8 stall 0 (results)             (subspace unit bench, dropped columns copied)
      line 267: expected 'exponents 18 18 8 8 15 15 15 15', got 'exponents 18 18 8 8 0 0 0 0'

The case's two added cells of two paths fail on the mended RTL with the copy
limit put back to 2^-22 (first path 16 for 69)::

    FAIL case=four_paths,seed=13,bubble=20,bp=20       51608 cycles
         ERROR cycle 51608: report beat 13 (beat number 1): expected tdata 68afdfae00000000 tlast 0,
         got tdata 6206324200000000 tlast 0

``make test-start-sweep`` runs the model on the 528 delay sets whose start has
a smallest singular value below 10^-3 of its largest, with the earliest path
6 dB below three of amplitude 6,000 and noise of 20 in each of two
repetitions of N = 256, and on the case's three sets with the earliest path
12, 18 and 21 dB below. A cell fails when a path has E below 16 at its delay,
or when the paths are 5 or more positions apart and the first path is not the
earliest.

=====================  ==============================  =============================
Cells failing          release 1.7's model (LANES 8)   release 1.8's model
=====================  ==============================  =============================
2 iterations, 6 dB     195 of 528 (path lost)          0 of 528 at LANES 4, 6 and 8
8 iterations, 6 dB     193 of 528                      0 of 528 at LANES 4, 6 and 8
12, 18, 21 dB          30 of 30 each                   0 of 30 each
1 iteration, 6 dB      (not run)                       176 of 528 at 8 lanes, 179 at 4 and 6
=====================  ==============================  =============================

A cell of one iteration keeps its start, so it can still lose a path. The
review also found limits that hold without the copy as well: a path more than
about 20 dB below the others stays lost when the start leaves it out, N = 32
gives a covariance of rank two, and four paths 3 positions apart report the
second position. The interface states them.

The case generator no longer searches on an earlier start: the corners and
threshold cases' threshold rows and plateau channel were drawn again on the
model's start, and the generator checks that each row meets the energy it
names. Every expected beat was written again from the model; the locked
inputs are unchanged.

Run r038: the layouts of the work tree
--------------------------------------

The mended RTL of ``f1d495c`` through release 1.7's flow missed two of the
project's own targets:

- ``make check-floorplan``: lane 7's register centre stood 62.0 um from COV
  bank 7's pin edge, over the 62 um bound (61.9 um in release 1.7).
- ``make hold-buffers``: 1,506 hold buffers, 1,141 on SRAM inputs, against
  release 1.5's 1,281 and 797. The SUB pair took 386 of them. The nearest
  leaf's branch put their clock pins after their neighbours::

      cts: u_sub_ram_0.u_macro ... fed from clknet_leaf_21_core_clk by BUFx12f_ASAP7_75t_L
           at 279.7 ps (gate at 219.4 ps), its 211 neighbours' median 276.4 ps
      cts: u_sub_ram_1.u_macro ... at 286.5 ps (gate at 225.4 ps), its 211 neighbours' median 275.3 ps

Fixes: when the nearest leaf's branch gives an SRAM pin no lead, the clock
tree stage tries the branches of the next three leaves by distance
(``c0e7131``), and the spine gap of the lane slots grows from 6 to 8 um, which
moves every slot's spine edge 1 um towards its bank (``2c217ab``). On the
final RTL of ``01a8c19`` the layout meets both:

================================  ==================  ==================
Work tree layout                  f1d495c, 1.7 flow   01a8c19, new flow
================================  ==================  ==================
Setup, ECO stage (SS)             +16.33 ps           +18.55 ps
Hold, ECO stage (FF)              +4.85 ps            +4.84 ps
Hold buffers (on SRAM inputs)     1,506 (1,141)       965 (750)
Lane 7 from its bank              62.0 um (fail)      61.2 um
Skew at SS (own)                  43.1 ps             42.2 ps
SRAM pins' lead at the stage      SUB pair -3, -11    1.6 to 16.9 ps
================================  ==================  ==================

An intermediate layout of ``f1d495c`` with both flow fixes had 972 hold
buffers (534 on SRAM inputs) and 34.5 ps of skew at SS.

Run r039: the release build and sign-off
----------------------------------------

``make signoff`` in a clean checkout of commit ``2f16aa9`` with an empty
build folder at ``THREADS=8``: the flow to GDS, the views, the bumps,
equivalence, the route gate, the targets, the shift simulation, the
four-state simulation and the generator's cases, then ``signoff run
signoff/fpe.toml --record -j 2``. Its ``final.def`` is byte for byte that of
the work tree's build (MD5 ``077195230c658f89e09911af135b8b4a``). The record
run started about seven minutes after the checkout and took 2 h 34 min, with
CI and the project's reports on the work tree beside it::

    PASS  slack        36 of 36 items passed, 2156 s
    PASS  rtl          7 of 7 items passed, 2711 s
            note: not a full proof: 796 of 94337 compare points rest on 20000 random cycles
    PASS  bench        15 of 15 items passed, 3067 s
    PASS  power        3 of 3 items passed, 4758 s
    PASS  ir           2 of 2 items passed, 5390 s
    PASS  gatesim      24 of 24 items passed, 6935 s
    PASS  drc          3 of 3 items passed, 8729 s
    OPEN  mutants      1 of 2 items passed, 9215 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: nothing fails under the pending row fpe:mutants:run in signoff 1.6d:
                  remove the row if its fault is mended
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants

The six survivors are those of every run since r025; survivor 9 moved from
line 93 to line 95 of ``fpe_rsqrt.sv`` with the copied-column input. The
command's read of the RTL for the mutants removed 36 unused cells, as in its
good reads before, so the fault of run r036 did not recur (nor in run r037 or
in any CI run since) and its ``tool:`` row left signoff/pending. The record
run exits 0 on an open item, so ``make`` went on to the release step. That step
was stopped at once, and a release run started by hand on the same build in
a folder of its own 5 minutes before the record run ended was stopped after
10 minutes (lock, grid, LVS, crossings and equivalence had passed), because
it would have ended after the session that built the release. So the release
bars and the record check were not run for release 1.8.

==========================  =================  ==================
Sign-off figure             r036, release 1.7  r039, release 1.8
==========================  =================  ==================
Setup at SS (func)          +23.0 ps           +23.4 ps
Hold at FF                  +3.4 ps            +2.9 ps
Power at TT, workload       71.33 mW           68.41 mW
IR drop VDD / VSS           1.03% / 0.87%      1.10% / 1.27%
Clock skew (command)        48.7 ps            41.3 ps
Cycles a cell               16,166             15,494
Synthesized cells           141,596            141,388
Cell area                   25,087 um2         25,141 um2
Wire length                 943,939 um         936,980 um
Hold buffers (own)          1,028 (673 SRAM)   965 (750 SRAM)
Mutants                     error; 24 of 30    24 of 30
==========================  =================  ==================

The workload draws less because its cells copy dropped columns in 4 ops
instead of multiplying zero columns in 128, which shortens the cell and the
lanes' busy time.

Unchecked or weak:

- In the block's flat timing at FF the input stream keeps about 3.1 ps of
  hold and ``rst_n`` 3.3 ps, against 20.9 and 25.1 ps in release 1.7, which
  is below the 4 to 6 ps that the port margins allow for flat timing at the
  top. The SDCs' reference register for the port budgets arrives 23.2 ps
  earlier than release 1.7's at SS, which moves the input data as much
  earlier; that this is the whole cause was not confirmed.
- ``make power-breakdown`` was not run on this layout. ``make power-shift``
  on the work tree's build gives 39.9 mW in shift at 200 MHz (39.7 mW in
  release 1.7).
- The sign-off's mutant and gate checks run the twelve bench runs only, so
  they do not see the four-path case.
