Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. The current hand-off is
release 1.6: a new layout in the frozen outline with release 1.5's function,
in which every SRAM macro's clock is gated on its request.

Unless a figure names another run or build, it comes from the release 1.6
build of commit ``8e96994`` (made in the working tree; runs r033 and r034
built the same ``final.def`` byte for byte): its routed layout, the clock tree stage's log,
the target checks and route gate, and ``make views``, ``make port-table``,
``make hold-buffers``, ``make gate-slack`` and ``make spare-table`` on that
build. Figures that only the sign-off gives come from run r033, the record
run, and run r034, the release run, which build the same layout from commit
``8e96994``. The commits after it change no stage input. Figures of earlier
releases name their runs. Up to release 1.5 the block was not signed off.
Every whole sign-off run up to run r031 ended open on the mutant score, and
the release runs failed on that item. Run r033 ended SIGNOFF OPEN on the mutant
score alone, and run r034 SIGNOFF FAIL on the mutant score and on its record
check, which compared the power with release 1.5's recorded 120.81 mW
because run r033 had not yet written its own rows.

Release 1.6
-----------

Release 1.6 has release 1.5's function. The peak count in bits [18:16] of the
report header, which ECO 2 made in metal alone, is now in the RTL (interface,
section Report stream). The workload takes 16,166 cycles a cell as before
(run r033: 16,166), and the pins and the LEF are unchanged. The change is
power. Each SRAM wrapper gates its macro's clock with fpe_clock_gate, whose
enable is the request without the stall and whose test enable is ``scan_en``
(specification, section Memories). An idle macro therefore gets no clock edge
in ``func``. The block was laid out anew from the RTL. For the top:

- The LEF ``fpe_top.lef`` and the pin-order file ``fpe.pins`` are release
  1.5's byte for byte. We compared both files of this build's views with
  those of release 1.5's views (run r031's layout), and ``fpe.pins`` with the
  flow's own, and the views check now fails on any other LEF. The outline, the
  pins, their order and layers, the supply
  shapes on M8 and M9 and the obstructions stand, so the top keeps its
  floorplan.
- Every mask is new, base layers included. Cells, their places, the clock
  tree, the fill and the routing all come from the new layout, so the top
  takes the whole GDS.
- Every other view is new, and the views must be taken together from release
  1.6's build: the GDS, both SPEF files, ``fpe_top.v``, both Liberty models,
  both SDCs and the chain list. The SDCs differ from release 1.5's only in
  the reference register of the port budgets. Every port delay (470 lines in
  ``fpe_func.sdc``, 468 in ``fpe_shift.sdc``) names the clock pin of
  ``u_lanes.g_lane[3].u_lane.operand_digits_xi[10]`` in place of
  ``u_lanes.g_lane[7].u_lane.stage5_carry_imag[25]``, and
  ``fpe_func_model.sdc`` is unchanged. The chains keep their ports, lengths
  and output polarities but were stitched again, so patterns written for
  release 1.5 do not apply (section Scan).
- The top sees nothing of the gated macro clocks at the pins. No pin, clock,
  mode or constraint is added, and the 15 gates sit inside the block behind
  ``core_clk``. The models' ``core_clk`` capacitance fell by 0.27 fF at both
  corners (section Clock). In ``func`` a macro is clocked only in cycles with
  a request. In ``shift`` ``scan_en`` holds the gates open, so the macros are
  clocked on every shift cycle with their enables low, as before. ``scan_en``
  must stay low in ``func`` as before, because held high it opens every gate
  and the macros draw their ungated power.
- The spare sets were placed again under the same rules: 226 full sets (205
  on the lattice and 21 for coverage), with every register within 13.77 um
  of a full set, against 228 sets in releases 1.4 and 1.5 (section Spare
  cells). None is used. The 20 spare cells that ECO 2 wired and the three
  cells that it left without a load do not exist in this layout.

Power and energy by mode
~~~~~~~~~~~~~~~~~~~~~~~~

