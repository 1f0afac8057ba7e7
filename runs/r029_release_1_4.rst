r029: release 1.4, the next base with spare cells
=================================================

Release 1.3 was release 1.2's routed database with ECO 1 (run r027). Release
1.2 held no spare cells, so that ECO changed base layers, and the next change
of function would have done so too. Release 1.4 is the next base: the same
block, outline, pins and pin order, laid out anew from RTL that carries ECO
1's rule, with full sets of spare cells among the registers.

The run: a clean checkout of commit ``0638357`` with an empty build folder,
``make gds views bumps equiv route-gate targets scan-sim fourstate
test-cases`` at ``THREADS=4`` (the checks of ``make signoff``, 12 min 25 s),
then ``signoff run signoff/fpe.toml --record -j 2``. The release run (run
r030) started 12 minutes after it, in the same checkout and on the same
build. A build of the same commit at ``THREADS=8`` gave the same final DEF
byte for byte.

The verdict
-----------

::

    PASS  equiv        6 of 6 items passed, 2809 s
    PASS  rtl          7 of 7 items passed, 3648 s
    PASS  slack        36 of 36 items passed, 3780 s
    PASS  ir           2 of 2 items passed, 4773 s
    PASS  gatesim      24 of 24 items passed, 9760 s
    PASS  drc          3 of 3 items passed, 11753 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 12358 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=1.417e+05 cell_area_um2=25108 wire_length_um=9.3123e+05
    power_mw=120.8 setup_slack_ns=0.016608 hold_slack_ns=0.00427 ...
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every check passed but the mutant score, which is open under its pending row:
24 of 30 caught, the same six survivors as releases 1.2 and 1.3, and 18 of 20
control mutants. The folded RTL brings no new survivor. The run took 3 h 26
min (12,378 s), against 2 h 10 min for run r027: the release run went on
beside it from the twelfth minute, and CI's whole run (22 min) and two short
probes ran beside both near its end. The machine's used memory peaked at 37.3
GB, the largest process at 13.3 GB.

What changed
------------

- RTL. Commit ``f43d44c`` folds ECO 1 into the RTL: its RTL, model and test
  patches as they were, and the threshold case as the twelfth bench run. The
  locked cases now hold release 1.3's rule, so ``signoff lock`` fails without
  the fold. RTL freeze moves to that commit.
- Spine gap. After the fold the new netlist's lane 7 stood 62.2 um from its
  COV bank, over the floorplan check's bound of 62 um, with or without
  spares (lane 3 at 61.7 um). Both lanes leaned 7 to 7.5 um from their
  slots' centres towards the spine. We widened the spine gap from 4 to 6 um,
  which moves each slot's spine edge 1 um towards its bank: lanes 3 and 7
  came to 60.4 and 61.6 um, the slots' density to 0.85 to 0.86. This is the
  one change to release 1.2's floorplan, and it was tried once before this
  run, on the same netlist.
- Spare cells. The new spare stage (``flow/spares.tcl``) runs after global
  placement and chain stitching: 228 full sets, 204 on a lattice of
  Manhattan squares of radius 11.5 um and 24 more where a register was
  farther than 12 um from every set centre. A first trial at radius 11.0 um
  needed 241 sets (238.9 um2), over the budget of 236 um2. The
  specification (section Spare cells) derives the kinds, Vt, count, budget
  and distance; ``make spare-table`` lists them (``doc/spare_table.csv``).

::

    spares: 30961 registers in 14 units
    spares: 228 sets (204 on the lattice, 24 for coverage), 2280 cells,
            226.0 um2, farthest register 18.39 um from a set centre

The farthest register at that stage stands on an SRAM after global
placement, where the legalizer later moves it. Placed and routed, every
register lies within 13.82 um of each cell of its nearest full set (bound
14.0 um), and every spare cell stands where placement left it.

