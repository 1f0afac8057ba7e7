Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. Every figure here comes
from the routed layout of release 1.1: run r019, ``make signoff`` from a clean
checkout of commit ``bc9336c``, and its release run r020. Figures from the
views come from ``make views`` and ``make port-table`` on that build. The
whole sign-off ended open on the mutant score alone, so the block is not
signed off.

Outline and pins
----------------

The outline is 292.464 x 182.790 um (53,459.5 um2, aspect 1.6000), with its
origin at the lower-left corner. The LEF obstructs M1 to M7 over the whole
outline, so the top cannot route across the block on those layers. M8 and M9
carry only the block's supply mesh, with gaps of 1.0 um between its straps.

All 236 signal pins lie on the south edge (y = 0) in the order of the
pin-order file ``fpe.pins``, which lists them from west to east. They
alternate between M4 (0.288 x 0.120 um) and M6 (0.384 x 0.160 um), starting
with M4 at ``s_axis_tdata[0]``. Every bus runs in ascending bit order from
west to east, so the input TDATA goes by subcarrier, I before Q, LSB first.
The top reaches each pin from the south on its own layer.

.. list-table:: Signal pins, west to east
   :header-rows: 1
   :widths: 40 8 8 26 10

   * - Pins
     - Count
     - Part
     - x of pin centres (um)
     - Pitch (um)
   * - ``s_axis_tdata[0]`` to ``[127]``
     - 128
     - west
     - 5.100 to 114.320
     - 0.86
   * - ``s_axis_tuser[0]`` to ``[18]``
     - 19
     - west
     - 115.164 to 130.668
     - 0.86
   * - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 3
     - west
     - 131.536, 132.348, 133.264
     -
   * - ``scan_in[0]`` to ``[7]``
     - 8
     - middle
     - 137.244 to 144.208
     - 1.00
   * - ``rst_n``, ``core_clk``, ``scan_en``
     - 3
     - middle
     - 145.212, 146.256, 147.228
     -
   * - ``scan_out[0]`` to ``[7]``
     - 8
     - middle
     - 148.240 to 155.244
     - 1.00
   * - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 3
     - east
     - 159.248, 161.196, 163.088
     -
   * - ``m_axis_tdata[0]`` to ``[63]``
     - 64
     - east
     - 165.036 to 287.376
     - 1.94

``core_clk`` sits at the middle of the edge (the outline's centre line is at
x = 146.232 um).

Clock
-----

``core_clk`` feeds one tree that is built inside the block from the pin. The
15 SRAM clock pins hang on the register tree, and the latest sink at SS and
TT is an SRAM clock pin (COV bank 0), at FF ACC bank 0. The top only has to
bring the edge to the pin.

==================  ================================  ==============
Model               ``core_clk`` capacitance          Minimum period
==================  ================================  ==============
``fpe_top_ss.lib``  12.128 fF (rise 11.56 to 12.13)   665.0 ps
``fpe_top_ff.lib``  12.587 fF (rise 12.02 to 12.58)   389.2 ps
==================  ================================  ==============

The insertion delay below runs from the pin to the 30,961 registers and 15
SRAM clock pins (run r019). The first four columns come from the target
checks, which drive the pin through the BUFx4 that the SDC sets on every
input. The models count from an ideal edge at the pin instead. The port
budgets count from the register that the SDCs name as the mean arrival
(``u_lanes.g_lane[0].u_lane.u_rotator.stage2_carry[13]``), and the last
column gives its arrival from an ideal edge (``make port-table``, the
midpoint of its early and late arrival); TT has no port table.

======  ========  ========  ========  =======  ==========================
Corner  Earliest  Mean      Latest    Skew     Budget reference, ideal edge
======  ========  ========  ========  =======  ==========================
SS      247.4 ps  261.9 ps  296.3 ps  48.8 ps  236.4 ps
TT      181.9 ps  194.2 ps  216.9 ps  35.0 ps  not computed
FF      142.4 ps  155.6 ps  175.0 ps  32.7 ps  145.7 ps
======  ========  ========  ========  =======  ==========================

The skew limit is 60 ps at every corner. Against release 1.0 (run r013:
34.8, 27.9 and 25.3 ps) the skew grew at the late end. At SS the earliest
register moved from 243.8 to 247.4 ps, but the latest sink, an SRAM clock pin
in both, from 278.5 to 296.3 ps, and the 15 SRAM clock pins now lie between
275.1 and 296.3 ps. The layout around them changed with the new power grid
(section Power); why their leaves are later was not looked into, and the tree
was not tuned again.

