Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. The current hand-off is
release 1.3, which is release 1.2 with one functional ECO. Unless a figure
names another run, it comes from the routed layout of release 1.2: run r025,
``make signoff`` from a clean checkout of commit ``bf89541``, and its release
run r026. Figures from the views come from ``make views`` and ``make
port-table`` on that build. The section below gives what release 1.3 changes.
The block is not signed off: every whole sign-off run ends open on the mutant
score alone, and the release runs fail on that item.

Release 1.3
-----------

Release 1.3 reports the first path as the earliest peak whose energy is
greater than or equal to the threshold, because the measurement DSP programs
the threshold as the least energy that counts as a path. Status bit [54] (no
first path) follows the same rule. Release 1.2 and earlier took only a peak
strictly greater than the threshold, so a peak exactly at it was passed over
and, if it was the only one, bit 54 was set. The four peaks, every other
field and the timing at the ports are unchanged (doc/interface.rst, section
Peaks).

The change was made as ECO 1 on release 1.2's routed database (run r027): 21
cells added, the 22 cells of the old comparator removed, one buffer swapped to
another Vt of the same footprint, no cell moved, 90 nets rerouted. For the top:

- The LEF is byte for byte release 1.2's, so the floorplan of the top stands.
- Both SDCs, the pin order and the scan chain list are unchanged.
- The Liberty models differ by at most 0.03 ps in any arc, and the area by
  0.015 um2. The port table of the ECO's views is within 0.1 ps of release
  1.2's in every column.
- The GDS, SPEF and netlist change in the peak unit, and must be taken
  together from the release 1.3 views (``make eco-views``, in
  ``build/eco1/views``).
- The sign-off figures of release 1.3 (run r027) equal release 1.2's: setup
  +21.5 ps at SS and hold +4.0 ps at FF in both modes, port budgets met in
  both modes, static IR drop 2.30% on VDD and 1.17% on VSS, workload power
  120.84 mW at TT, clock skew 36.7 ps at SS (own check). The wire length
  grew by 98 um to 943,321 um. The whole run ended open on the mutant score
  alone, and the release run (run r028) failed on that item.

The rest of these notes gives release 1.2's figures, which release 1.3 keeps
within those differences.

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
15 SRAM clock pins hang on the register tree, each on a buffer of its own. The
latest sink at SS and TT is a register of the covariance builder
(``u_covariance.tag_valid_q[0]``), and at FF a register in the port logic of
ACC bank 1 (``u_acc_ram_1.u_port.stall_q``). The top only has to bring the
edge to the pin.

==================  ================================  ==============
Model               ``core_clk`` capacitance          Minimum period
==================  ================================  ==============
``fpe_top_ss.lib``  11.781 fF (rise 11.21 to 11.78)   661.7 ps
``fpe_top_ff.lib``  12.241 fF (rise 11.67 to 12.24)   387.1 ps
==================  ================================  ==============

The insertion delay below runs from the pin to the 30,961 registers and 15
SRAM clock pins (run r025). The first four columns come from the target
checks, which drive the pin through the BUFx4 that the SDC sets on every
input. The models count from an ideal edge at the pin instead. The port
budgets count from the register that the SDCs name as the mean arrival
(``u_lanes.g_lane[7].u_lane.g_accumulator[0].total[51]``), and the last
column gives its arrival from an ideal edge (``make port-table``, the
midpoint of its early and late arrival). TT has no port table.

======  ========  ========  ========  =======  ==========================
Corner  Earliest  Mean      Latest    Skew     Budget reference, ideal edge
======  ========  ========  ========  =======  ==========================
SS      248.2 ps  261.4 ps  284.9 ps  36.7 ps  235.9 ps
TT      181.0 ps  193.4 ps  215.2 ps  34.2 ps  not computed
FF      143.3 ps  155.2 ps  175.7 ps  32.4 ps  142.3 ps
======  ========  ========  ========  =======  ==========================

The skew limit is 60 ps at every corner, and the tree is built for 40 ps
(specification, section Clock tree budget). Against release 1.1 (run r019:
48.8, 35.0 and 32.7 ps at SS, TT and FF) the skew fell by 12.1 ps at SS and
by less than 1 ps at TT and FF. In release 1.1 the latest sink at SS was an
SRAM clock pin at 296.3 ps, and the 15 SRAM clock pins lay between 275.1 and
296.3 ps. They now lie among the registers, which alone set the spread. The
earliest register at SS is at 248.2 ps (247.4 ps before) and the latest at
284.9 ps.

