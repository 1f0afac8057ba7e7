r027: ECO 1, the first path at or above the threshold
=====================================================

The measurement DSP programs the threshold as the least energy that counts as a
path, so the first path must be the earliest peak whose energy is greater than
or equal to the threshold. Release 1.2 took only a peak strictly greater than
it. We made the change as a functional ECO on the routed database of release
1.2, the way a change to a taped-out block is made, and left the release's
RTL, bench, cases and scripts as they are.

The run: a clean checkout of commit ``2329365`` with an empty build folder,
``make gds eco`` at ``THREADS=8`` (3 min 29 s), then
``signoff run signoff/fpe_eco1.toml --record -j 2`` and, beside it,
``make`` of the release's views and own checks and of the ECO's at
``THREADS=4`` (the targets of ``make signoff``, 6 min 20 s). The release run
of the ECO (run r028) started 16 minutes after this one, in the same checkout
and on the same build. An earlier build of commit ``2c8361f``, lost with its
machine before its sign-off run ended, gave the same ECO figures in the checks
that it reached.

The verdict
-----------

::

    PASS  frozen       7 of 7 items passed, 377 s
    PASS  equiv        6 of 6 items passed, 553 s
    PASS  slack        36 of 36 items passed, 2210 s
    PASS  rtl          7 of 7 items passed, 2899 s
    PASS  ir           2 of 2 items passed, 2990 s
    PASS  bench        15 of 15 items passed, 3204 s
    PASS  gatesim      24 of 24 items passed, 6022 s
    PASS  drc          3 of 3 items passed, 7222 s
    OPEN  mutants      1 of 2 items passed, 7755 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fpe_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record

The other checks (lock, size, structure, placement, design, crossings, grid,
lvs, electrical, parasitics, corners, power, macros, exceptions, constrained,
clocks, sdc, routing, coverage) passed. The mutant score is release 1.2's: the
same six survivors, in units the ECO does not touch, and 18 of 20 control
mutants caught. It is open under the ECO's own pending row. The run took
2 h 10 min (7,775 s). With the own checks and then run r028 beside it, the
machine's used memory peaked at 42.5 GB, 20 minutes in; the largest process
held 21.2 GB.

The change
----------

``eco/eco1/`` holds three patches, which ``make eco-source`` applies to a copy
of ``rtl/``, ``model/`` and ``tests/`` under ``build/eco1/src``:

- RTL: ``candidate_above`` in the peak unit takes ``energy >= threshold`` in
  place of ``energy > threshold``. Status bit [54] follows, because it is set
  when no first path was found.
- Model: the same comparison in ``select_paths``.
- Tests: a new top-level case ``threshold``, the regenerated README of the
  cases, the one locked expected output that changes (``corners.exp``), the
  model test that encoded the old rule, and the spectrum unit test with its
  regenerated data.

The new case has five cells of N = 64, one repetition and one iteration. The
thresholds of the first three are read from the model's own energies, so they
are exact, and the generator stops if a row does not split the two rules as
intended.

===  ===============================================  =========  ==========================  ==========================
Row  Purpose                                          Threshold  Release 1.3                 Release 1.2
===  ===============================================  =========  ==========================  ==========================
0    a peak exactly at the threshold before a         524,681    first path 30               first path 52
     higher one
1    the only peak at or above the threshold is at    517,662    first path 51, bit 54 clear no first path, bit 54 set
     it
2    a peak one LSB below the threshold               524,682    first path 52               first path 52
3    threshold 0                                      0          first path 9                first path 9
4    the largest threshold                            0xFFFFF    none, bit 54 set            none, bit 54 set
===  ===============================================  =========  ==========================  ==========================