Port timing
-----------

The models count every arc from the edge at the ``core_clk`` pin and leave
the clock uncertainty to the top. They were written from the functional SDC
without its driving cells, so their tables start from an ideal edge. Their
setup and hold arcs already include the SDC's 5% OCV derates. Their
clock-to-output arcs carry no derate, so the top's own 5% late cell derate
applies to them for setup (and its early derate for hold), as it does in
flat timing. ``scan_en`` has no arc, because both SDCs hold it by case
analysis.

The specification budgets each port from the block's mean clock arrival, not
from the pin. An input may arrive up to its budget after the mean arrival of
the launching edge, and an output must be valid no later than its budget
before the mean arrival of the capturing edge. The SDCs place that mean on
the register named above, which at SS arrives 236.4 ps after an ideal edge at
the pin (229.6 ps in release 1.0), and the top should balance the flops that
face the block against it. In ``shift`` the SDC gives every port half of the
5 ns period each way. The streams and the reset are held steady while the
chains shift, but they take the same 2.5 ns budget.

In the tables, "left" is what the worst port keeps of the period after its
budget, the 20 ps setup uncertainty and the model's arc (the setup, or the
clock-to-output times the late derate of 1.05). The models are read at 0 ps
transitions on clock and data, and outputs at the SDC's load (4 fF, 10 fF on
the report stream) plus the pin's own capacitance. "Flat" is the worst slack
of the group in the block's own flat timing with the written SDC of its mode.
``make port-table`` computes every column from the views (run r019).