The specification keeps the SRAMs from becoming the earliest sinks. At FF
``u_cov_ram_3`` is the earliest sink of the die (143.3 ps), though the skew
there stays at 32.4 ps. At SS and TT it comes 3.1 and 1.7 ps after the
earliest register.

Each SRAM clock pin has a buffer of its own beside it. At the clock tree stage
the timer chooses the buffer's feed (the input net of the nearest leaf of
ungated registers, or the net above it) and its size (BUFx4f to BUFx12f), so
that the pin arrives 4 ps before the median clock arrival of its neighbours.
These are the registers that launch into the SRAM's address, data and enable
pins and those that capture its read data. The lead helps hold into the
macros, whose inputs need 50 ps of hold, at a small cost in setup into them
(run r021). In release 1.1 every SRAM arrived 18 to 36 ps after its
neighbours.

The table gives each SRAM at SS in run r025. The buffer and the first two
times come from the clock tree stage's log, on placement wires, and the lead
is their difference. The last column is the routed arrival from the clock
check.

===============  ========  ===============  ==================  =====  ========
SRAM             Buffer    Stage, arrival   Neighbours, median  Lead   Routed
                                                                (ps)
===============  ========  ===============  ==================  =====  ========
``u_cov_ram_3``  BUFx4f    258.3 ps         268.4 ps            10.1   251.3 ps
``u_acc_ram_0``  BUFx6f    265.9 ps         269.7 ps            3.8    252.4 ps
``u_seed_ram``   BUFx8     263.5 ps         269.1 ps            5.6    253.5 ps
``u_acc_ram_1``  BUFx8     264.9 ps         270.0 ps            5.1    257.5 ps
``u_cov_ram_4``  BUFx4f    266.5 ps         271.9 ps            5.4    257.7 ps
``u_sub_ram_0``  BUFx4f    263.8 ps         275.0 ps            11.2   258.4 ps
``u_sub_ram_1``  BUFx4f    259.1 ps         267.2 ps            8.1    258.4 ps
``u_cov_ram_5``  BUFx4f    266.8 ps         271.6 ps            4.8    258.6 ps
``u_cov_ram_7``  BUFx4f    264.2 ps         266.7 ps            2.5    259.4 ps
``u_cov_ram_6``  BUFx4f    267.4 ps         270.0 ps            2.6    260.4 ps
``u_acc_ram_2``  BUFx4f    262.1 ps         267.5 ps            5.4    261.1 ps
``u_cov_ram_2``  BUFx12f   263.5 ps         268.9 ps            5.4    262.5 ps
``u_acc_ram_3``  BUFx12f   266.6 ps         271.1 ps            4.5    266.8 ps
``u_cov_ram_1``  BUFx6f    274.0 ps         277.5 ps            3.5    271.1 ps
``u_cov_ram_0``  BUFx6f    279.1 ps         280.5 ps            1.4    271.9 ps
===============  ========  ===============  ==================  =====  ========

At the stage the SRAMs lead their neighbours by 1.4 to 11.2 ps (median
5.1 ps), since only two feeds and four sizes are tried. Every SRAM arrives
earlier on the routed layout than at the stage, and the neighbours' routed
median was not computed for this build. On the paths into the SRAMs that
needed a hold buffer, ``make hold-buffers`` at FF finds the SRAM clock a
median of 3.2 ps ahead of the launching register on data pins (15.0 ps ahead
to 7.4 ps behind), 6.7 ps ahead on address pins and 4.9 ps ahead on enable
pins (run r025).

Hold is repaired once, in the ECO stage on extracted wires. The clock tree
and global route stages repair setup only, and the ECO's hold repair keeps
20 ps of setup slack. For the repair only, each class of endpoint gets a
margin on top of the SDC's 8 ps hold uncertainty (run r023):

=========================  ===========  ===============================================
Endpoints                  Margin       Reason
=========================  ===========  ===============================================
register D and SI pins     3 ps         sign-off's parasitics read hold up to 2.9 ps
                                        worse than the flow's extraction (0.1% tail)