Every locked case was run through the patched model. Only ``corners.exp``
changes, in one beat (cell 5, beat 1): that row sets the threshold equal to the
energy of its peak at delay 14 (E 18.674), so the first path moves from 40 to
14. Every ``.in`` file and every other ``.exp`` file is byte for byte the
same. ``make eco-model`` (commit ``e5cedc1``, after this run's build) does
this again from the patches: it runs the patched model's 32 tests, writes
every top-level case again with the patched generator and compares the result
with the patched copy (the same), runs the peak unit's bench on the patched
RTL, whose data it also writes again (pass, 29 s), and lists what differs from
the locked set:

::

    Files tests/cases/README.rst and build/eco1/src/tests/cases/README.rst differ
    Files tests/cases/corners.exp and build/eco1/src/tests/cases/corners.exp differ
    Files tests/cases/spectrum/peaks_config.hex and ... differ
    Files tests/cases/spectrum/peaks_names.txt and ... differ
    Files tests/cases/spectrum/spectrum_config.hex and ... differ
    Only in build/eco1/src/tests/cases: threshold.exp
    Only in build/eco1/src/tests/cases: threshold.in

The three spectrum files are the peak unit's bench data: its test 5, an energy
equal to the threshold, now expects a first path where it expected none. Once,
with the model patch taken back out of the checked copy, the generator stopped
on the new case (``threshold row 0: the model reports another first path``)
and the comparison found ``corners.exp`` changed, so both checks fail on the
old rule.

The patched bench gets the new run, ``+case=threshold +seed=11 +bubble=30
+bp=30``, as its twelfth, and every run takes the patched cases by
``+case_dir``. On the patched RTL the twelve runs passed in 18.4 s together,
and in this run they passed the bench check (15 of 15 items) and the gate
simulation of the synthesized and the final netlist (24 of 24).
On release 1.2's RTL the new run fails at its first report:

::

    FAIL case=threshold,seed=11,bubble=30,bp=30,case_dir=...   6113 cycles   0.26 s
         ERROR cycle 6113: report beat 1 (beat number 1): expected tdata 63d0031200000000 tlast 0,
         got tdata 6690051200000000 tlast 0
         BENCH FAIL

The start database
------------------

``make`` in the clean checkout rebuilt release 1.2 from its committed files.
Its final DEF and routed netlist are byte for byte those of run r025
(sha256 ``1849fd8e...`` and ``d55488f4...``). The GDS of an earlier rebuild
of the same commit differed from run r025's only in the date stamps of the
library and cell records (307 records); this run's GDS was not compared, as
run r025's build is gone.

The ECO stage
-------------

``flow/eco_function.tcl`` runs on ``build/fpe/6_final.odb`` as one scripted
stage, after synthesis of the patched RTL with the release's own script.

1. The cone. ``flow/eco_cone.py`` simulates the routed netlist and the new
   synthesized netlist on the same 2,048 random values at the registers, the
   macro outputs and the input ports. A quarter of the values give bit i of
   every bus the same value, and another quarter do so with the lowest bit drawn
   apart, because a change from > to >= only shows where two buses are equal.
   Exactly one endpoint changed, ``u_spectrum.u_peaks.candidate_above``'s D
   pin. Its new cone is taken back to nets whose function the routed design
   already has, and of those the net that passes nearest the register is used.
   A first try used the register outputs themselves, and setup after the
   edit was -276 ps, because the threshold registers sit in the sequencer and
   reach the peak unit through buffers. The cone is 21 cells (nine AO32x1, six
   OA222x2, two OA332x1, OA331x1, OA22x2, AO332x1 and INVx1), reading 43 nets
   of the start.
2. The edit. The script makes the cells and nets, moves the D pin to the new
   cone, and removes what then drives nothing: the old comparator, 21 cells and
   the NOR2 that joined it to the register (22 cells).
3. Placement. Each new cell starts at the centre of the start cells it
   connects to. The fill within 4 um and two rows of that spot is taken out,
   every start cell is locked, and the legalizer places the new cells. Six
   moved over 12 rows, the farthest 9.5 um, into the sites that the old
   comparator left.
4. Routing, incremental from the routed design: 28 violations in the first
   pass, none after the third.
5. Repair. Setup after the edit was -121.6 ps. With the start cells
   dont_touch, the repair sized the new cells (16 resized, 13 of them to
   another Vt), which left one endpoint short. A second pass may change start
   cells only to a cell of the same footprint, up to the start's own worst
   slack, and swapped one buffer on a threshold bit (``rebuffer16395``,
   BUFx2 from LVT to SLVT). Hold repair found nothing. A second incremental
   route followed.
6. The release's own finish stage then refills the gaps, checks the wiring and
   writes the database, DEF and netlist, and its GDS rule writes the GDS.

::

    start setup 16.30 ps hold 4.85 ps
    after edit setup -121.55 ps hold 4.85 ps
    after repair setup 16.30 ps hold 4.85 ps

These are the flow's own extraction, with the SDC as written.

Frozen check and ECO targets
----------------------------

``signoff/fpe_eco1.toml`` includes the locked limits and the bump model, points
its design at the patched copy (``eco/eco1/design.json``), takes the ECO's
synthesized netlist as ``files.synth``, and has a ``[frozen]`` table: the start
is release 1.2's routed DEF, and ports, pins, pin order, outline, placement and
clock tree are kept. The 22 removed cells of the old comparator are listed
under ``except``, with that reason. The frozen check does not count fill
cells.

We derived the goals from the cone before the first sign-off run of the ECO:

- cells added at most 42: the cone's 21 cells and at most one repair buffer
  for each of them;
- cells removed at most 22: the old comparator, and nothing else;
- cells resized at most 44: only the drivers of the 43 start nets that the
  cone reads, and the changed register, have a new load;
- cells moved 0: the start cells are locked;
- nets rerouted at most 180: the cone's 21 new nets, the 43 nets it reads and
  the 22 input nets of the removed cells (86), and as many neighbours again
  that the router may move.

A first frozen check, with fill listed under ``except`` as well, showed that
fill is not counted, so that name was dropped. The figures were the same then
and in this run:

::

    PASS  frozen       7 of 7 items passed, 472 s
            note: placement: frozen.except allows 22 changes
    figures: cells_added=21 cells_removed=22 cells_resized=1 cells_moved=0 nets_rerouted=90

Equivalence
-----------

- ``equiv`` compares the final netlist with the patched RTL's synthesized
  netlist. It proved every compare point: 67 of 67 outputs, the next states,
  clocks, edges, resets and sets of all 30,961 registers and 1,339 of 1,339
  macro inputs, with scan_en at 0 and the scan outputs left out.
- ``rtl`` compares it with the patched RTL. It proved 67 of 67 outputs, the
  next states of 30,166 of the 30,961 registers, every clock, edge, reset and
  set, and all 1,339 macro inputs. 795 of its 94,289 compare points, in the
  covariance recursion's Booth digits (``u_covariance.u_recursion.digits_q``),
  rest on 64 random runs of 20,000 cycles with no difference, as 797 did in
  run r025. So, as for release 1.2, this is not a full proof.
- ``make eco-equiv`` (the project's ``make equiv`` with the ECO's build folder
  and RTL) proved the ECO's routed netlist equal to the patched RTL, with
  scan_en at 0 and scan_out taken off: EQUIVALENT, in about a minute.

The first path's comparator is the only logic that may differ between release
1.2 and release 1.3. These proofs show that the ECO's netlist is the patched
RTL everywhere. They do not compare it with release 1.2: that every register
outside ``candidate_above`` keeps its next state is shown by the cone finder's
simulation, which found one changed endpoint of 30,961 registers, 1,339 macro
inputs and 67 outputs, and by the frozen check. A simulation is not a proof.

Before and after
----------------

=================================  ====================  ====================
Figure                             r025, release 1.2     r027, ECO 1
=================================  ====================  ====================
Cells added / removed / resized    n/a                   21 / 22 / 1
Cells moved / nets rerouted        n/a                   0 / 90
Setup at SS, func (a)              +21.5 ps              +21.5 ps
Setup at SS, shift (a)             +2,116.5 ps           +2,116.8 ps
Hold at FF, func and shift (a)     +4.0 ps               +4.0 ps
Input setup at SS, func (a)        +24.5 ps              +24.8 ps
Input hold at FF, func (a)         +22.9 ps              +22.8 ps
Output setup at SS, func (a)       +106.6 ps             +106.3 ps
Output hold at FF, func (a)        +56.3 ps              +56.4 ps
Port budgets, both modes           pass                  pass
Port table, worst change           n/a                   0.1 ps
Static IR drop, VDD / VSS          2.30% / 1.17%         2.30% / 1.17%
Global route overflow              0                     not reported (b)
Router DRC, after the last route   0                     0
Deck DRC (114 of 570 windows)      0                     0
Workload power at TT               120.84 mW             120.84 mW
Wire length                        943,223 um            943,321 um
Skew at SS / TT / FF (own)         36.7 / 34.2 / 32.4 ps 36.7 / 34.2 / 32.4 ps
Sign-off clock skew / port skew    37.8 / 19.8 ps (a)    37.8 / 19.8 ps
Clock latency at SS, slew at TT    260.9 / 32.0 ps (a)   260.9 / 32.0 ps
SLVT share (own)                   10.80%                10.80%
Routed cells                       158,224               158,223
Wall time, RTL change to GDS       2 min 44 s rebuild    1 min 54 s (c)
=================================  ====================  ====================

(a) Sign-off's slack and clocks checks, extracted. The release 1.2 column comes from
``signoff run signoff/fpe.toml --only slack,clocks`` on this run's build of
release 1.2, which is byte for byte run r025's (run r025 gave +21.5 and
+4.0 ps as well). The port figures are the worst slack of the paths that
start or end at a port, against the budgets in the SDC. They differ by at
most 0.33 ps, in both directions, on paths far from the ECO; the cause of
those small shifts was not looked into. Every check that release 1.2
passed passes on the ECO, and every limit keeps the margin it had to within
those 0.33 ps.