Unit   Sets  Vt     Unit        Sets  Vt
=====  ====  ====   ==========  ====  ====
lane0  12    SLVT   covariance  56    SLVT
lane1  14    SLVT   subspace    48    SLVT
lane2  9     SLVT   spectrum    5     SLVT
lane3  10    SLVT   stream      28    SLVT
lane4  11    SLVT   report      1     RVT
lane5  12    SLVT   control     3     RVT
lane6  8     SLVT
lane7  11    SLVT
=====  ====  ====   ==========  ====  ====

The sets' leakage at TT with their inputs low is 4.9 uW (``make
spare-table``).

Release 1.3 against release 1.4
-------------------------------

================================  ============================  ============================
Figure                            r027, release 1.3             r029, release 1.4
================================  ============================  ============================
synthesized cells (sign-off)      141,705                       141,705
routed cells (own, taps in)       158,223                       160,384, of them 2,280 spares
spare cells, area                 none                          2,280 cells, 226.0 um2
cell area (sign-off)              24,908 um2                    25,108 um2
netlist in the frozen die (own)   62.01%                        62.39% with the spares
routed utilization (own)          64.82%                        65.19%
setup at SS, func (sign-off)      +21.5 ps                      +16.6 ps
setup at SS, shift (sign-off)     +2,116.8 ps                   +2,130.8 ps
hold at FF, both modes            +4.0 ps                       +4.3 ps
skew SS / TT / FF (own)           36.7 / 34.2 / 32.4 ps         33.0 / 26.0 / 25.1 ps
skew at the clock tree stage      not measured                  30.8 ps at SS (goal 40)
clock skew, port skew (sign-off)  37.8 ps, 19.8 ps              32.7 ps, 14.3 ps
hold buffers (own)                1,096                         1,281 (spares not counted)
SLVT share (own)                  10.80%                        12.09% with spares, 10.80% without
wire length (sign-off)            943,321 um                    931,235 um
global route overflow             0 (release 1.2)               0
router DRC, deck DRC              0, 0                          0, 0
IR drop VDD / VSS                 2.30% / 1.17%                 2.31% / 1.14%
power, workload at TT             120.84 mW                     120.80 mW
leakage at TT                     2.20 mW (release 1.2)         2.22 mW, the spares 4.9 uW
rtl check, points on random runs  795                           801
lanes from their COV banks (own)  47.2 to 60.7 um               46.5 to 61.6 um
CI wall time                      1,055 s alone                 1,166 s alone
================================  ============================  ============================

The LEF and the pin-order file of ``make views`` are release 1.3's byte for
byte, so the modem top needs no new floorplan. The SDCs differ only in the
reference register that the port budgets name, and the chain list holds the
same 30,961 flops in eight chains of the same lengths in a new order.

Hold buffers by class and stage (``make hold-buffers``, FF):

================  ==========================  ==========================
Class             r025/r027, release 1.2/1.3  r029, release 1.4
================  ==========================  ==========================
scan SI           43                          63
SRAM data         656                         743
SRAM address      27                          45
SRAM enable       6                           9
D, same unit      13                          65
D, from port      351                         356
total             1,096                       1,281
by stage          placed 2, clock tree 70,    placed 0, clock tree 68,
                  global route 475, ECO 549   global route 796, ECO 417
================  ==========================  ==========================