SRAM inputs                8 ps         the same difference reaches 7.6 ps on macro pins
input ports                3 + 16 ps    10 ps for the repair's own port reference
                                        register, 6 ps for flat timing at the top
output ports               3 + 6 ps     flat timing at the top
=========================  ===========  ===============================================

Only the port margins concern the top. They assume that flat timing at the
modem top reads port paths 4 to 6 ps worse than the block alone. Paths inside
the block keep the block's own tree at the top, so their margins cover only
the difference between the flow's extraction and sign-off's. The written
SDCs, and the port tables below, carry none of these margins.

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
the register named above, which at SS arrives 235.9 ps after an ideal edge at
the pin (236.4 ps in release 1.1), and the top should balance the flops that
face the block against it. In ``shift`` the SDC gives every port half of the
5 ns period each way. The streams and the reset are held steady while the
chains shift, but they take the same 2.5 ns budget.

In the tables, "left" is what the worst port keeps of the period after its
budget, the 20 ps setup uncertainty and the model's arc (the setup, or the
clock-to-output times the late derate of 1.05). The models are read at 0 ps
transitions on clock and data, and outputs at the SDC's load (4 fF, 10 fF on
the report stream) plus the pin's own capacitance. "Flat" is the worst slack
of the group in the block's own flat timing with the written SDC of its mode.
``make port-table`` computes every column from the views (run r025).

.. list-table:: Setup at SS (run r025)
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
     - setup 99.1 ps (``s_axis_tuser[5]``)
     - 53.0 ps
     - 22.6 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 416.3 ps, 437.2 ps derated
     - 186.7 ps
     - 172.1 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 446.4 ps (``m_axis_tlast``), 468.8 ps derated
     - 85.1 ps
     - 76.0 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 26.1 ps
     - 56.0 ps
     - 24.2 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -41.9 ps
     - 194.0 ps
     - 165.8 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup -25.7 ps (``scan_in[5]``)
     - 2,269.8 ps
     - 2,243.5 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 508.7 ps (``scan_out[6]``), 534.1 ps derated
     - 2,181.8 ps
     - 2,177.2 ps

The timer derates the reference register's arrival like any clock path, late
where it launches an input and early where it captures an output (216.8 to
255.0 ps at SS). With the SDC's BUFx4 drivers as well, the block's own flat
check therefore reads 26 to 32 ps less than the arithmetic on inputs and 5 to
15 ps less on outputs, as the last column shows. In release 1.1 the outputs
read 15 to 16 ps less, and why they now differ by group was not looked into.
The report stream is the tightest output group and the input stream the
tightest input group. The worst setup path of the whole block at SS
(+16.3 ps in the route gate) lies in the subspace unit's reciprocal square
root.

Against release 1.1 (run r019) the input stream lost 5.4 ps of left setup
(58.4 to 53.0 ps), because its worst setup grew from 93.1 to 99.1 ps. The
report stream gained 21.0 ps (64.1 to 85.1 ps), as its worst clock-to-output
fell from 467.0 to 446.4 ps. ``m_axis_tready`` lost 23.6 ps (79.6 to
56.0 ps), with its setup into the enable of the report's output clock gate
up from 1.9 to 26.1 ps. The arcs moved with the clock tree, and the cause of
each move was not looked into.

The input setup grows with the data transition. At 40 ps the worst setup of
the input stream is 111.0 ps and at 80 ps it is 119.8 ps (read from the SS
model of run r025), which leaves 41.1 and 32.3 ps in the table's terms. An
80 ps edge thus costs 20.7 ps, nearly all of the 22.6 ps of the block's own
check. The top must drive ``s_axis_*`` with sharp edges.

Hold is read at FF from the same register, which arrives 142.3 ps after an
ideal edge there, with the SDC's minimum delay of 0 and 8 ps of hold
uncertainty. Outputs take the models' early clock-to-output times the early
derate of 0.95.

============================  ==========================================  ========  ========
Ports                         Model at FF, worst port (run r025)          Left      Flat
============================  ==========================================  ========  ========
input stream                  hold 105.8 ps (``s_axis_tdata[103]``)       28.4 ps   21.1 ps
``s_axis_tready``             early clock-to-output 219.1 ps              57.9 ps   50.2 ps
report stream                 early clock-to-output 208.7 ps              48.0 ps   43.3 ps
                              (``m_axis_tdata[51]``)