(b) The ECO's global route is incremental and reports no overflow figure;
its detailed route went from 28 violations to none, and the command's routing
check found no short, open or rule violation.

(c) The wall times are ``make gds`` from an empty build folder and ``make eco``
from an empty ECO folder on a built release, each at ``THREADS=8`` and alone on
the machine. Both were measured before this run, on a build of commit
``2c8361f``, whose stage scripts are this run's. The layout tool is fast
enough at this size that the ECO saves little time. What it gains is a
layout in which no start cell has moved.

The views
---------

``make eco-views`` wrote the ECO's GDS, LEF, Liberty at SS and FF, SPEF, netlist,
both SDCs, the pin order and the chain list. The LEF is byte for byte release
1.2's, so the modem top needs no new floorplan. Both SDCs, the pin order and
the chain list are unchanged. The Liberty models differ in 4,556 (SS) and
3,056 (FF) numbers, by at most 0.03 ps, and the area by 0.015 um2. The GDS,
SPEF and netlist differ in the peak unit. ``make eco-port-table`` gives every
port group within 0.1 ps of release 1.2's table.

A metal-only version
--------------------

Release 1.2 holds no spare cells, so this ECO changed the base layers. A
metal-only version of it, on a next base with spares, would have needed:

- Kinds and count: 21 cells for the cone as synthesized (9 AO32x1, 6 OA222x2,
  2 OA332x1, 1 OA331x1, 1 OA22x2, 1 AO332x1, 1 INVx1). A spare set is better
  built from cells that cover any 20-bit comparison: about 12 AO32x1, 8
  OA222x2, 4 OA332x1, 2 AO332x1, 4 INVx1 and 4 NAND2x1 for each unit. After
  the repair, 11 of the 21 are SLVT (9 RVT, 1 LVT), so the spares of a
  timing-critical unit should be SLVT.
