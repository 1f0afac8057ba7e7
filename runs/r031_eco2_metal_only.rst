r031: ECO 2, the number of peaks in the header, in metal alone
==============================================================

Release 1.4 (runs r029 and r030) carries 228 full sets of spare cells so that
a change of function can be made in metal alone. ECO 2 is the first such
change: header (beat 0) bits [18:16] now give the number of peaks that beats
2 and 3 report as valid, 0 to 4, and 0 for a partial cell and a cell without
seeds (interface, section Report stream). Release 1.4's RTL, model, tests and
scripts stay as they are; the change lives in ``eco/eco2/`` as patches that
``make`` applies to a copy.

The run: a clean checkout of commit ``e9a8741`` with an empty build folder,
``make gds eco`` at ``THREADS=8``, then ``signoff run signoff/fpe_eco2.toml
--record -j 2``. The release run (run r032) started 11 minutes after it, in
the same checkout and on the same build. Release 1.4's layout in that
checkout and ECO 2's DEF came out byte for byte as in the working build.

The verdict
-----------

::

    PASS  frozen       16 of 16 items passed, 683 s
    PASS  equiv        6 of 6 items passed, 1334 s
    PASS  slack        36 of 36 items passed, 4403 s
    PASS  rtl          7 of 7 items passed, 5937 s
    PASS  ir           2 of 2 items passed, 5961 s
    PASS  routing      6 of 6 items passed, 6463 s
    PASS  gatesim      24 of 24 items passed, 9921 s
    PASS  drc          3 of 3 items passed, 12510 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 13109 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN fpe_eco2 (not signed off): 27 passed; open: mutants, goals;
    not applicable: antenna, rebuilt, levels, faults, record