.. list-table:: Setup at SS (run r019)
   :header-rows: 1
   :widths: 24 8 10 28 10 12

   * - Ports
     - Mode
     - Budget
     - Model, worst port
     - Left
     - Flat slack, block SDC
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` (inputs)
     - func
     - 270 ps
     - setup 93.1 ps (``s_axis_tvalid``)
     - 58.4 ps
     - 25.0 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 412.8 ps, 433.5 ps derated
     - 190.9 ps
     - 175.0 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 467.0 ps (``m_axis_tlast``), 490.4 ps derated
     - 64.1 ps
     - 48.3 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 1.9 ps
     - 79.6 ps
     - 49.9 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -55.5 ps
     - 207.1 ps
     - 177.7 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup -25.1 ps (``scan_in[0]``)
     - 2,268.6 ps
     - 2,239.6 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 538.2 ps (``scan_out[3]``), 565.1 ps derated
     - 2,151.4 ps
     - 2,136.2 ps

The timer derates the reference register's arrival like any clock path, late
where it launches an input and early where it captures an output (216.1 to
256.8 ps at SS). With the SDC's BUFx4 drivers as well, the block's own flat
check therefore reads 29 to 34 ps less than the arithmetic on inputs and 15
to 16 ps less on outputs, as the last column shows. The report stream is the
tightest output group and the input stream the tightest input group; the
worst setup path of the whole block at SS (+13.4 ps in the route gate) lies
inside the lanes.

Against release 1.0 the input stream gained 13 ps of left setup (45.0 to
58.4 ps) and the report stream lost 12 ps (76.3 to 64.1 ps): its worst
clock-to-output grew from 448.8 to 467.0 ps.

The input setup grows with the data transition. At 40 ps the worst setup of
the input stream is 104.0 ps and at 80 ps it is 116.4 ps, which leaves 47.6
and 35.2 ps in the table's terms. An 80 ps edge thus costs 23.3 ps, nearly
all of the 25.0 ps of the block's own check. The top must drive ``s_axis_*``
with sharp edges.

Hold is read at FF from the same register, which arrives 145.7 ps after an
ideal edge there, with the SDC's minimum delay of 0 and 8 ps of hold
uncertainty. Outputs take the models' early clock-to-output times the early
derate of 0.95.

============================  ==========================================  ========  ========
Ports                         Model at FF, worst port                     Left      Flat
============================  ==========================================  ========  ========
input stream                  hold 105.5 ps (``s_axis_tdata[113]``)       32.2 ps   21.4 ps
``s_axis_tready``             early clock-to-output 212.9 ps              48.5 ps   40.0 ps
report stream                 early clock-to-output 212.3 ps              47.9 ps   39.2 ps
                              (``m_axis_tdata[52]``)
``m_axis_tready``             hold 97.3 ps                                40.4 ps   30.1 ps
``rst_n``                     hold 101.3 ps                               36.4 ps   25.6 ps
``scan_in``                   hold 111.2 ps (``scan_in[1]``)              26.6 ps   24.4 ps
``scan_out``                  early clock-to-output 254.6 ps              88.1 ps   79.5 ps
                              (``scan_out[0]``)
============================  ==========================================  ========  ========

The views check holds each model within 1.1 ps of flat timing at its corner
(run r019: setup within -0.01 to +0.37 ps at SS, clock-to-output within
-0.02 to +1.01 ps).

Reset
-----

``rst_n`` is synchronous to ``core_clk`` and active low. The block has no
synchronizer on it. The first register (``rst_pin_q``) samples the pin
directly, so the top must release the reset synchronously and meet the 270 ps
input budget above. Two more stages follow, and the internal reset reaches the
units three cycles after ``rst_n``. The rules seen at the ports are those of
the Surgeonfish-FPE interface, section Reset, and the specification, section
Reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When
     - At the ports
   * - ``rst_n`` low
     - must stay low for at least three cycles
   * - first three cycles after ``rst_n`` falls
     - a beat can still move on either stream, and the reset then discards it
   * - internal reset asserted, and the cycle after it ends
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0
   * - first cycle after ``rst_n`` rises
     - a beat presented here waits until TREADY rises, at least four cycles,
       and is then taken

A reset clears the open cell, the waiting cells, the cell being processed,
the report buffer, the configuration-loaded and seed-loaded flags and the
dropped-beat count. A report cut by the reset is not finished, and a sink
finds the next header by the beat number in bits [63:62]. After the reset the
source must send a configuration packet, and estimate beats are dropped and
counted until it arrives. The spectrum runs only once a seed packet has
arrived as well.

Scan
----

The block has full scan in eight chains of SDFH flops, 30,961 flops in all.
In ``shift`` the tester runs ``core_clk`` at 200 MHz (5 ns) with ``scan_en``
high, and ``scan_en`` must be held low throughout functional operation. The
RTL ties ``scan_out`` low and leaves ``scan_in`` unread, because the chains
are stitched in the layout and exist only in ``fpe_top.v``. The routed
netlist is equivalent to the RTL with ``scan_en`` at 0 (run r019).

=====  ===============  ================  ======  ===============
Chain  Input            Output            Flops   Output polarity
=====  ===============  ================  ======  ===============
0      ``scan_in[0]``   ``scan_out[0]``   3,871   1
1      ``scan_in[1]``   ``scan_out[1]``   3,870   0
2      ``scan_in[2]``   ``scan_out[2]``   3,870   0
3      ``scan_in[3]``   ``scan_out[3]``   3,870   0
4      ``scan_in[4]``   ``scan_out[4]``   3,870   0
5      ``scan_in[5]``   ``scan_out[5]``   3,870   0
6      ``scan_in[6]``   ``scan_out[6]``   3,870   0
7      ``scan_in[7]``   ``scan_out[7]``   3,870   0
=====  ===============  ================  ======  ===============

An SDFH has only a QN output, and each flop drives the next one's SI from QN,
so every stage inverts. The chain list ``fpe_scan_chains.txt`` gives each
flop in shift order with its polarity, which is 1 where the flop holds the
bit entered at ``scan_in`` inverted. The output polarity says whether a bit
leaves at ``scan_out`` inverted, so the odd chain 0 inverts and the others do
not. Pattern tools must take both from the list.

``scan_en`` drives 31,370 pins (the SE pin of every flop and the test enable
of 409 clock gates) through a port buffer and a tree of four levels: 999
BUFx4 leaves of up to 32 loads each under 66, 6 and 1 BUFx8. The SDCs hold
``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so no check of
the block times it. Launched at an ideal edge at the pin, it reaches its
loads 383.4 to 640.8 ps later at SS and 193.9 to 345.4 ps later at FF, the
earliest and latest arrivals with the SDC's derates (run r019,
``make port-table``). Switched at the end of the 2.5 ns shift budget after
the reference register's 236.4 ps, it therefore settles at its last load
about 1.6 ns before the next edge at SS. At FF its shortest path reaches a
load 339.6 ps after an ideal edge (145.7 + 193.9 ps), while the latest sink's
clock arrives at 175.0 ps, so it covers hold by more than 140 ps.

In ``shift`` the route gate reads +2,117.0 ps of setup at SS and +14.7 ps of
hold at FF (run r019).

Power
-----

VDD and VSS are pins of the LEF on M8 and M9. Each rail has straps of 1.7 um
at a 5.4 um pitch, with the two rails interleaved 2.7 um apart. The M9 straps
run north to south over the whole height (53 of VDD, 54 of VSS) and the M8
straps east to west (33 of each). Below them the block has its own straps on
M5 (0.12 um at 5.4 um), M6 (0.288 um at 2.7 um) and M7 (0.544 um at 5.4 um),
and over each COV bank and the seed table a denser macro grid (M5 at 1.08 um,
M6 at 1.35 um, M7 at 2.7 um) with vias from the macros' M4 bars up to M8
(specification, section Power). The SRAM macros take their supply from the
block's own grid and need nothing from the top.

The static IR analysis assumes the bump model of the specification, section
Bump model. Each rail has 5 x 3 bumps on a 50 um grid centred on the die,
with the VSS grid shifted 25 um in x and in y from the VDD grid. Each 16 um
pad feeds the three M9 straps of its rail under it at five points 4 um apart.
The modem top's bumps must feed the M9 straps at least as densely, or the
analysis must be run again with the real bumps.

The limit is 3% a rail, shared with the modem top's grid. The block keeps
2.4% or less on each rail, which leaves the top at least a fifth of the limit
(0.6%, 4.2 mV at 0.7 V):

====  ======================  ==========  ==============================
Rail  Static drop (run r019)  Block goal  Left for the top's grid (of 3%)
====  ======================  ==========  ==============================
VDD   2.30% (16.1 mV)         2.4%        0.70%
VSS   1.32% (9.3 mV)          2.4%        1.68%
====  ======================  ==========  ==============================

Release 1.0 left the top 0.02% on VDD (2.98%, run r013). The worst drop is
still at the supply pins of the east COV banks (COV bank 4 in the north-east
corner, 16.1 mV), 50 um east and 42 um north of the nearest VDD bump of the
model. Most of it is the macros' own current. The denser macro grid and the
denser core M6 and M7 cut the drop there; run r018 gives the drop map and
the grids that were tried.

The macros have no power views. The sign-off analysis takes each macro's
power from its Liberty view at the workload's activity, about 4.1 mW a macro
and nearly all of it clock pin power, and adds the macro power of the
specification:

===================  =====  ===================  ==================
Macro                Count  Specification, each  With Liberty, each
===================  =====  ===================  ==================
``fakeram_256x128``  4      2.0 mW               about 6.1 mW
``fakeram7_128x64``  10     0.9 mW               about 5.0 mW
``fakeram7_256x32``  1      0.5 mW               about 4.6 mW
===================  =====  ===================  ==================

So the 15 macros draw about 79 of the block's 120.7 mW at TT for the
workload (run r019), and the figures are pessimistic for the macros. Release
1.0's integration notes said that only the specification's figures were
used; that was wrong, and run r013's 120.8 mW had the same sum.

Estimates
---------

Some figures rest on assumptions rather than on views of the kit:

- The three SRAM macros have a typical timing view only, used at SS, TT and
  FF alike. The SDCs derate the macros by 10% either way (0.90 early, 1.10
  late) in place of the 5% of the cells, and every path to or from a macro
  rests on that derate.
- Static IR drop and power rest on the macros' Liberty power and the
  specification's macro powers above.
- The kit has no LVS deck, so LVS at sign-off traces metal and vias to the
  cells' pins and extracts no device.
- The kit has one set of extraction rules, so the SS and FF SPEF files hold
  the same values.

Weaknesses and open items
-------------------------

- Mutants. 24 of 30 are caught against a bar of 26 (runs r012 and r019),
  after three attempts: a unit test at four lanes, the reading of the six
  survivors with simulation probes (run r012), and a directed bench run with
  report stalls over the handover to the next cell (run r015) with each
  survivor's invariant written as an RTL assertion that every bench run
  checks (run r016). No input reached any survivor, but the assertions check
  simulated runs and are not a proof, and the item stays on the sign-off
  pending list (``signoff/pending``).
- Size. The design synthesizes to 141,632 cells and 30,961 registers at
  LANES = 8, against the plan's estimate of about 82,000 cells. The routed
  design holds 172,015 cells with taps and buffers (run r019). The plan's
  estimate would have given a die of about 244 x 153 um.
- Utilization. The routed cells take 66.75% of the die with the macros,
  against the floorplan check's bound of 67% (run r019). The netlist with
  its scan twins and the macros takes 62.01% of the frozen die, against a
  bound of 62.5%.
- Hold buffers. The routed design holds 15,036 hold buffers, a tenth of its
  cells. Most serve scan SI hops and were put in for the repair stages'
  margins, not for hold; run r020 breaks them down by class of endpoint.
- Hold at FF. The route gate reads +14.7 ps at FF in both modes, on a scan
  link inside lane 3's rotator, and sign-off reads +14.2 ps (run r019). Flat
  timing at a top may read hold inside the block 4 to 6 ps worse than the
  block alone. The models hold no internal path, so the top should time hold
  at FF flat with ``fpe_top.v`` and the SPEF.
- Setup at SS. The route gate reads +13.4 ps inside the lanes, and sign-off
  reads +18.6 ps in the functional mode (run r019).
- Clock skew. 48.8 ps at SS against the limit of 60 ps, up from 34.8 ps in
  release 1.0 (section Clock).
- Placement. The covariance builder and the subspace unit have no region and
  spill into the south strip beside the stream pins, which the plan kept for
  the streams. The port budgets are met as placed.

Views
-----

``make views`` builds the views into ``build/fpe/views/`` from the final
routed database. Nothing built is committed, so the top takes them from a
build of the signed-off commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fpe_top.gds``
     - layout with cells and fill merged
   * - ``fpe_top.lef``
     - abstract with the outline, 236 signal pins, VDD and VSS on M8 and M9,
       and obstructions on M1 to M7
   * - ``fpe_top_ss.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``fpe_top_ff.lib``
     - timing model at FF (0.77 V, 0 C)
   * - ``fpe_top_ss.spef``, ``fpe_top_ff.spef``
     - parasitics of the routed block
   * - ``fpe_top.v``
     - routed netlist without fill, decap and tap cells
   * - ``fpe_func.sdc``, ``fpe_shift.sdc``
     - constraints of both modes as written back by the timer, with the
       mean-arrival register named, so that they need no other file
   * - ``fpe.pins``
     - pin order of the south edge, one pin a line with its layer
   * - ``fpe_scan_chains.txt``
     - the eight chains in shift order, with each flop's polarity
   * - ``flat_ss.txt``, ``flat_ff.txt``
     - flat timing at every port at SS and FF, against which the models are
       checked
   * - ``check.txt``
     - the views check: sizes, pins, supplies, models against flat timing,
       SPEF, netlist and SDC ports, and the scan chains

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The file set, the outline, the pins, the LEF's supply shapes on M8 and M9
and its obstructions are unchanged. The logic is unchanged: since release 1.0 the RTL gained only
assertions, and the synthesized netlist is byte for byte the one without
them (run r016). What changed comes from the
new power grid below M8, which moved cells, the clock tree and the hold
buffers:

- GDS, SPEF and ``fpe_top.v``: a new layout with the denser grid, 172,015
  cells (171,364), of them 15,036 hold buffers (14,823).
- Models: the ``core_clk`` pin capacitance rose to 12.13 fF at SS and
  12.59 fF at FF (10.62 and 11.08 fF), and the minimum period to 665.0 ps at
  SS (660.0 ps). Port arcs moved with the clock tree: the input stream's
  worst setup fell from 113.5 to 93.1 ps, the report stream's worst
  clock-to-output rose from 448.8 to 467.0 ps (section Port timing).
- SDCs: the register that stands for the mean clock arrival is now
  ``u_lanes.g_lane[0].u_lane.u_rotator.stage2_carry[13]``
  (``u_lanes.g_lane[2].u_lane.g_accumulator[1].saved[54]`` before), at
  236.4 ps from an ideal edge at SS (229.6 ps).
- Clock: skew 48.8 ps at SS (34.8 ps), mean insertion 261.9 ps (254.0 ps).
- IR drop: 2.30% on VDD and 1.32% on VSS (2.98% and 1.89%), which leaves the
  top 0.70% of the 3% limit on VDD (0.02%).