- Places: within about 10 um of the registers they serve. Here that is the
  peak unit's cluster around x = 226 to 237 um, y = 49 to 54 um. A set of
  the 34 cells above in each of the block's 14 units (the eight lanes counted
  apart) is about 480 cells, with their inputs tied.
- Timing: a metal-only ECO cannot change a start cell's Vt, since that is an
  implant layer. With the start cells untouched, the repair here reached
  +6.8 ps by the flow's extraction (in a trial before the footprint pass), 9.5
  ps short of the start's own worst slack. So a spare set should stand closer
  to the threshold and energy registers than the legalizer could place these
  cells.

Why the SLVT share rose in release 1.2
--------------------------------------

Release 1.2 left this open (run r025): SLVT rose from 7.47% to 10.80% of the
routed cells and power by 0.13 mW, although 13,940 fewer buffers were placed.
We counted every stage database of both release builds by Vt and reran the
clock tree and global route stages from copies, counting after each repair
call. The reruns reproduced the release counts exactly. No frozen script was
changed.

=================  ===========================  ===========================
Database           Release 1.1, SLVT/LVT/RVT    Release 1.2, SLVT/LVT/RVT
=================  ===========================  ===========================
3_2_stitched       8,914 / 29,584 / 109,541     the same
4_placed           11,705 / 30,709 / 106,374    12,121 / 30,759 / 106,035
5_cts              10,661 / 33,510 / 116,497    13,293 / 34,002 / 103,850
5_route            12,430 / 31,230 / 119,898    16,475 / 35,574 / 99,992
6_final            12,430 / 31,229 / 122,722    16,475 / 35,574 / 100,541
=================  ===========================  ===========================