Power is given at TT. In ``func`` it is the sign-off's figure on the workload,
the bench run ``+case=workload`` (38,708 cycles with the reset, two cells and
the bench's quiet tail). In ``shift`` it comes from ``make power-shift`` on
this build, in which the routed netlist shifts random bits at 200 MHz and the
power is read once every chain has filled. The macro figures rest on the
SRAMs' typical views and are estimates (section Estimates).

.. list-table::
   :header-rows: 1
   :widths: 14 34 28 24

   * - Mode
     - Figure
     - Release 1.6
     - Release 1.5 (run r031)
   * - ``func``
     - workload power
     - 71.08 mW (run r033)
     - 120.81 mW
   * - ``func``
     - leakage
     - 2.22 mW (run r033)
     - 2.22 mW
   * - ``func``
     - energy per cell of 16,166 cycles
     - 779 nJ
     - 1,324 nJ
   * - ``func``
     - energy per occasion of 64 cells
     - 49.9 uJ
     - 84.7 uJ
   * - ``shift``
     - power at 200 MHz
     - 39.7 mW, 10.0 mW of it in the macros
     - not measured
   * - ``shift``
     - energy per chain load of 3,871 cycles
     - 768 nJ
     - not measured

A cell of 16,166 cycles at 678 ps lasts 10.96 us, an occasion of 64 cells
back to back 701.5 us, and a chain load of 3,871 shift cycles at 5 ns
19.36 us. Each energy is the mode's mean power over that time. The
workload's mean includes the reset and the quiet tail, in which the gated
macros are idle, so it is a little low for a sustained stream. By the enable
counts the 15 macro clock pins draw 12.34 mW in the steady window against
10.33 mW over the run (specification, section Power, an estimate).

Before the layout, release 1.5's power breakdown and the enable counts gave
about 71.6 mW for the workload before the gates' own power, or 785 nJ a cell
and 50.2 uJ an occasion (an estimate). The sign-off configuration holds the
workload to at most 80.0 mW at TT, beside the locked limits. Each macro gate
left open adds about 3 mW, so a few of them fail the run.

In ``shift`` every macro is clocked on every cycle, as in release 1.5. By the
fakeram views (1.345 pJ on each clock edge) their clock pins take about
8.1 mW at 200 MHz, and the macros' leakage (1.93 mW in run r031) makes up the
rest of their 10.0 mW.

Release 1.5
-----------

Release 1.5 sets bits [18:16] of the report header (beat 0) to the number of
peaks that beats 2 and 3 report as valid, 0 to 4, and to 0 for a partial cell
and a cell without seeds (interface, section Report stream). Bits [20:19]
stay 0 and nothing else in the report changes. A sink that ignored bits
[20:16] of release 1.4's header needs no change, and release 1.6 keeps the
field.

Release 1.5 made the change as ECO 2, in metal alone on release 1.4's routed
design and its spare cells (run r031). M1 to M4 and V1 to V3 changed, while
every cell with its place and master, the fill, the clock tree, the pins,
the LEF, ``fpe.pins``, both SDCs and the chain list stayed release 1.4's. The
GDS, SPEF, netlist and models were new, and the port timing moved by 0.05 ps
at most. Twenty spare cells of three SLVT sets carried the new logic, and
three cells of release 1.4 were left without a load. Release 1.6's views
replace all of these.

Release 1.4
-----------

Release 1.4 reports the first path as the earliest peak whose energy is
greater than or equal to the threshold, and status bit [54] (no first path)
follows the same rule (interface, section Peaks). Release 1.3 made that
change as ECO 1 on release 1.2's routed database (run r027). Release 1.4
carries the rule in its RTL and was laid out anew in the same outline, with
release 1.3's LEF and ``fpe.pins`` byte for byte. Its SDCs named a new
reference register of the port budgets
(``u_lanes.g_lane[7].u_lane.stage5_carry_imag[25]``), its chains were
stitched again on its own placement, the spine gap between the lane columns
grew from 4 to 6 um (specification, section Lane slots), and the layout
gained the spare cells. Run r029 gives a cell area of 25,108 um2 and a wire
length of 931,235 um (24,908 um2 and 943,321 um for release 1.3, run r027).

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
15 SRAM clock pins hang on the register tree, each behind a clock gate of its
own (the wrapper's fpe_clock_gate, an ICGx1) and a buffer beside the macro
pin. The top only has to bring the edge to the pin.

==================  ================================  ==============
Model               ``core_clk`` capacitance          Minimum period
==================  ================================  ==============
``fpe_top_ss.lib``  12.599 fF (rise 12.03 to 12.60)   660.5 ps
``fpe_top_ff.lib``  13.059 fF (rise 12.49 to 13.05)   393.2 ps
==================  ================================  ==============

Release 1.5's models, on release 1.4's tree, had 12.865 and 13.324 fF and
665.3 and 394.2 ps.

The insertion delay below runs from the pin to the 30,961 registers and 15
SRAM clock pins. The first four columns come from the target checks, which
drive the pin through the BUFx4 that the SDC sets on every input. The models
count from an ideal edge at the pin instead. The port budgets count from the
register that the SDCs name as the mean arrival
(``u_lanes.g_lane[3].u_lane.operand_digits_xi[10]``), and the last column
gives its arrival from an ideal edge (``make port-table``, the midpoint of
its early and late arrival). TT has no port table.

======  ========  ========  ========  =======  ==========================
Corner  Earliest  Mean      Latest    Skew     Budget reference, ideal edge
======  ========  ========  ========  =======  ==========================
SS      251.2 ps  265.6 ps  286.6 ps  35.4 ps  238.9 ps
TT      186.1 ps  197.6 ps  214.9 ps  28.8 ps  not computed
FF      149.1 ps  159.2 ps  175.6 ps  26.4 ps  147.0 ps
======  ========  ========  ========  =======  ==========================

The skew limit is 60 ps at every corner, and the tree is built for 40 ps
(specification, section Clock tree budget). Against release 1.5 (33.0, 26.0
and 25.1 ps at SS, TT and FF, release 1.4's tree), the skew rose by 2.4 ps at
SS, 2.8 ps at TT and 1.3 ps at FF. The earliest register at SS and TT is
``u_decoder.in_data[119]``. The latest sink is
``u_lanes.g_lane[2].u_lane.read_real[2]`` at SS and the SRAM hold register
``u_cov_ram_0.u_port.hold_q[10]`` at TT and FF. The 15 SRAM clock pins lie
between 257.4 and 273.1 ps at SS (253.4 to 273.3 ps in release 1.5), among
the registers, which alone set the spread there.

The specification keeps the SRAMs from becoming the earliest sinks. At FF
``u_seed_ram`` is the earliest sink of the die (149.1 ps), as in release 1.5,
though the skew there stays at 26.4 ps. At SS and TT it comes 6.2 and 2.0 ps
after the earliest register.

The clock tree stage takes the 15 SRAM clock gates off ``core_clk`` before
the tree is built and places each beside its macro's clock pin, which it
drives through a buffer of its own. Once the tree is built, the timer chooses
the gate's feed (the input net of the nearest leaf of ungated registers, or
one of the three nets above it) and the buffer's size (BUFx4f to BUFx12f), so
that the macro pin arrives 4 ps before the median clock arrival of its
neighbours. These are the registers that launch into the SRAM's address,
data and enable pins and those that capture its read data. The lead helps
hold into the macros, whose inputs need 50 ps of hold, at a small cost in
setup into them (run r021). In release 1.1 every SRAM arrived 18 to 36 ps
after its neighbours.

The table gives each SRAM at SS. The buffer and the first four times come
from the clock tree stage's log, on placement wires, and the lead is the
median less the macro pin's arrival. The last column is the routed arrival
of the macro pin from the clock check.

===============  ========  ========  ========  ===========  =====  ========
SRAM             Buffer    Gate,     Pin,      Neighbours,  Lead   Routed
                           stage     stage     median       (ps)   pin
===============  ========  ========  ========  ===========  =====  ========
``u_seed_ram``   BUFx4f    196.2 ps  268.8 ps  275.6 ps     6.8    257.4 ps
``u_cov_ram_6``  BUFx8     201.7 ps  264.8 ps  273.0 ps     8.2    257.7 ps
``u_acc_ram_0``  BUFx8     203.1 ps  265.8 ps  273.1 ps     7.3    258.4 ps
``u_acc_ram_1``  BUFx8     205.4 ps  269.9 ps  278.1 ps     8.2    259.0 ps
``u_cov_ram_3``  BUFx12f   210.8 ps  270.8 ps  274.0 ps     3.2    259.4 ps
``u_cov_ram_7``  BUFx12f   210.9 ps  270.1 ps  274.2 ps     4.1    261.3 ps
``u_acc_ram_3``  BUFx12f   215.3 ps  274.1 ps  278.5 ps     4.4    261.9 ps
``u_acc_ram_2``  BUFx12f   212.8 ps  269.7 ps  273.6 ps     3.9    262.3 ps
``u_sub_ram_0``  BUFx12f   210.2 ps  270.5 ps  273.0 ps     2.5    265.1 ps
``u_cov_ram_5``  BUFx4f    197.9 ps  269.3 ps  275.0 ps     5.7    266.5 ps
``u_sub_ram_1``  BUFx12f   214.5 ps  275.6 ps  271.5 ps     -4.1   266.7 ps
``u_cov_ram_4``  BUFx4f    197.0 ps  268.3 ps  275.3 ps     7.0    267.5 ps
``u_cov_ram_2``  BUFx4f    204.6 ps  276.7 ps  276.8 ps     0.1    270.4 ps
``u_cov_ram_1``  BUFx4f    213.0 ps  285.3 ps  290.4 ps     5.1    272.6 ps
``u_cov_ram_0``  BUFx4f    211.6 ps  282.0 ps  282.1 ps     0.1    273.1 ps
===============  ========  ========  ========  ===========  =====  ========

At the stage 14 SRAMs lead their neighbours by 0.1 to 8.2 ps, and
``u_sub_ram_1`` trails its own by 4.1 ps (median lead 4.4 ps), since only four
feeds and four sizes are tried. Nine keep at least the 4 ps aimed for. In
release 1.5, with a buffer and no gate, the leads ran from -1.1 to 9.7 ps
(median 3.5 ps, release 1.4's build). The gate's clock pin leads its macro
pin by 56.9 to 72.6 ps at the stage, the delay of the gate and the buffer.
Every SRAM arrives 0.8 to 12.7 ps earlier on the routed layout than at the
stage, and the neighbours' routed median was not computed for this build.

The gate's lead is taken from the setup of its enable, the request, which
the wrapper drives ahead of the stall and of any hold buffer on the macro's
own enable. ``make gate-slack`` times each gate's enable on the routed design
in ``func``: the worst gate keeps +113.8 ps of setup at SS
(``u_acc_ram_3``) and +78.6 ps of hold at FF (``u_cov_ram_3``). In ``shift``
the gates are held open and only the sign-off times them (section Weaknesses
and open items).

``make hold-buffers`` counts 1,213 hold buffers on the routed design, 794 of
them on SRAM inputs (724 on data, 65 on address and 5 on enable pins),
against 1,281 and 797 in releases 1.4 and 1.5. On the paths into the SRAMs
that needed a buffer, it finds at FF the SRAM clock a median of 1.6 ps ahead
of the launching register on data pins (13.0 ps ahead to 5.6 ps behind),
0.9 ps behind it on address pins (4.4 ps ahead to 4.0 ps behind) and 2.0 ps
behind it on enable pins. In release 1.4 it was 3.6 ps ahead on data pins,
6.8 ps behind on address pins and 1.0 ps behind on enable pins.

Hold is repaired in the ECO stage on extracted wires. The clock tree and
global route stages repair setup only, and the ECO's hold repair keeps 20 ps
of setup slack. In this build the placement stage's setup repair also ran a
hold pass of its own and put 8 buffers on the inputs of
``u_decoder.in_data``. For the ECO's repair only, each class of endpoint gets
a margin on top of the SDC's 8 ps hold uncertainty (run r023):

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
the register named above, which at SS arrives 238.9 ps after an ideal edge at
the pin (236.0 ps for the register of releases 1.4 and 1.5), and the top
should balance the flops that face the block against it. In ``shift`` the SDC
gives every port half of the 5 ns period each way. The streams and the reset
are held steady while the chains shift, but they take the same 2.5 ns
budget.

In the tables, "left" is what the worst port keeps of the period after its
budget, the 20 ps setup uncertainty and the model's arc (the setup, or the
clock-to-output times the late derate of 1.05). The models are read at 0 ps
transitions on clock and data, and outputs at the SDC's load (4 fF, 10 fF on
the report stream) plus the pin's own capacitance. "Flat" is the worst slack
of the group in the block's own flat timing with the written SDC of its mode.
``make port-table`` computes every column from release 1.6's views.

.. list-table:: Setup at SS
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
     - setup 88.8 ps (``s_axis_tuser[5]``)
     - 60.3 ps
     - 32.4 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 430.3 ps, 451.8 ps derated
     - 175.1 ps
     - 171.9 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 457.9 ps (``m_axis_tdata[4]``), 480.8 ps derated
     - 76.2 ps
     - 62.0 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 7.3 ps
     - 71.8 ps
     - 44.0 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -68.3 ps
     - 217.3 ps
     - 189.6 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup 13.9 ps (``scan_in[1]``)
     - 2,227.2 ps
     - 2,200.0 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 520.7 ps (``scan_out[7]``), 546.7 ps derated
     - 2,172.2 ps
     - 2,158.4 ps

The timer derates the reference register's arrival like any clock path, late
where it launches an input and early where it captures an output (220.3 to
257.6 ps at SS). With the SDC's BUFx4 drivers as well, the block's own flat
check therefore reads 27.2 to 27.9 ps less than the arithmetic on every input
group, ``scan_in`` included, and 3.2 to 14.2 ps less on outputs, as the last
column shows. In releases 1.4 and 1.5 it read 27 to 29 ps less on the
functional inputs, 40 ps less on ``scan_in`` and 1 to 15 ps less on outputs.
Why the groups differ was not looked into. The input stream is the tightest
input group (60.3 ps left) and the report stream the tightest output group
(76.2 ps left). The worst setup path of the whole block at SS (+17.49 ps in
the route gate) lies in lane 5's rotator
(``u_lanes.g_lane[5].u_lane.u_rotator.stage2_carry[20]``).

Against release 1.5, the input stream lost 1.4 ps of left setup (61.7 to
60.3 ps). Its worst setup fell from 90.3 to 88.8 ps, but the reference
register arrives 2.9 ps later. The report stream lost 13.1 ps (89.3 to
76.2 ps), as its worst clock-to-output rose from 442.5 to 457.9 ps, and
``s_axis_tready`` lost 11.7 ps (186.8 to 175.1 ps). ``m_axis_tready`` gained
12.8 ps (59.0 to 71.8 ps), with its setup down from 23.0 to 7.3 ps. The arcs
moved with the new clock tree and placement, and the cause of each move was
not looked into.

The input setup grows with the data transition. At 40 ps the worst setup of
the input stream is 103.4 ps and at 80 ps it is 116.1 ps (read from the SS
model), which leaves 45.7 and 33.0 ps in the table's terms. An 80 ps edge
thus costs 27.3 ps of the 32.4 ps of the block's own check. The top must
drive ``s_axis_*`` with sharp edges.

Hold is read at FF from the same register, which arrives 147.0 ps after an
ideal edge there (141.4 ps for release 1.5's register), with the SDC's
minimum delay of 0 and 8 ps of hold uncertainty. Outputs take the models'
early clock-to-output times the early derate of 0.95.

============================  ==========================================  ========  ========
Ports                         Model at FF, worst port                     Left      Flat
============================  ==========================================  ========  ========
input stream                  hold 110.7 ps (``s_axis_tdata[89]``)        28.3 ps   20.6 ps
``s_axis_tready``             early clock-to-output 228.4 ps              62.0 ps   60.5 ps
report stream                 early clock-to-output 208.8 ps              43.3 ps   35.5 ps
                              (``m_axis_tdata[51]``)
``m_axis_tready``             hold 107.4 ps                               31.6 ps   21.7 ps
``rst_n``                     hold 102.1 ps                               36.9 ps   27.1 ps
``scan_in``                   hold 109.2 ps (``scan_in[2]``)              29.8 ps   27.0 ps
``scan_out``                  early clock-to-output 255.9 ps              88.1 ps   80.4 ps
                              (``scan_out[1]``)
============================  ==========================================  ========  ========

In release 1.5 the input stream kept 32.2 ps by the models and 22.6 ps flat,
and the report stream 49.5 and 44.9 ps. The views check holds each model
within 3 ps of flat timing at its corner. Release 1.6's models come within
0.4 ps: setup within +0.00 to +0.23 ps at SS and +0.00 to +0.13 ps at FF,
clock-to-output within -0.02 to +0.40 ps at SS and +0.11 to +0.30 ps at FF.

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
passes on the routed netlist of the views, and the equivalence check of the
build finds the routed netlist equivalent to the RTL with ``scan_en`` at 0.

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
The flops behind each of the 409 register clock gates follow each other, and
the 2,086 flops without a gate (run r024) are grouped by 25 um tiles, 479
groups in all (477 in releases 1.4 and 1.5). The groups are cut into the
eight chains from south to north and run from west to east within a chain. A
group that falls on a cut is split, so one gate can feed two chains. The tree
clusters the flops of each gate, so a shift hop inside one group meets hold
without a buffer. With the hold margins of run r023 the old serpentine order
still took 1,173 hold buffers on scan SI pins (run r024). The order by clock
gate took 43 in release 1.2 (run r025), 63 in release 1.4 and takes 56 in
release 1.6. The chain lengths and output polarities are those of releases
1.3 to 1.5, but release 1.6 stitched its chains on its own placement, so the
order is new and patterns written for release 1.5 do not apply.

An SDFH has only a QN output, and each flop drives the next one's SI from QN,
so every stage inverts. The chain list ``fpe_scan_chains.txt`` gives each
flop in shift order with its polarity, which is 1 where the flop holds the
bit entered at ``scan_in`` inverted. The output polarity says whether a bit
leaves at ``scan_out`` inverted, so the odd chain 0 inverts and the others do
not. Pattern tools must take both from the list.

``scan_en`` drives 31,385 pins (the SE pin of every flop and the test enable
of 424 clock gates, the 15 SRAM clock gates among them) through a port buffer
and a tree of four levels: 1,000 BUFx4 leaves of up to 32 loads each under
66, 6 and 1 BUFx8. The SDCs hold ``scan_en`` by case analysis (0 in
``func``, 1 in ``shift``), so no check of the block times it. Launched at an
ideal edge at the pin, it reaches its loads 383.0 to 634.7 ps later at SS and
198.3 to 338.5 ps later at FF, the earliest and latest arrivals with the
SDC's derates (``make port-table``). Switched at the end of the 2.5 ns shift
budget after the reference register's 238.9 ps, it therefore settles at its
last load about 1.6 ns before the next edge at SS. At FF its shortest path
reaches a load 345.3 ps after an ideal edge (147.0 + 198.3 ps), while the
latest sink's clock arrives at 175.6 ps, so it covers hold by more than
150 ps. Because ``scan_en`` also opens the SRAM clock gates, the macros are
clocked on every cycle while it is high.

In ``shift`` the route gate reads +2,124.4 ps of setup at SS and +5.04 ps of
hold at FF (+2,125.4 and +5.09 ps in release 1.5).

Spare cells
-----------

The block holds 226 full sets of spare cells, 2,260 cells with 224.1 um2 of
area. A set is one TIELOx1, TIEHIx1, AO32x1, OA222x2, OA332x1, AO332x1,
INVx1, NAND2x1, NOR2x1 and BUFx2 in one row. Every input is tied to the set's
TIELOx1 and every output is left open, and each cell is dont_touch and locked
in place. The spare stage placed the sets on release 1.6's placement by the
rules of releases 1.4 and 1.5, 205 on the lattice and 21 for coverage (204
and 24 before). The sets stand among the registers of their units, and every
register lies within 14 um (Manhattan) of each cell of its nearest full set
(13.77 um at most, 13.82 um in release 1.4). A unit's sets have the Vt that
its critical paths need (specification, section Spare cells). The counts
come from ``make spare-table``:

======================================================  ====  ============  ====
Unit                                                    Sets  Releases 1.4  Vt
                                                              and 1.5
======================================================  ====  ============  ====
covariance builder                                      59    56            SLVT
subspace unit                                           50    48            SLVT
stream units (decoder, accumulator, ACC buffer)         28    28            SLVT
spectrum and peak unit (with the seed table)            4     5             SLVT
lanes 0 to 7 (12, 11, 8, 9, 11, 12, 8 and 10 sets)      81    87            SLVT
control (sequencer, stall, reset registers, spine)      2     3             RVT
report unit                                             2     1             RVT
all                                                     226   228
======================================================  ====  ============  ====

In releases 1.4 and 1.5 the lanes held 12, 14, 9, 10, 11, 12, 8 and 11 sets.
The 226 sets leak 4.87 uW at TT with every input low, as tied.

The sets are there so that a change of function of ECO 1's size can be made
in metal alone. Such a change takes its cells from these sets and changes no
base layer of the block, so the top would take new metal and via layers and
new views on release 1.6's base. ECO 2 did so on release 1.4's sets (release
1.5, run r031). Release 1.6 uses none of its sets, and all 2,260 spare cells
are free.

The spare cells stand in ``fpe_top.v`` as instances
``spare_<unit>_<nnn>_<kind>`` on tie nets ``spare_<unit>_<nnn>_tie``, and in
the GDS and the SPEF. Their dont_touch flags are held in the block's database
and not in the views, so a top that reads the netlist flat must keep them
from being removed as unloaded logic.

Power grid and IR drop
----------------------

VDD and VSS are pins of the LEF on M8 and M9. Each rail has straps of 1.7 um
at a 5.4 um pitch, with the two rails interleaved 2.7 um apart. The M9 straps
run north to south over the whole height (53 of VDD, 54 of VSS) and the M8
straps east to west (33 of each). Below them the block has its own straps on
M5 (0.12 um at 5.4 um), M6 (0.288 um at 2.7 um) and M7 (0.544 um at 5.4 um),
and over each COV bank and the seed table a denser macro grid (M5 at 1.08 um,
M6 at 1.35 um, M7 at 2.7 um) with vias from the macros' M4 bars up to M8
(specification, section Power grid). The SRAM macros take their supply from
the block's own grid and need nothing from the top. The grid is unchanged
from release 1.1.

The static IR analysis assumes the bump model of the specification, section
Bump model. Each rail has 5 x 3 bumps on a 50 um grid centred on the die,
with the VSS grid shifted 25 um in x and in y from the VDD grid. Each 16 um
pad feeds the three M9 straps of its rail under it at five points 4 um apart.
The modem top's bumps must feed the M9 straps at least as densely, or the
analysis must be run again with the real bumps.

The limit is 3% a rail, shared with the modem top's grid. The block's goal
is 2.4% or less on each rail, which leaves the top at least a fifth of the
limit (0.6%, 4.2 mV at 0.7 V). The top keeps 3% less the block's drop:

====  ===================================  ======================  ==========
Rail  Static drop, release 1.6 (run r033)  Release 1.5 (run r031)  Block goal
====  ===================================  ======================  ==========
VDD   1.02% (7.1 mV)                       2.31% (16.1 mV)         2.4%
VSS   1.19% (8.3 mV)                       1.14% (8.0 mV)          2.4%
====  ===================================  ======================  ==========

Release 1.0 left the top 0.02% on VDD (2.98%, run r013). In run r025 the
worst drop was at the supply pins of the east COV banks (COV bank 4 in the
north-east corner, 16.1 mV), 50 um east and 42 um north of the nearest VDD
bump of the model. Most of it was the macros' own current. The denser macro
grid and the denser core M6 and M7 cut the drop there, and run r018 gives the
drop map and the grids that were tried.

The macros have no power views. The sign-off analysis takes each macro's
power from its Liberty view at the workload's activity and adds the macro
power of the specification. In release 1.5 every macro was clocked on every
cycle, and its clock pin alone drew 3.97 mW (run r031: 59.51 mW for the 15).
In release 1.6 the clock pin draws that power only in the macro's enabled
cycles. The last column scales it by each macro's enabled share of the
workload run (specification, section Power), an estimate:

=============================  =====  ===================  ============  ===============
Macros                         Count  Specification, each  Clock pin,    Clock pin,
                                                           release 1.5   release 1.6
=============================  =====  ===================  ============  ===============
``fakeram_256x128`` (ACC)      4      2.0 mW               3.97 mW       0.60 mW (15.1%)
``fakeram7_128x64`` (COV)      8      0.9 mW               3.97 mW       0.77 mW (19.3%)
``fakeram7_128x64`` (SUB 0)    1      0.9 mW               3.97 mW       1.33 mW (33.4%)
``fakeram7_128x64`` (SUB 1)    1      0.9 mW               3.97 mW       0.42 mW (10.6%)
``fakeram7_256x32`` (seed)     1      0.5 mW               3.97 mW       0.08 mW (2.0%)
=============================  =====  ===================  ============  ===============

The specification's fixed figures (17.5 mW for the 15 macros) thus outweigh
the clock pins (about 10.3 mW) in release 1.6's analysis, so the drop at the
macros rests more on those assumed figures than before. The macros' leakage
was 1.93 mW in run r031. The spare sets leak 4.87 uW of the block's leakage
(section Spare cells).

Estimates
---------

Some figures rest on assumptions rather than on views of the kit:

- The three SRAM macros have a typical timing view only, used at SS, TT and
  FF alike. The SDCs derate the macros by 10% either way (0.90 early, 1.10
  late) in place of the 5% of the cells, and every path to or from a macro
  rests on that derate.
- The saving from gating the macro clocks rests on the fakeram views'
  clock-pin energy, 1.345 pJ on each edge in every state, from the typical
  views only. Every macro power figure of section Release 1.6 (the workload
  in ``func``, the 10.0 mW of the macros in ``shift``, the 71.6 mW estimate)
  is as good as those views.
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
  pending list. Runs r025, r027, r029 and r031 give the same score with the
  same six survivors. Run r033 gives 24 of 30 on release 1.6's RTL, with
  the same six survivors, none in the new gate, and every control mutant
  caught.
- Stalls that begin on a read. The SRAM clock gates leave the stall out of
  their enable, so a stalled request still clocks its macro with the enable
  low (specification, section Memories). In the top-level bench only 4 of the
  15 SRAMs, the four ACC banks, see a stall of two cycles or more that begins
  on a read (``make test-stall-reads``, in the run ``+case=stall
  +sink_wait=4``). The stall rises only in the sequencer's REPORT state, when
  no COV, SUB or seed request is issued, so no bench run reaches the other
  eleven. The wrapper's unit bench covers stalls of 1, 2 and many cycles that
  begin on a read for all three wrapper types, gated and clocked, with the
  behavioural SRAM models and with models whose read data lasts one cycle of
  the free clock. The item is on the sign-off pending list.
- SRAM clock gates in ``shift``. ``make gate-slack`` times the 15 gates'
  enables in ``func`` only. In ``shift`` ``scan_en`` holds every gate open,
  and the flow's timer treats such a gate as passing no edge at its enable
  check, so the flow reports nothing there. Only the sign-off times the gates
  in that mode (run r033: the slack check passed 36 of 36 items, both modes at SS, TT
  and FF).
- SRAM clock lead. At the clock tree stage ``u_sub_ram_1`` trails its
  neighbours' median by 4.1 ps, and ``u_cov_ram_0`` and ``u_cov_ram_2`` lead
  theirs by 0.1 ps, against the 4 ps aimed for (section Clock). Hold into the
  macros is met with the hold buffers listed below, but the four feeds and
  four buffer sizes that the stage tries do not always reach the lead.
- Size. The design synthesizes to 141,624 cells by synthesis's own report
  (141,720 for release 1.4) and to 141,609 by the sign-off's count (141,705 in
  run r029), with 30,961 registers at LANES = 8, against the plan's estimate
  of about 82,000 cells. The routed design holds 160,018 cells with taps,
  buffers and the 2,260 spare cells (160,384 in release 1.4), as the finish
  stage counts them without fill and decap cells. The final DEF lists 334,182
  components, which are these cells, the 15 macros and the 174,149 fill and
  decap cells that the finish stage's log reports (158,965 in release 1.4).
  Run r033 gives a cell area of 25,029 um2 and a wire length of 947,689 um
  (25,108 um2 and 931,235 um for release 1.4, run r029). The plan's
  estimate would have given a die of about 244 x 153 um.
- Utilization. The routed cells, spares included, take 65.05% of the die
  with the macros, within the floorplan check's range of 61.5% to 67%
  (65.19% in release 1.4). The netlist with its scan twins and the macros
  takes 61.98% of the frozen die, and 62.40% with the spare cells, against a
  bound of 62.5% (61.97% and 62.39% in release 1.4).
- Hold buffers. The routed design holds 1,213 hold buffers, spares not
  counted (1,281 in releases 1.4 and 1.5, run r029, and 15,036 in release
  1.1, run r020), by class of endpoint as ``make hold-buffers`` counts them
  at FF:

  ======================  =======  ======================  ============
  Class                   Buffers  Below 0 before repair,  Releases 1.4
                                   of governing            and 1.5
  ======================  =======  ======================  ============
  SRAM data pins          724      173 of 455              743
  SRAM address pins       65       13 of 23                45
  SRAM enable pins        5        1 of 3                  9
  input ports             343      34 of 152               356
  scan SI pins            56       15 of 42                63
  D pins inside one unit  20       0 of 14                 65
  all                     1,213    236 of 689              1,281
  ======================  =======  ======================  ============

  The placement stage's setup repair put 8 of them, the setup repairs of the
  clock tree and global route stages 65 and 655, and the ECO's hold repair
  485 (0, 68, 796 and 417 in release 1.4). The 343 on input ports stay.
  Before repair only 34 of their 152 governing endpoints were below 0, but
  143 were below 15 ps, inside the input ports' margin of 19 ps. In release
  1.4 their capture registers, above all the 128 ``u_decoder.in_data``
  registers behind the clock gate ``u_decoder.u_in_gate.u_icg``, hung on a
  long and weak branch of the tree that is built for the frozen outline and
  arrived late against the reference register (run r022). In release 1.6
  one of them, ``u_decoder.in_data[119]``, is the earliest register at SS
  and TT, while the input stream's worst hold in the FF model rose from
  101.2 to 110.7 ps. How that branch lies in the new tree was not looked
  into. The input ports keep at least 20.6 ps of hold at FF in the block's
  flat timing (section Port timing).
- Hold at FF. The route gate reads +5.04 ps at FF in both modes, on a scan
  SI pin in lane 6's rotator (``u_lanes.g_lane[6].u_lane.u_rotator.chain_even[29]``),
  against +5.09 ps in release 1.5. The ECO's repair does not pad endpoints
  that meet their margin, so the worst endpoint lies about 2 ps above the
  3 ps margin of register pins. Sign-off's parasitics read hold on scan SI
  pins up to 5.5 ps worse than the flow's extraction (run r023), so this
  endpoint has little room. Sign-off reads +3.0 ps in ``func`` and +3.0 ps
  in ``shift`` (+4.3 ps in both modes in run r031).

  Paths inside the block keep their timing at the top, where the clock tree
  is the block's own, and the port margins cover flat timing at the top
  (section Clock). The models hold no internal path, so a top that wants to
  see hold inside the block must time it flat with ``fpe_top.v`` and the
  SPEF.
- Setup at SS. The route gate reads +17.49 ps in the functional mode, on
  ``u_lanes.g_lane[5].u_lane.u_rotator.stage2_carry[20]`` in lane 5's
  rotator, against +12.70 ps in the subspace unit in release 1.5. Sign-off
  reads +22.3 ps (+16.6 ps in run r031).
- Clock skew. 35.4 ps at SS (28.8 ps at TT, 26.4 ps at FF), within the 40 ps
  that the tree is built for and the limit of 60 ps, up from 33.0 ps in
  release 1.5 (section Clock).
- Placement. The covariance builder and the subspace unit have no region and
  spill into the south strip beside the stream pins, which the plan kept for
  the streams. The port budgets are met as placed.
- Spare cells. No metal-only change has been made on release 1.6's sets.
  ECO 2 on release 1.4's sets is the only measured case of their cost in
  wire and timing (run r031).

Views
-----

``make views`` builds the views into ``build/fpe/views/`` from the final
routed database. The views are not committed, so the top takes them from a
build of the release's commit. Every file below is new in release 1.6 but
the LEF, ``fpe.pins`` and ``fpe_func_model.sdc``, which are release 1.5's
byte for byte.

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
     - routed netlist with the spare cells, without fill, decap and tap cells
   * - ``fpe_func.sdc``, ``fpe_shift.sdc``
     - constraints of both modes as written back by the timer, with the
       mean-arrival register named, so that they need no other file
   * - ``fpe_func_model.sdc``
     - the functional SDC without its driving cells, from which the models
       were written
   * - ``fpe.pins``
     - pin order of the south edge, one pin a line with its layer
   * - ``fpe_scan_chains.txt``
     - the eight chains in shift order, with each flop's polarity
   * - ``flat_ss.txt``, ``flat_ff.txt``
     - flat timing at every port at SS and FF, against which the models are
       checked
   * - ``check.txt``
     - the views check: sizes, pins, supplies, models against flat timing,
       SPEF, netlist and SDC ports, the scan chains, and the LEF against
       release 1.5's by its SHA-256

Views of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins, the LEF's supply shapes on M8 and M9 and its
obstructions have not changed since release 1.0. Each release's views were
taken from its own build, and the figures below are kept for reference only.

Release 1.2 kept release 1.1's RTL, bench, constraints and grid. Its SRAM
clock hookup, hold repair and scan order gave a new layout of 158,224 cells,
1,096 of them hold buffers (172,015 and 15,036), a skew of 36.7 ps at SS
(48.8 ps), a new reference register
(``u_lanes.g_lane[7].u_lane.g_accumulator[0].total[51]``, 235.9 ps at SS)
and new models (``core_clk`` at 11.78 fF at SS, minimum period 661.7 ps).
VSS dropped 1.17% (1.32%), and the workload drew 120.84 mW at TT (run r025).

Release 1.1 changed no logic. The RTL gained only assertions, and the
synthesized netlist is byte for byte the one without them (run r016). The
new power grid below M8 moved cells, the clock tree and the hold buffers,
which gave 172,015 cells with 15,036 hold buffers, a skew of 48.8 ps at SS
(34.8 ps), a new reference register and models with 12.13 fF on
``core_clk`` at SS. The grid brought the drop to 2.30% on VDD and 1.32% on VSS (2.98% and 1.89%), which
left the top 0.70% of the 3% limit on VDD (0.02%).