The goals hold: 63 on scan SI pins (at most 1,000) and 797 on SRAM inputs (at
most 1,500). The 185 more come from the global route stage, whose setup
repair mends hold where it fails: before that repair the worst setup slack on
global routes was -10.6 ps, against +0.6 ps in release 1.2, so the repair did
more and mended more hold on the way. We read the global-route paths of
both builds again from their clock tree databases (a scratch session of the
route stage's first steps). In both the worst endpoints are the covariance
builder's window registers (``u_covariance.window_b_q``): 9 of them within 5
ps of failing in release 1.2, 125 in release 1.4, 76 of them failing. The
worst now starts at ACC bank 3's read-data register
(``u_acc_ram_3.u_port.rdata[59]``), where release 1.2's worst started at a
covariance register (``u_covariance.tag_half_q[2]``). Both launches are
clocked later than their captures (51 and 74 ps), so the tree does not
explain the difference. The covariance builder has no region, so its place
follows the placer; why its window paths came out longer here was not looked
into further.

Setup at SS is 4.9 ps below release 1.3's. The worst path moved from the
reciprocal square root to a subspace MAC
(``u_subspace.u_gs.g_mac[1].u_mac.part_low[3][0]`` to ``sum[1][27]``), the
same endpoint that the project's route gate reads at +12.7 ps on the flow's
own extraction. The subspace unit, like the covariance builder, has no region,
and holds 48 of the spare sets; whether those sets lengthened the MAC's paths
was not looked into. The limit is met, and the last two new layouts came out
at +18.6 and +21.5 ps (runs r019, r025).

The own checks of ``make signoff`` on the same build, before the sign-off
runs: the route gate passed 20 of 20 checks, the target checks passed every
line, ``make equiv`` was EQUIVALENT, the shift simulation passed through all
eight chains on the placed netlist, the four-state simulation passed, and
every case written again by the generator equalled the committed one.

A metal-only change at the peak unit
------------------------------------

A paper check, with no layout: ECO 1 again, as a metal-only change on this
base. Its cone was 21 cells, ten of the AO class (nine AO32x1 and one
AO332x1), ten of the OA class (six OA222x2, two OA332x1, one OA331x1 and
one OA22x2) and one INVx1. A set gives two of each class (AO32x1 and AO332x1
with inputs tied, OA222x2 and OA332x1 likewise) and one INVx1, so the cone
takes five sets. The changed register, ``u_spectrum.u_peaks.candidate_above``,
stands at (225.7, 51.3) um. Its nearest sets, by the distance to their
farthest cell, are:

==================  ==========  ====  ============
Set                 Unit        Vt    Distance
==================  ==========  ====  ============
spare_spectrum_122  spectrum    SLVT  12.1 um
spare_control_224   control     RVT   12.2 um
spare_subspace_000  subspace    SLVT  16.6 um
spare_spectrum_172  spectrum    SLVT  19.5 um
spare_subspace_116  subspace    SLVT  22.5 um
spare_lane7_121     lane7       SLVT  27.7 um
==================  ==========  ====  ============

The change would use the AO32x1, AO332x1, OA222x2, OA332x1 and INVx1 of the
first five sets, or skip the RVT control set for lane 7's at 27.7 um. The
threshold bits come from the sequencer through buffers, as in ECO 1, so the
cone's inputs are nets near these sets, not the threshold registers. A full
cone of ECO 1's size thus reaches 22.5 um, farther than ECO 1's 9.5 um; a
change of a few cells stays within the first two sets.

What went unchecked
-------------------

- The deck DRC ran on 114 of the die's 570 windows, as the command draws
  them, and which windows were drawn was not read.
- No metal-only change has been made on this base. The spares' timing in
  such a change rests on the library estimate of the specification and on
  the paper check above.
- The spare cells' dont_touch flags live in the database, not in the views.
  The ECO stage's script clears every dont_touch flag when it ends, so the
  next ECO must set the spares' flags again.
- The rtl check is no full proof: 801 registers' next states rest on random
  runs. Release 1.3's README named its 795 as the Booth digits, from the
  first names of the command's note; this run's points list shows that most
  are multiplier products and partial sums, and release 1.3's list was not
  read by unit.
- Why the covariance window paths came out worse on global routes, and
  whether the spare sets in the subspace unit cost the MAC path its 4.9 ps,
  was not looked into.
- The SRAMs have typical views only. Every equivalence check holds scan_en at
  0.
- The spine gap and the spare radius were each tried once, on this netlist,
  before the run.