The extra 4,045 SLVT cells come from the setup repairs: 2,216 at the clock tree
stage, 1,413 at global route and 416 at placement. No hold repair changed any
cell's Vt in either release, and the release's own routed ECO stage
(``flow/eco.tcl``) changed none either, so its 20 ps setup margin plays no
part. From the stage logs:

::

    1.1 cts    Resized 26720 instances: 2843 up, 0 up match, 3015 down, 20862 VT
               Inserted 9688 hold buffers.
    1.2 cts    Found 105 endpoints with setup violations.    WNS -107.429 ... final 12.285
               Resized 61342 instances: 7098 up, 0 up match, 6732 down, 47512 VT
    1.1 route  Resized 46284 instances: 9013 up, 0 up match, 9688 down, 27583 VT
               Inserted 2134 hold buffers.
    1.2 route  Resized 18410 instances: 4018 up, 0 up match, 1090 down, 13302 VT

Swapping the two releases' placements and stage scripts gave SLVT counts after
the global route repair of 12,430 (release 1.1), 14,222 (release 1.1's
placement with release 1.2's scripts), 15,662 (release 1.2's placement with
release 1.1's scripts) and 16,475 (release 1.2). So the cause is two changes
of release 1.2 together. The scan order by clock gate gives the setup repair
another placement to start from, worth about 2,300 to 3,200 SLVT cells. The
clock tree stage no longer repairs hold, so 9,933 fewer hold buffers reach
global route, and on that design the setup repair picks SLVT for another 800
to 2,500. The SRAM clock feed and the ECO's setup margin have no consistent
effect. Of the extra cells, 3,383 are logic, 472 setup buffers and 74 clock
gates, mostly in the lanes' accumulators (1,024) and the subspace unit's MACs.
No clock buffer or hold buffer is SLVT in either release.

By the TT Liberty tables, averaged over input states, standard-cell leakage
rises from 0.260 to 0.333 mW, 0.068 mW of it SLVT, and the saved hold buffers
account for about 0.002 mW. That matches sign-off's leakage, 2.15 to 2.20 mW
with the macros. The SLVT share does not explain the rest of the 0.13 mW, which
is switching and clock power, and that was not looked into.

What went unchecked
-------------------

- That no register outside ``candidate_above`` changed its function against
  release 1.2 rests on simulation (above), not on a proof.
- The swapped builds of the SLVT study ran once each, and the clock tree
  stage's count swings by up to 3,115 cells between near-identical inputs.
- The goals were derived after the ECO stage had run, though before its first
  sign-off run.
- The ``rtl`` check is no full proof: 795 compare points rest on random
  simulation. Every equivalence holds scan_en at 0 and leaves the scan
  outputs out; the scan paths are covered by the shift simulation through
  every chain on the ECO's routed netlist, in which the repairs' clock gate
  sizes are modelled by the project's ICGx1 model.
- DRC ran on 114 of the die's 570 windows, as the command draws them, and
  which windows were drawn was not read, so the ECO's area may lie outside
  the sample.
- The ECO's incremental global route reports no overflow figure.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
- The metal-only plan above is an estimate from this ECO's cone; no spare
  cell was placed or routed.
- The mutant score stays open at 24 of 30, and no new test was written for
  the six survivors.
- The wall times were measured once each.