``m_axis_tready``             hold 90.8 ps                                43.5 ps   35.2 ps
``rst_n``                     hold 97.5 ps                                36.7 ps   27.0 ps
``scan_in``                   hold 110.3 ps (``scan_in[3]``)              23.9 ps   23.6 ps
``scan_out``                  early clock-to-output 235.6 ps              73.6 ps   68.9 ps
                              (``scan_out[3]``)
============================  ==========================================  ========  ========

The views check holds each model within 0.5 ps of flat timing at its corner
(run r025: setup within +0.00 to +0.31 ps at SS and +0.00 to +0.15 ps at FF,
clock-to-output within -0.01 to +0.39 ps at SS and +0.17 to +0.41 ps at FF).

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
are stitched in the layout and exist only in ``fpe_top.v``. The scan check
passes on the routed netlist, and the routed netlist is equivalent to the RTL
with ``scan_en`` at 0 (run r025).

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

The chains are stitched after the first global placement, by clock gate.
The flops behind each of the 409 clock gates follow each other, and the
2,086 flops without a gate (run r024) are grouped by 25 um tiles, 475 groups
in all (run r025). The groups are cut into the eight chains from south to
north and run from west to east within a chain. A group that falls on a cut
is split, so one gate can feed two chains. The tree clusters the flops of
each gate, so a shift hop inside one group meets hold without a buffer. With
this release's hold margins the old serpentine order still took 1,173 hold
buffers on scan SI pins (run r024), and the new order takes 43 (run r025).
The chain lengths and output polarities are those of release 1.1, but the
order is new, and patterns written for release 1.1 do not apply.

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
loads 384.0 to 629.4 ps later at SS and 196.2 to 331.2 ps later at FF, the
earliest and latest arrivals with the SDC's derates (run r025,
``make port-table``). Switched at the end of the 2.5 ns shift budget after
the reference register's 235.9 ps, it therefore settles at its last load
about 1.6 ns before the next edge at SS. At FF its shortest path reaches a
load 338.5 ps after an ideal edge (142.3 + 196.2 ps), while the latest sink's
clock arrives at 175.7 ps, so it covers hold by more than 150 ps.

In ``shift`` the route gate reads +2,114.6 ps of setup at SS and +4.85 ps of
hold at FF (run r025).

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

The grid is unchanged from release 1.1. The figures below come from the
sign-off of run r025.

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
Rail  Static drop (run r025)  Block goal  Left for the top's grid (of 3%)
====  ======================  ==========  ==============================
VDD   2.30% (16.1 mV)         2.4%        0.70%
VSS   1.17% (8.2 mV)          2.4%        1.83%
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

So the 15 macros draw about 79 of the block's 120.8 mW at TT for the
workload (run r025; 120.7 mW in release 1.1), and the figures are pessimistic for the macros. Release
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
  pending list (``signoff/pending``). Run r025 gives the same score with the
  same six survivors.

- Size. The design synthesizes to 141,632 cells and 30,961 registers at
  LANES = 8 (run r025), against the plan's estimate of about 82,000 cells.
  The routed design holds 158,224 cells with taps and buffers (run r025,
  172,015 in release 1.1), as the finish stage counts them without fill and
  decap cells. The final DEF lists 319,614 components, which are these
  cells, the 15 macros and the 161,375 fill and decap cells that the finish
  stage's log reports. The plan's estimate would have given a die of about
  244 x 153 um.
- Utilization. The routed cells take 64.82% of the die with the macros,
  within the floorplan check's range of 61.5% to 67% (run r025, 66.75% in
  release 1.1). The netlist with its scan twins and the macros takes 62.01%
  of the frozen die, against a bound of 62.5%.