Every check passed but two, both open under their pending rows: the mutant
score (24 of 30, release 1.4's six survivors) and the goal of 0 cells added
(3, see Goals below). The release run r032 ended in SIGNOFF FAIL on those two
items, with 28 checks passed and the record check 20 of 20 against this run's
rows. Both runs took 3 h 39 min, with each other and CI beside them.

No new register
---------------

The routed netlist was read before any layout work. The cone finder compared
the patched RTL's netlist with release 1.4's routed one on random values at
every register, macro output and input port: three endpoints changed, the D
pins of ``u_sequencer.wr_word[16]``, ``[17]`` and ``[18]``, and their new
function is combinational in nets that release 1.4 already has (the four
``slot_valid`` registers of the peak unit, the beat counter, the status
registers and the beat 2 and 3 energy bits). So no register is needed and the
change is metal-only. Had one been needed, it would not have been: the sets
hold no flop (specification, section Spare cells).

Mapping onto the spares
-----------------------

The cone is 15 cells of the full library (four INV, three OA332, two XOR2, two
OR2, an AND2, an AO32 and a MAJ) reading 17 routed nets. ``flow/eco_spares.py``
maps each onto forms of the set kinds, proved by truth table on every Liberty
cell of the kind, and checks the mapped cone against the cone on all 2^17
values of its routed inputs. Gates take free spares of the nearest full sets
by wire length. It used 17 gates and three TIEHIx1 of three SLVT sets:

=============================  =========  ===========  ========  =============
Spare                          Kind       Set unit     Vt        Distance (um)
=============================  =========  ===========  ========  =============
spare_spectrum_122_INVx1       INVx1      spectrum     SLVT      7.0
spare_spectrum_122_NAND2x1     NAND2x1    spectrum     SLVT      5.6
spare_spectrum_122_AO32x1      AO32x1     spectrum     SLVT      13.7
spare_spectrum_122_OA222x2     OA222x2    spectrum     SLVT      19.5
spare_spectrum_122_AO332x1     AO332x1    spectrum     SLVT      21.0
spare_spectrum_122_OA332x1     OA332x1    spectrum     SLVT      20.7
spare_spectrum_122_NOR2x1      NOR2x1     spectrum     SLVT      31.7
spare_spectrum_172_OA332x1     OA332x1    spectrum     SLVT      10.9
spare_spectrum_172_NAND2x1     NAND2x1    spectrum     SLVT      11.8
spare_spectrum_172_INVx1       INVx1      spectrum     SLVT      18.8
spare_spectrum_172_OA222x2     OA222x2    spectrum     SLVT      19.5
spare_spectrum_172_AO32x1      AO32x1     spectrum     SLVT      19.5
spare_spectrum_172_AO332x1     AO332x1    spectrum     SLVT      20.7
spare_spectrum_172_NOR2x1      NOR2x1     spectrum     SLVT      21.0
spare_subspace_226_AO32x1      AO32x1     subspace     SLVT      12.4
spare_subspace_226_INVx1       INVx1      subspace     SLVT      16.0
spare_subspace_226_OA332x1     OA332x1    subspace     SLVT      19.1
spare_spectrum_122_TIEHIx1     TIEHIx1    spectrum     SLVT      2.1
spare_spectrum_172_TIEHIx1     TIEHIx1    spectrum     SLVT      2.1
spare_subspace_226_TIEHIx1     TIEHIx1    subspace     SLVT      0.3
=============================  =========  ===========  ========  =============

Distance is the farthest cell that a spare is wired to, centre to centre.
Run r029's paper check put a change of ECO 1's size (21 cells) on five sets,
the farthest 22.5 um from its register. ECO 2 took 20 cells of three sets; its
farthest wire is 31.7 um, from the last gate of bit 16 to a gate of another
set, because the sets had to be SLVT (below).

Three cells of release 1.4, the old drivers of the three D pins
(``_183925_``, ``_184274_`` and ``_183926_``), drive nothing now. They stay in
place with their inputs on their nets. Two of their output nets had all their
wires on M2 to M4, which were taken off, so those outputs end at the pin. The
third (``_073598_``) runs up to M5 on its way to the register, so its wires
above M4 stay and it lost only the via on the register's pin; its wires end
open. The structure check accepts all three (6 of 6 items), and the route
gate lists the one net with wires and sets it aside before looking for opens.

Spares that the change uses lost their tie and dont_touch and stay locked;
every other spare keeps its tie, dont_touch and locked place. The DEF carries
neither flag, so ``flow/eco_final.tcl`` sets both again on the database that
it reads, and the floorplan check holds them on the ECO's layout with the
used spares taken from the mapping (``spare_used 20_cells_3_sets``). ``make
eco-spare-table`` gives 20 used and 2,260 free spare cells: 16 of the
spectrum unit's 50 and 4 of the subspace unit's 480, and every other unit's
cells free. Its leakage column still takes every input as tied low, so it is
not exact for the 20 used cells.

Routing in metal alone
----------------------

``flow/eco_def.py`` rewires the pins in release 1.4's final DEF and writes a
scratch DEF in which every net that the change leaves alone is special
wiring, with its shapes as rectangles and vias. The router sees those as
fixed and routes only the changed nets. A net that gains a load is routed
again whole, so the cone finder now takes, among routed nets of one function,
one whose wires stay on M1 to M4 (``net12973`` in place of ``_044381_``,
which reaches M5). Forty nets were routed on M2 to M4: 17 new nets of the
cone, the three sets' tie and tiehi nets, and the 17 old nets that the gates
read, 621 um of wire and 783 vias, with no violation. The spliced DEF has no
router violation in the whole-design check; its 12 wiring faults are the open
ends of ``_073598_``. Three ideas were tried before this one:

- Branches from an existing pin of each old net, with the old net's wires
  held. The router found no access point on 3 of 24 tap pins (the old net's
  own via filled them), and moving the taps to other pins took four rounds
  and still left one.
- The same, with the old net's pin access cut in the scratch design only.
  It routed, but the spliced DEF had 30 violations: cut shorts where a
  branch via stood beside the old one on the same pin, and shorts between
  branches of different nets.
- Routing the changed nets whole but on M2 and M3 alone: eight of the 17 old
  nets that the first cone read reach M4 or M5, so taking their wires off
  would have changed those masks anyway.

``make eco-layers`` compares the start and final DEF layer by layer:

::

    layer         start      final    added  removed  changed
    cells        319364     319364        0        0  no
    M1           531253     531271      146      128  yes
    V1           529724     529742      146      128  yes
    M2          1806747    1806870      559      436  yes
    V2           639902     639984      186      104  yes
    M3          1348782    1349351      827      258  yes
    V3           201938     202217      323       44  yes
    M4           458381     458823      515       73  yes
    V4           105943     105943        0        0  no
    M5           227343     227343        0        0  no
    V5            39846      39846        0        0  no
    M6            90583      90583        0        0  no
    V6            24052      24052        0        0  no
    M7            37051      37051        0        0  no
    V7             3686       3686        0        0  no
    M8             7283       7283        0        0  no
    V8             3531       3531        0        0  no
    changed layers: M1 V1 M2 V2 M3 V3 M4

The masks that change are M1, V1, M2, V2, M3, V3 and M4 (seven). V4 and M5
to M9 with V5 to V8 are held, and so is every cell. The sign-off command's
frozen check agrees: base layers, ports, pins, pin order, outline and clock
tree unchanged, and no change on V4 to M9 (16 of 16 items).

Goals. The ECO's goals are 0 cells added, removed, moved and resized, and
at most 43 nets rerouted: the 17 new nets of the cone, the three tiehi nets,
the three tie nets of the used sets, the 17 old nets that the cone reads and
the three old D nets, from the mapped cone. The command measured 43 nets
rerouted and 0 cells removed, moved and resized, and 3 cells added: the three
TIEHIx1, which release 1.4 holds with no connected pin. The frozen check
counts only instances with a connected pin as cells, so a spare with none
reads as added once it is wired, though its base-layer item finds every cell
in its place with its master. That is a fault of the command for this design,
and stands in signoff/pending as a 'tool:' row; the project's layer
comparison, which compares every component, stands in for it.

Timing
------

First attempt: the mapper took the nearest sets whatever their Vt, four sets
of which two were the control unit's RVT sets. Bit 16's path ran through seven
spare gates (four RVT) and missed setup at SS by 8.3 ps in the flow's own
extracted timing. The fix was made in metal too: the mapper took SLVT sets
alone (``--vt SL``), which gave three sets a little farther away. In the
flow's own extracted timing of the ECO's layout, the change's paths have:

================  ==================  =====================
Endpoint          Setup at SS (ps)    Hold at FF (ps)
================  ==================  =====================
wr_word[16]       +110.4              +43.4
wr_word[17]       +84.9               +46.9
wr_word[18]       +93.5               +60.0
================  ==================  =====================

Run r029's library estimate for an SLVT set was 4 ps a net for the extra
wire of a change of ECO 1's size; ECO 2's paths keep over 80 ps, so the estimate
was not the binding figure. The whole design's worst setup slack in that
session is release 1.4's (+12.7 ps) and its worst hold +5.1 ps.

Sign-off (slack, 36 of 36 items, every mode at every corner) gives the
change's paths at SS setup slacks of +101.2 ps (bit 17, from peak 3's
``slot_valid``), +106.5 ps (bit 18, from the beat counter) and +124.4 ps (bit
16), and at FF hold slacks of +41.7, +45.9 and +58.6 ps (bits 16, 17 and 18,
from the energy bits of peak 3). The whole design keeps release 1.4's
worst: setup +16.6 ps at SS and hold +4.3 ps at FF. No hold buffer was needed,
so no spare BUFx2 was used.

Equivalence and tests
---------------------

- The command's ``rtl`` check (final netlist against the patched RTL) passed
  with 805 of 94,289 compare points undecided, resting on 64 random runs of
  20,000 cycles: 508 in the subspace MACs, 145 in the subspace energy units,
  87 in the spectrum energy unit, 54 in the reciprocal square root, 10 Booth
  digits and ``candidate_above`` (801 in run r029). ``wr_word[18:16]`` are
  proved; the used spares drive those three registers alone, so none lies in
  an undecided cone.
- Its ``equiv`` check (final netlist against the patched RTL's synthesized
  netlist) proved every point.
- ``make eco-equiv``: EQUIVALENT with a checked certificate, scan_en at 0.
- Bench on the patched RTL, 15 of 15 items; the same 12 runs on release
  1.4's RTL all fail, each first on a header (``make eco-bench-old``). The
  patched threshold case gives the counts below; the other cases give 4 for
  every cell with a spectrum, 0 for the all-zero cell of corners, and 0 for
  every partial and no-seed cell (``eco/eco2/peak_counts.py --cells``):

  ==================  =====  ===============================================
  Threshold cell      Count  Setting
  ==================  =====  ===============================================
  0 to 4              4      the first-path cells of release 1.4's case
  5                   4      standard seeds
  6                   0      seeds 0 at every delay, a flat spectrum
  7                   1      standard seeds at delay 40 alone
  8                   2      standard seeds at delays 40 and 120 alone
  9                   3      standard seeds at delays 40, 120 and 200 alone
  10                  0      partial: TLAST early in repetition 2
  11                  0      no seeds: the seed packet started, not finished
  ==================  =====  ===============================================