- Hold buffers. The routed design holds 1,096 hold buffers (15,036 in
  release 1.1, run r020), by class of endpoint as ``make hold-buffers``
  counts them at FF (run r025):

  ======================  =======  ===========================================
  Class                   Buffers  Endpoints below 0 before repair, governing
  ======================  =======  ===========================================
  SRAM data pins          656      144 of 511
  SRAM address pins       27       8 of 23
  SRAM enable pins        6        0 of 6
  input ports             351      121 of 151
  scan SI pins            43       7 of 39
  D pins inside one unit  13       0 of 13
  all                     1,096    280 of 743
  ======================  =======  ===========================================

  The placement stage put 2 of them, the setup repairs of the clock tree and
  global route stages 70 and 475, and the ECO's hold repair 549. The 351 on
  input ports stay. Their capture registers (above all the 128
  ``u_decoder.in_data`` registers behind the clock gate
  ``u_decoder.u_in_gate.u_icg``) hang on a long and weak branch of the tree
  that is built for the frozen outline, and arrive late against the
  reference register. None of three attempts on the tree helped (run r022).
  The only move large enough to matter, feeding the gate one level higher,
  made those registers the earliest sinks of the die and lifted the skew at
  SS to 43.4 ps, past the 40 ps goal. The input ports keep at least 21.1 ps
  of hold at FF in the block's flat timing (section Port timing).
- Hold at FF. The route gate reads +4.85 ps at FF in both modes, on a scan
  SI pin in the covariance builder (``u_covariance.op_release_q[1]``),
  against +14.7 ps in release 1.1. The ECO's repair no longer pads endpoints
  that meet their margin, and the worst endpoint now lies just above the
  3 ps margin of register pins. Sign-off's parasitics read hold on scan SI
  pins up to 5.5 ps worse than the flow's extraction (run r023), so this
  endpoint has little room. Sign-off reads +4.0 ps in both modes (run r025).

  Paths inside the block keep their timing at the top, where the clock tree
  is the block's own, and the port margins cover flat timing at the top
  (section Clock). The models hold no internal path, so a top that wants to
  see hold inside the block must time it flat with ``fpe_top.v`` and the
  SPEF.
- Setup at SS. The route gate reads +16.3 ps in the functional mode, on
  ``u_subspace.u_gs.u_rsqrt.product[38]`` in the subspace unit, against
  +13.4 ps in release 1.1. Sign-off reads +21.5 ps (run r025, +18.6 ps in
  release 1.1).

- Clock skew. 36.7 ps at SS (34.2 ps at TT, 32.4 ps at FF), within the 40 ps
  that the tree is built for and the limit of 60 ps, down from 48.8 ps in
  release 1.1 (section Clock).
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

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The file set, the outline, the pins, the LEF's supply shapes on M8 and M9,
its obstructions and the power grid are unchanged. The RTL, the bench and the
constraints are unchanged, and synthesis gives the same 141,632 cells. What
changed comes from the SRAM clock hookup, the hold repair and the scan order,
which moved cells, the clock tree and the hold buffers:

- GDS, SPEF and ``fpe_top.v``: a new layout with 158,224 cells (172,015), of
  them 1,096 hold buffers (15,036).
- Models: the ``core_clk`` pin capacitance fell to 11.78 fF at SS and
  12.24 fF at FF (12.13 and 12.59 fF), and the minimum period to 661.7 ps at
  SS and 387.1 ps at FF (665.0 and 389.2 ps). Port arcs moved with the clock
  tree. The input stream's worst setup rose from 93.1 to 99.1 ps and
  ``m_axis_tready``'s from 1.9 to 26.1 ps. The report stream's worst
  clock-to-output fell from 467.0 to 446.4 ps and ``scan_out``'s from 538.2
  to 508.7 ps (section Port timing).
- SDCs: the register that stands for the mean clock arrival is now
  ``u_lanes.g_lane[7].u_lane.g_accumulator[0].total[51]``
  (``u_lanes.g_lane[0].u_lane.u_rotator.stage2_carry[13]`` before), at
  235.9 ps from an ideal edge at SS (236.4 ps).
- Clock: skew 36.7 ps at SS (48.8 ps), mean insertion 261.4 ps (261.9 ps),
  SRAM clock pins at 251.3 to 271.9 ps at SS (275.1 to 296.3 ps).
- ``fpe_scan_chains.txt``: the same eight chains with the same lengths and
  output polarities, in a new order that keeps the flops of each clock gate
  together (section Scan).
- IR drop: VDD 2.30% as before, VSS 1.17% (1.32%). Workload power at TT
  120.84 mW (120.71 mW), with leakage 2.20 mW (2.15 mW).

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