- Model tests (38), every unit bench (9 of 9), the four-state simulation
  and the shift simulation through all eight chains on the ECO's routed
  netlist pass on the patched sources; gate simulation 24 of 24 items.
- Mutants drawn from the patched RTL: 24 of 30, the same six survivors as
  release 1.4, and no mutant was drawn in the changed lines of the
  sequencer. A copy of the RTL without the ``spectrum_ran`` gate on the count
  failed the framing and stall runs and the peak count run, which was then
  a case of its own.

Before and after
----------------

=================================  ==================  ==================
Figure                             r029 (release 1.4)  r031 (ECO 2)
=================================  ==================  ==================
cells added, removed, moved        none (new layout)   3 (TIEHIx1), 0, 0
cells resized                                          0
nets rerouted                                          43
masks changed                                          M1 to M4, V1 to V3
spares used                        0 of 2,280          20 (3 sets)
setup at SS (sign-off)             +16.6 ps            +16.6 ps
hold at FF (sign-off)              +4.3 ps             +4.3 ps
skew SS / TT / FF (own)            33.0 / 26.0 / 25.1  33.0 / 26.0 / 25.1
wire length                        931,235 um          931,700 um
power at TT                        120.80 mW           120.81 mW
leakage at TT                      2.22 mW             2.22 mW
IR drop VDD / VSS                  2.31% / 1.14%       2.31% / 1.14%
DRC, router and deck               0 / 0               0 / 0
rtl points on random runs          801                 805
CI wall time                       1,166 s alone       1,725 s beside runs
=================================  ==================  ==================

Not done, or unchecked
----------------------

- The goal of 0 cells added reads 3 (the spare TIEHIx1 cells), a fault of the
  command's netlist view; the row is pending with 'tool:'.
- The mutant score stays open; no survivor is in the changed logic.
- Release 1.4's own configuration was not run again; run r029 stands for it.
- Seven masks changed, not the three or four of short branches (above).
- One dead net, ``_073598_``, keeps wires above M4 that end open.
- 157 registers lie up to 19.9 um from a full set after the ECO.
- The mapper weighs no timing; SLVT sets were chosen after the RVT miss.
- Deck DRC ran on 114 of 570 windows; the SRAMs have typical views only;
  every equivalence check holds scan_en at 0.
- CI was not timed alone.
