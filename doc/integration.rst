Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. The current hand-off is
release 1.10: a new layout in the frozen outline that mends a function defect
of release 1.9, with the same pins and LEF.

Unless a figure names another run or build, it comes from release 1.10's
build of the RTL of commit ``3f56ab7`` in the working checkout: its routed
layout, the clock tree stage's log, the target checks, the route gate, and
``make views``, ``make port-table``, ``make hold-buffers``, ``make
gate-slack`` and ``make spare-table`` on that build. Its layout is byte for
byte that of run r046, the sign-off run on a clean checkout of the same RTL
(``final.def`` with MD5 ``30ff77ab6293bc3d80b788fae96d5c40`` in both).
Figures that only the sign-off gives come from run r046. Figures of earlier
releases name their runs. The block is not signed off (section Weaknesses
and open items).

Release 1.10
------------

Release 1.10 changes what the block reports in most cells, so a sink or a
model of the top must take release 1.10's interface. The change mends a
defect of release 1.9: four clean paths 5 to 8 positions apart at N = 36
lost their fourth path, and six cells of the bench case ``four_paths`` fail
on release 1.9's RTL (specification, section RTL freeze).

- A dropped subspace column is replaced in the next product by a unit
  vector, and after the last product a probe of what the subspace leaves out
  decides which of columns 1 to 3 stay (interface, section Orthogonal
  iteration). The interface gives the range of power by N and iterations,
  now also for N of 36 to 47: four paths 5 to 8 positions apart, the
  earliest up to 10 dB below.
- The probe drops columns that hold only noise or rounding, so most cells
  report other values than in release 1.9, and in the sweep's cells of one
  to three paths fewer first paths are wrong.
- The workload takes 17,460 cycles a cell (release 1.9: 15,494), and the
  longest cell of eight iterations 17,518, against the goal of 17,850. A
  cell of fewer than eight iterations that keeps a copy late gets one more
  product, about 930 cycles.

For the top:

- The LEF ``fpe_top.lef`` and the pin-order file ``fpe.pins`` are release
  1.5's byte for byte, as in releases 1.6 to 1.9, so the top keeps its
  floorplan.
- Every mask is new, and every other view must be taken together from
  release 1.10's build: the GDS, both SPEF files, ``fpe_top.v``, both Liberty
  models, both SDCs and the chain list. The port budgets of the SDCs now name
  the clock pin of ``u_covariance.u_recursion.cov_addr[8]`` as the mean
  arrival, 245.1 ps after an ideal edge at SS (section Clock).
- Release 1.10 has 31,062 flops, 57 more than release 1.9, all in the
  subspace unit. The chains and their order are new (section Scan).
- The spare sets were placed again: 230 full sets (section Spare cells).

Release 1.9
-----------

Release 1.9 changes what the block reports in some cells of four paths, so a
sink or a model of the top must take release 1.9's interface. The change
mends a defect of release 1.8, and five cells of the bench case
``four_paths`` fail on release 1.8's RTL (specification, section RTL
freeze):

- A copy of a dropped subspace column keeps the start's limit of 2^-22, not
  2^-16, so a path that the start left out comes back over the same range of
  power as a start column keeps it. A copy that Gram-Schmidt keeps is
  checked in the next product against the largest column energy, and a copy
  kept in one of the last two configured products gets one more product
  (interface, section Orthogonal iteration). The interface gives the range
  of power by N and iterations: 25 dB from three iterations at N of 64 or
  more. Release 1.8 lost an earliest path more than about 20 dB below the
  others on a singular start, and at N = 36 one 6 dB below.
- Cells in which no copy is kept report what release 1.8 reports. Only the
  ``four_paths`` case's expected beats changed.
- The workload keeps no copy and still takes 15,494 cycles a cell. A cell
  that gets the extra product takes about 930 cycles more, about 16,980 at
  most for eight iterations.

For the top:

- The LEF ``fpe_top.lef`` and the pin-order file ``fpe.pins`` are release
  1.5's byte for byte, as in releases 1.6 to 1.8, so the top keeps its
  floorplan.
- Every mask is new, and every other view must be taken together from
  release 1.9's build: the GDS, both SPEF files, ``fpe_top.v``, both Liberty
  models, both SDCs and the chain list. The port budgets of the SDCs now name
  the clock pin of ``u_decoder.cell_open`` as the mean arrival, 229.7 ps
  after an ideal edge at SS.
- Release 1.9 has 31,005 flops, 33 more than release 1.8. Chains 0 to 4 now
  hold 3,876 flops and do not invert, chains 5 to 7 hold 3,875 and invert,
  and the order is new (section Scan).
- A coverage spare set now serves nearby strays together (section Spare
  cells), and the sets were placed again: 232 full sets.
- The input stream and ``rst_n`` keep 24.8 and 27.0 ps of hold at FF in the
  block's own flat timing, so the flat check at the top that release 1.8
  asked for on them is no longer needed (section Port timing).

Release 1.8
-----------

Release 1.8 changes what the block reports in some cells, so a sink or a
model of the top must take release 1.8's interface. The change mends a
defect of release 1.7, and the bench case ``four_paths`` fails on release
1.7's RTL (specification, section RTL freeze):

- When Gram-Schmidt drops a subspace column, the next product copies a
  column of R16 into it again, column (j_c + t) mod 32 in product t, with a
  drop limit of 2^-16 (replaced in release 1.9). Release 1.7 left a dropped
  column at zero for the rest of the cell, so four clean paths whose start
  columns are singular or nearly so (offsets 0, 32, 64 and 96, or 0, 16, 32
  and 48, or 0, 57, 142 and 199) lost the earliest path. Release 1.8 keeps
  it.
- Cells of one iteration, and cells in which Gram-Schmidt drops no column
  before the last iteration, report exactly what release 1.7 reports. Other
  cells of two or more iterations can report other values. Every expected
  beat of the bench cases was written again from the model.
- A copied column takes 4 lane ops a pass instead of 128. The workload's
  cells of two paths drop columns, so the workload takes 15,494 cycles a cell
  (16,166 in release 1.7).

For the top:

- The LEF ``fpe_top.lef`` and the pin-order file ``fpe.pins`` are release
  1.5's byte for byte, as in releases 1.6 and 1.7 (the views check fails on
  any other LEF), so the top keeps its floorplan.
- Every mask is new, and every other view must be taken together from
  release 1.8's build: the GDS, both SPEF files, ``fpe_top.v``, both Liberty
  models, both SDCs and the chain list. The port budgets of the SDCs now name
  the clock pin of ``u_lanes.g_lane[3].u_lane.stage5_carry_imag[0]`` as the
  mean arrival, 220.8 ps after an ideal edge at SS (244.0 ps for release
  1.7's register).
- Release 1.8 has ten flops more, the subspace unit's records of dropped and
  copied columns. The chains keep their ports, but chains 0 to 3 now hold
  3,872 flops and do not invert, chains 4 to 7 hold 3,871 and invert, and the
  order is new. Patterns written for release 1.7 do not apply (section Scan).
- When the nearest leaf's branch gives an SRAM clock pin no lead on its
  neighbours, the clock tree stage now tries the branches of the next three
  leaves by distance (section Clock). The spine gap of the lane slots is
  8 um instead of 6 um (specification, section Lane slots).
- The spare sets were placed again under the same rules, 227 full sets this
  time (section Spare cells).
- The input stream and ``rst_n`` keep only about 3 ps of hold at FF in the
  block's own flat timing, so the top must check hold on them flat (section
  Port timing).

Release 1.7
-----------

Release 1.7 changes what the block reports, so a sink or a model of the top
must take release 1.7's interface. The three changes mend defects of release
1.6, each with a test that fails on release 1.6's RTL (specification, section
RTL freeze):

- The first product of the orthogonal iteration copies columns 0, 7, 16 and
  25 of R in place of 0, 8, 16 and 24 (interface, section Orthogonal
  iteration). Two paths whose delays differed by a multiple of 32 positions
  gave release 1.6 a start of rank one, and the earlier path was lost. The
  first path, the peaks and their energies change for most cells, and the
  expected beats of every bench case were written again from the model. The
  workload still takes 16,166 cycles a cell.
- The seed-loaded flag rises with the last table write of a packet, so a
  cell whose spectrum starts as the packet completes reads the whole new
  table or runs without seeds (interface, section Seed packet). Release 1.6
  could read old seeds there and keep them for every later cell.
- ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the first cycle of the
  internal reset, three cycles after ``rst_n`` falls (section Reset). In
  release 1.6 a beat could still move in that cycle and was lost.

For the top:

- The LEF ``fpe_top.lef`` and the pin-order file ``fpe.pins`` are release
  1.5's and 1.6's byte for byte (the views check fails on any other LEF), so
  the top keeps its floorplan.
- Every mask is new, and every other view must be taken together from
  release 1.7's build: the GDS, both SPEF files, ``fpe_top.v``, both Liberty
  models, both SDCs and the chain list. The port budgets of the SDCs now name
  the clock pin of ``u_covariance.h_low_q[224]`` as the mean arrival. The
  chains keep their ports, but release 1.7 has one flop more, so chain 1 is
  3,871 flops long and inverts, and the order is new. Patterns written for
  release 1.6 do not apply (section Scan).
- The clock tree stage now gives an SRAM clock pin a lead of up to 20 ps on
  its neighbours before it lets the pin trail them, which keeps hold buffers
  off the SRAM inputs (section Clock).
- The spare sets were placed again under the same rules, 222 full sets this
  time (section Spare cells).

Power and energy by mode
------------------------

Power is given at TT. In ``func`` it is the sign-off's figure on the workload,
the bench run ``+case=workload`` (41,296 cycles with the reset, two cells
and the bench's quiet tail). In ``shift`` it comes from ``make power-shift``,
which was not run on release 1.10; the figures are release 1.9's. The macro
figures rest on the SRAMs' typical views and are estimates (section
Estimates).

.. list-table::
   :header-rows: 1
   :widths: 14 34 28 24

   * - Mode
     - Figure
     - Release 1.10
     - Release 1.9 (run r043)
   * - ``func``
     - workload power
     - 72.80 mW (run r046)
     - 69.09 mW
   * - ``func``
     - of it in the macros
     - 29.41 mW
     - 27.23 mW
   * - ``func``
     - leakage
     - 2.19 mW
     - 2.18 mW
   * - ``func``
     - energy per cell (17,460 and 15,494 cycles)
     - 862 nJ
     - 726 nJ
   * - ``func``
     - energy per occasion of 64 cells
     - 55.2 uJ
     - 46.4 uJ
   * - ``shift``
     - power at 200 MHz
     - not run
     - 40.0 mW, 10.0 mW of it in the macros
   * - ``shift``
     - energy per chain load of 3,876 cycles
     - not run
     - 775 nJ

By the sign-off's groups the workload's 72.80 mW are 36.15 mW internal,
16.96 mW switching and 2.19 mW leakage power, with the macros' fixed figures
making up the rest. By kind of cell they are 10.58 mW in the clock tree,
15.91 mW in registers, 16.90 mW in other logic and 29.41 mW in the macros
(run r046). ``make power-breakdown``, which splits these by unit, stopped on
run r036's power folder (no held register of the SLVT scan flop to take a
clock-pin energy from), so no split by unit was made for releases 1.7 to
1.10.

A cell of 17,460 cycles at 678 ps lasts 11.84 us and an occasion of 64 cells
back to back 757.6 us. Each energy is the mode's mean power over that time.
A chain load of 3,876 shift cycles at 5 ns lasts 19.38 us. The workload's
mean includes the reset and the quiet tail, in which the gated macros are
idle, so it is a little low for a sustained stream. By the enable counts of
release 1.6 the 15 macro clock pins draw 12.34 mW in the steady window
against 10.33 mW over the run (specification, section Power, an estimate).
The sign-off configuration holds the workload to at most 80.0 mW at TT,
beside the locked limits. Each macro gate left open adds about 3 mW, so a few
of them fail the run.

In ``shift`` every macro is clocked on every cycle. By the fakeram views
(1.345 pJ on each clock edge) their clock pins take about 8.1 mW at 200 MHz,
and the macros' leakage (1.93 mW) makes up the rest of their 10.0 mW.

Release 1.6
-----------

Release 1.6 gated each SRAM macro's clock in its wrapper with fpe_clock_gate,
whose enable is the request without the stall and whose test enable is
``scan_en`` (specification, section Memories), which took the workload from
120.81 to 71.08 mW at TT (runs r031 and r033). It carried ECO 2's peak count
in the RTL and was laid out anew with release 1.5's LEF and ``fpe.pins``.
Releases 1.7 to 1.9 keep the gates, and the top sees nothing of them at the
pins. ``scan_en`` must stay low in ``func``, because held high it opens every
gate and the macros draw their ungated power.

Release 1.5
-----------

Release 1.5 sets bits [18:16] of the report header (beat 0) to the number of
peaks that beats 2 and 3 report as valid, 0 to 4, and to 0 for a partial cell
and a cell without seeds (interface, section Report stream). Bits [20:19]
stay 0 and nothing else in the report changes. A sink that ignored bits
[20:16] of release 1.4's header needs no change, and every later release
keeps the field.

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
``fpe_top_ss.lib``  13.022 fF (rise 12.45 to 13.02)   665.3 ps
``fpe_top_ff.lib``  13.481 fF (rise 12.92 to 13.48)   388.4 ps
==================  ================================  ==============

The insertion delay below runs from the pin to the 31,062 registers and 15
SRAM clock pins. The first four columns come from the target checks, which
drive the pin through the BUFx4 that the SDC sets on every input. The models
count from an ideal edge at the pin instead. The port budgets count from the
register that the SDCs name as the mean arrival
(``u_covariance.u_recursion.cov_addr[8]``), and the last column
gives its arrival from an ideal edge (``make port-table``, the midpoint of
its early and late arrival). TT has no port table.

======  ========  ========  ========  =======  ==========================
Corner  Earliest  Mean      Latest    Skew     Budget reference, ideal edge
======  ========  ========  ========  =======  ==========================
SS      254.0 ps  268.5 ps  291.5 ps  37.5 ps  245.1 ps
TT      184.5 ps  198.7 ps  221.6 ps  37.1 ps  not computed
FF      145.2 ps  159.1 ps  182.2 ps  37.0 ps  156.7 ps
======  ========  ========  ========  =======  ==========================

The skew limit is 60 ps at every corner, and the tree is built for 40 ps
(specification, section Clock tree budget). The earliest sink at every
corner is ``u_sub_ram_0``'s clock pin. The latest sink at every corner is
``u_accumulator.acc_req_addr[3]``, a bit of the accumulator's ACC request
address, 23.0 ps after the mean at SS. The routed skew at SS is within the
40 ps that the tree is built for (29.9 ps in release 1.9).

The clock tree stage takes the 15 SRAM clock gates off ``core_clk`` before
the tree is built and places each beside its macro's clock pin, which it
drives through a buffer of its own. Once the tree is built, the timer chooses
the gate's feed (the input net of the nearest leaf of ungated registers, or
one of the three nets above it) and the buffer's size (BUFx4f to BUFx12f), so
that the macro pin arrives 4 ps before the median clock arrival of its
neighbours. Where no choice lands near that, it takes the nearest lead of up
to 20 ps before any lag (specification, section Clock tree budget). When no
feed of the nearest leaf gives a lead, the stage tries the feeds of the next
three leaves by distance in turn and keeps the first leaf that gives one. The
neighbours are the registers that launch into the SRAM's address, data and
enable pins and those that capture its read data. The lead helps hold into
the macros, whose inputs need 50 ps of hold, at a small cost in setup into
them (run r021). In release 1.1 every SRAM arrived 18 to 36 ps after its
neighbours.

The table gives each SRAM at SS, from the clock tree stage's log on
placement wires. The lead is the median less the macro pin's arrival.

===============  ========  ========  ========  ===========  =====
SRAM             Buffer    Gate,     Pin,      Neighbours,  Lead
                           stage     stage     median       (ps)
===============  ========  ========  ========  ===========  =====
``u_sub_ram_0``  BUFx4f    187.6 ps  258.6 ps  274.5 ps     15.9
``u_sub_ram_1``  BUFx4f    191.4 ps  261.9 ps  276.5 ps     14.6
``u_cov_ram_1``  BUFx4f    194.4 ps  265.0 ps  281.8 ps     16.8
``u_cov_ram_2``  BUFx4f    194.5 ps  265.2 ps  275.4 ps     10.2
``u_cov_ram_0``  BUFx4f    193.6 ps  265.3 ps  280.5 ps     15.2
``u_acc_ram_0``  BUFx4f    196.6 ps  268.1 ps  275.3 ps     7.2
``u_acc_ram_2``  BUFx8     206.3 ps  270.4 ps  279.2 ps     8.8
``u_acc_ram_1``  BUFx4f    198.3 ps  271.5 ps  281.0 ps     9.5
``u_cov_ram_3``  BUFx4f    199.6 ps  272.4 ps  274.2 ps     1.8
``u_cov_ram_5``  BUFx12f   214.1 ps  272.7 ps  274.6 ps     1.9
``u_cov_ram_6``  BUFx12f   215.1 ps  274.3 ps  274.3 ps     0.0
``u_cov_ram_7``  BUFx4f    203.9 ps  274.5 ps  276.2 ps     1.7
``u_cov_ram_4``  BUFx12f   215.8 ps  275.0 ps  277.3 ps     2.3
``u_seed_ram``   BUFx4f    205.1 ps  276.1 ps  280.7 ps     4.6
``u_acc_ram_3``  BUFx8     212.5 ps  279.0 ps  285.1 ps     6.1
===============  ========  ========  ========  ===========  =====

At the stage no SRAM trails its neighbours, and the leads run from 0.0 to
16.8 ps (median 7.2 ps). Ten keep at least the 4 ps aimed for, and five fall
short of it without trailing: ``u_cov_ram_6`` (0.0 ps), ``u_cov_ram_7``
(1.7 ps), ``u_cov_ram_3`` (1.8 ps), ``u_cov_ram_5`` (1.9 ps) and
``u_cov_ram_4`` (2.3 ps). Four lead by more than 12 ps: ``u_sub_ram_1``,
``u_cov_ram_0``, ``u_sub_ram_0`` and ``u_cov_ram_1``. The gate's clock pin
leads its macro pin by 58.6 to 73.2 ps at the stage, the delay of the gate
and the buffer. The routed leads of the macro pins were not computed for this
release.

The gate's lead is taken from the setup of its enable, the request, which
the wrapper drives ahead of the stall and of any hold buffer on the macro's
own enable. ``make gate-slack`` times each gate's enable on the routed design
in ``func``: the worst gate keeps +110.9 ps of setup at SS
(``u_cov_ram_3``) and +98.4 ps of hold at FF (``u_acc_ram_3``). In ``shift``
the gates are held open and only the sign-off times them (section Weaknesses
and open items).

``make hold-buffers`` counts 1,143 hold buffers on the routed design, 623 of
them on SRAM inputs (581 on data and 42 on address pins, none on enable
pins), against 1,105 and 489 in release 1.9. On the paths into the SRAMs that
needed a buffer, it finds at FF the SRAM clock a median of 4.3 ps ahead of
the launching register on data pins (13.5 ps ahead to 3.1 ps behind) and
6.5 ps ahead on address pins (13.0 ps ahead to 1.6 ps behind). The input
ports take 361 buffers (404 in release 1.9), 16 of them from the global
route stage's repair, scan SI pins 81 and other register pins 78.

Hold is repaired mainly in the ECO stage on extracted wires, where the repair
keeps 20 ps of setup slack and puts in 1,063 of the buffers. The setup
repairs of the clock tree and global route stages run a hold pass of their
own: the first put in 40 buffers (all on SRAM data pins), the second 34 (18
on SRAM data pins and 16 on input ports). Placement put in 6, on input
ports. For the ECO's repair only, each class of
endpoint gets a margin on top of the SDC's 8 ps hold uncertainty (run r023):

=========================  ===========  ===============================================
Endpoints                  Margin       Reason
=========================  ===========  ===============================================
register D and SI pins     8 ps         sign-off's parasitics read hold up to 6.8 ps
                                        worse than the flow's extraction on a scan
                                        SI pin (run r042), 2.9 ps at the 0.1% tail
SRAM inputs                8 ps         the same difference reaches 7.6 ps on macro pins
input ports                8 + 16 ps    10 ps for the repair's own port reference
                                        register, 6 ps for flat timing at the top
output ports               8 + 6 ps     flat timing at the top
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
the register named above, which at SS arrives 245.1 ps after an ideal edge at
the pin, and the top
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
``make port-table`` computes every column from release 1.10's views.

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
     - setup 87.9 ps (``s_axis_tuser[18]``)
     - 55.0 ps
     - 26.6 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 423.7 ps, 444.8 ps derated
     - 188.2 ps
     - 173.8 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 463.3 ps (``m_axis_tdata[8]``), 486.5 ps derated
     - 76.6 ps
     - 62.2 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 28.4 ps
     - 44.5 ps
     - 17.6 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -56.3 ps
     - 199.3 ps
     - 170.8 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup -18.0 ps (``scan_in[5]``)
     - 2,252.9 ps
     - 2,224.4 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 517.9 ps (``scan_out[3]``), 543.8 ps derated
     - 2,181.3 ps
     - 2,166.9 ps

The timer derates the reference register's arrival like any clock path, late
where it launches an input and early where it captures an output. With the
SDC's BUFx4 drivers as well, the block's own flat check therefore reads 26.9
to 28.5 ps less than the arithmetic on every input group, ``scan_in``
included, and 14.4 ps less on every output group, as the last column shows.
``m_axis_tready`` is the tightest input (44.5 ps left) and the report stream
the tightest output group (76.6 ps left).

The input setup grows with the data transition. In release 1.8's SS model an
80 ps edge cost the worst input 27.1 ps against a sharp one (read at a sharp
clock edge). Release 1.10's model was not read at other transitions, but the
input stream's 26.6 ps in the block's own check leaves less room, so the top
should drive ``s_axis_*`` with sharp edges.

Hold is read at FF from the same register, which arrives 156.7 ps after an
ideal edge there, with the SDC's
minimum delay of 0 and 8 ps of hold uncertainty. Outputs take the models'
early clock-to-output times the early derate of 0.95.

============================  ==========================================  ========  ========
Ports                         Model at FF, worst port                     Left      Flat
============================  ==========================================  ========  ========
input stream                  hold 101.7 ps (``s_axis_tdata[72]``)        47.1 ps   36.5 ps
``s_axis_tready``             early clock-to-output 224.8 ps              48.9 ps   40.6 ps
report stream                 early clock-to-output 201.6 ps              26.8 ps   18.5 ps
                              (``m_axis_tdata[50]``)
``m_axis_tready``             hold 92.7 ps                                56.0 ps   45.0 ps
``rst_n``                     hold 99.7 ps                                49.0 ps   38.3 ps
``scan_in``                   hold 106.6 ps (``scan_in[4]``)              42.1 ps   41.3 ps
``scan_out``                  early clock-to-output 239.0 ps              62.3 ps   54.0 ps
                              (``scan_out[1]``)
============================  ==========================================  ========  ========

Every input group keeps at least 36.5 ps of hold in the block's own flat
timing, more than the 4 to 6 ps by which flat timing at the top is taken to
read port paths worse (section Clock). In release 1.9 the input stream and
``rst_n`` kept 24.8 and 27.0 ps there. The hold arcs of these inputs are 3.5
and 4.3 ps longer than release 1.9's, and the repairs put 361 hold buffers on
input ports, where release 1.9 had 404, but the reference register arrives
16.9 ps later at FF.

The views check holds each model within 3 ps of flat timing at its corner.
Release 1.10's models come within 0.43 ps: setup within +0.00 to +0.26 ps at
SS and +0.00 to +0.10 ps at FF, clock-to-output within -0.01 to +0.43 ps at SS
and +0.06 to +0.25 ps at FF.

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

The block has full scan in eight chains of SDFH flops, 31,062 flops in all.
In ``shift`` the tester runs ``core_clk`` at 200 MHz (5 ns) with ``scan_en``
high, and ``scan_en`` must be held low throughout functional operation. The
RTL ties ``scan_out`` low and leaves ``scan_in`` unread, because the chains
are stitched in the layout and exist only in ``fpe_top.v``. The scan check
passes on the routed netlist of the views, and the equivalence check of the
build finds the routed netlist equivalent to the RTL with ``scan_en`` at 0.

=====  ===============  ================  ======  ===============
Chain  Input            Output            Flops   Output polarity
=====  ===============  ================  ======  ===============
0      ``scan_in[0]``   ``scan_out[0]``   3,883   1
1      ``scan_in[1]``   ``scan_out[1]``   3,883   1
2      ``scan_in[2]``   ``scan_out[2]``   3,883   1
3      ``scan_in[3]``   ``scan_out[3]``   3,883   1
4      ``scan_in[4]``   ``scan_out[4]``   3,883   1
5      ``scan_in[5]``   ``scan_out[5]``   3,883   1
6      ``scan_in[6]``   ``scan_out[6]``   3,882   0
7      ``scan_in[7]``   ``scan_out[7]``   3,882   0
=====  ===============  ================  ======  ===============

The chains are stitched after the first global placement, by clock gate.
The flops behind each register clock gate follow each other, and the flops
without a gate are grouped by 25 um tiles. The groups are
cut into the eight chains from south to north and run from west to east
within a chain. A group that falls on a cut is split, so one gate can feed
two chains. The tree clusters the flops of each gate, so a shift hop inside
one group meets hold without a buffer. Release 1.10 has 477 groups, and the
order by clock gate took 81 hold buffers on scan SI pins (85 in release 1.9).
Release 1.10 has 57 flops more than release 1.9 (the subspace unit's probe,
its levels and the registered steps of its decision, less the check of kept
copies), so chains 0 to 5 are one flop longer than chains 6 and 7, and the
order is new. Patterns written for release 1.9 do not apply.

An SDFH has only a QN output, and each flop drives the next one's SI from QN,
so every stage inverts. The chain list ``fpe_scan_chains.txt`` gives each flop
in shift order with its polarity, which is 1 where the flop holds the bit
entered at ``scan_in`` inverted. The output polarity says whether a bit leaves
at ``scan_out`` inverted, so chains 0 to 5, of odd length, invert and chains
6 and 7 do not. Pattern tools must take both from the list.

``scan_en`` drives 31,486 pins (the SE pin of every flop and the test enable
of 424 clock gates, the 15 SRAM clock gates among them) through a port buffer
and a tree of four levels: 999 BUFx4 leaves of up to 32 loads each under
66, 6 and 1 BUFx8. The SDCs hold ``scan_en`` by case analysis (0 in
``func``, 1 in ``shift``), so no check of the block times it. Launched at an
ideal edge at the pin, it reaches its loads 388.8 to 638.2 ps later at SS and
196.7 to 323.0 ps later at FF, the earliest and latest arrivals with the
SDC's derates (``make port-table``). Switched at the end of the 2.5 ns shift
budget after the reference register's 245.1 ps, it therefore settles at its
last load about 1.6 ns before the next edge at SS. At FF its shortest path
reaches a load 353.4 ps after an ideal edge (156.7 + 196.7 ps), while the
latest sink's clock arrives at 182.2 ps, so it covers hold by more than
170 ps. Because ``scan_en`` also opens the SRAM clock gates, the macros are
clocked on every cycle while it is high.

In ``shift`` the sign-off reads +2,129.5 ps of setup at SS and +5.5 ps of hold
at FF (run r046, against +2,136.8 and +7.3 ps in release 1.9, run r043).

Spare cells
-----------

The block holds 230 full sets of spare cells, 2,300 cells with 228.0 um2 of
area. A set is one TIELOx1, TIEHIx1, AO32x1, OA222x2, OA332x1, AO332x1,
INVx1, NAND2x1, NOR2x1 and BUFx2 in one row. Every input is tied to the set's
TIELOx1 and every output is left open, and each cell is dont_touch and locked
in place. The spare stage placed the sets on release 1.10's placement, 208 on
the lattice and 22 for coverage. A register that lies too far from every
lattice set gets a coverage set of its own unit, and since release 1.9 strays
that lie close together share one. The sets stand among the registers of
their units, and every register lies within 14 um (Manhattan) of each cell
of its nearest full set (13.88 um at most on the routed layout). A unit's
sets have the Vt that its critical paths need (specification, section Spare
cells). The counts come from ``make spare-table``:

======================================================  ====  ===========  ====
Unit                                                    Sets  Release 1.9  Vt
======================================================  ====  ===========  ====
covariance builder                                      63    57           SLVT
subspace unit                                           52    53           SLVT
stream units (decoder, accumulator, ACC buffer)         23    30           SLVT
spectrum and peak unit (with the seed table)            6     6            SLVT
lanes 0 to 7 (12, 12, 10, 10, 10, 11, 8 and 10 sets)    83    80           SLVT
control (sequencer, stall, reset registers, spine)      0     3            RVT
report unit                                             3     3            RVT
all                                                     230   232
======================================================  ====  ===========  ====

The 230 sets leak 4.97 uW at TT with every input low, as tied.

The sets are there so that a change of function of ECO 1's size can be made
in metal alone. Such a change takes its cells from these sets and changes no
base layer of the block, so the top would take new metal and via layers and
new views on release 1.10's base. ECO 2 did so on release 1.4's sets (release
1.5, run r031). Release 1.10 uses none of its sets, and all 2,300 spare cells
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
limit (0.6%, 4.2 mV at 0.7 V). The sign-off configuration holds that share
as a goal (``ir_drop_pct`` at most 2.4) beside the locked 3%, so a grid or a
macro view that takes the block past its share fails the sign-off. The top
keeps 3% less the block's drop:

====  ====================================  ======================  ==========
Rail  Static drop, release 1.10 (run r046)  Release 1.9 (run r043)  Block goal
====  ====================================  ======================  ==========
VDD   1.06% (7.42 mV)                       0.96% (6.75 mV)         2.4%
VSS   1.24% (8.71 mV)                       1.00% (7.01 mV)         2.4%
====  ====================================  ======================  ==========

In run r046 both worst points lie at the clock tree's leaf buffer
``clkbuf_leaf_0_core_clk`` (x = 33.1 um, y = 128.3 and 128.0 um). In run
r043 the worst VSS point
lay at a leaf buffer of the clock tree in the channel between ACC banks 0 and
1 (x = 32.6 um, y = 142.6 um), and the worst VDD point at a cell near
x = 257.1 um and y = 168.8 um, beside COV bank 4. In run r039 the worst point
of both rails lay in the same channel.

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
Since release 1.6 the clock pin draws that power only in the macro's enabled
cycles. The last column scales it by each macro's enabled share of the
workload run on release 1.6's RTL (specification, section Power), an
estimate:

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
was 1.93 mW in run r031. The spare sets leak 4.97 uW of the block's leakage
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
  views only. Every macro power figure of section Power and energy by mode
  (the workload in ``func`` and the 10.0 mW of the macros in ``shift``) is as
  good as those views.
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
  pending list. Runs r025 to r033 give the same score with the same six
  survivors. On release 1.7's RTL the check stopped once with an error in
  the command's own read of the RTL (run r036). The read was right in runs
  r037 and r039 and in every CI run since, so that ``tool:`` row left the
  pending list. Run r039 on release 1.8's RTL gives 24 of 30 again, with the
  same six survivors. Run r043 on release 1.9's RTL gives 25 of 30 and proves
  one more equivalent: the accumulator's survivor, because the input
  exponent now reads the magnitude from bit 13 up. The other five remain,
  and the release run r044 fails on this item alone. Run r046 on release
  1.10's RTL gives 24 of 30 and one proved equivalent: the five survivors,
  and a sixth new to this draw, an ACC port's read flag set in reset, which
  loads the bank output register while no read is due and which no
  top-level bench run can see. The wrapper's unit bench catches it since
  release 1.10, and the release run r047 fails on this item alone.
- Stalls that begin on a read. The SRAM clock gates leave the stall out of
  their enable, so a stalled request still clocks its macro with the enable
  low (specification, section Memories). In the top-level bench only 4 of the
  15 SRAMs, the four ACC banks, see a stall of two cycles or more that begins
  on a read (``make test-stall-reads`` on release 1.8's RTL, as on release
  1.7's, in the run ``+case=stall +sink_wait=4``). The stall rises only in
  the sequencer's REPORT state, when no COV, SUB or seed request is issued,
  so no bench run reaches the other eleven. The wrapper's unit bench covers
  stalls of 1, 2 and many cycles that begin on a read for all three wrapper
  types, gated and clocked, with the
  behavioural SRAM models and with models whose read data lasts one cycle of
  the free clock. The item is on the sign-off pending list.
- SRAM clock gates in ``shift``. ``make gate-slack`` times the 15 gates'
  enables in ``func`` only. In ``shift`` ``scan_en`` holds every gate open,
  and the flow's timer treats such a gate as passing no edge at its enable
  check, so the flow reports nothing there. Only the sign-off times the gates
  in that mode (in runs r046 and r043 the slack check passed 36 of 36
  items, both modes at SS, TT and FF).
- SRAM clock lead. At the clock tree stage no SRAM trails its neighbours'
  median, but five fall short of the 4 ps aimed for: ``u_cov_ram_6``
  (0.0 ps), ``u_cov_ram_7`` (1.7 ps), ``u_cov_ram_3`` (1.8 ps),
  ``u_cov_ram_5`` (1.9 ps) and ``u_cov_ram_4`` (2.3 ps) (section Clock). The
  feeds and buffer sizes that the stage tries do not always reach the aim.
  The routed leads were not computed for this release.
- Size. The design synthesizes to 142,414 cells by synthesis's own report and
  to 142,399 by the sign-off's count, with 31,062 registers at LANES = 8,
  against the plan's estimate of about 82,000 cells. The routed design holds
  161,510 cells with taps, buffers and the 2,300 spare cells, as the finish
  stage counts them without fill and decap cells. Run r046 gives a cell area
  of 25,237 um2 and a wire length of 946,715 um. The plan's estimate would
  have given a die of about 244 x 153 um.
- Utilization. The routed cells, spares included, take 65.44% of the die
  with the macros, within the floorplan check's range of 61.5% to 67%. The
  netlist with its scan twins and the macros takes 62.15% of the frozen die,
  and 62.58% with the spare cells, against a bound of 62.8%, so a change
  that adds logic has about 119 um2 left.
- Hold buffers. The routed design holds 1,143 hold buffers, spares not
  counted (1,105 in release 1.9 and 15,036 in release 1.1, run r020), by class
  of endpoint as ``make hold-buffers`` counts them at FF:

  ======================  =======  ======================  ===========
  Class                   Buffers  Below 0 before repair,  Release 1.9
                                   of governing
  ======================  =======  ======================  ===========
  SRAM data pins          581      141 of 450              465
  SRAM address pins       42       0 of 32                 20
  SRAM enable pins        0        0 of 0                  4
  input ports             361      124 of 151              404
  scan SI pins            81       7 of 78                 85
  D pins inside one unit  73       9 of 73                 127
  D pins between units    5        0 of 5                  0
  all                     1,143    281 of 789              1,105
  ======================  =======  ======================  ===========

  The setup repairs of the clock tree and global route stages put 40 and 34
  of them, placement 6, and the ECO's hold repair 1,063 (section Clock). The
  ECO's margin on register pins went from 3 to 8 ps after run r042, which
  adds the buffers on scan SI and D pins. The input ports' capture registers,
  above all the 128 ``u_decoder.in_data`` registers behind the clock gate
  ``u_decoder.u_in_gate.u_icg``, hang on a long branch of the tree that is
  built for the frozen outline (run r022).
- Hold at FF. The route gate reads +8.15 ps at FF in the functional mode,
  on SRAM data pin ``u_acc_ram_2.u_macro/wd_in[124]``, after the ECO's margin
  on register pins went from 3 to 8 ps, and sign-off reads +5.5 ps (run r046,
  against +7.3 ps in both modes in run r043, on SRAM data pin
  ``u_acc_ram_2.u_macro/wd_in[48]``). Run r042 had failed by 0.15 ps on a scan
  SI pin in the covariance builder (``u_covariance.lag_q[24][24]``) that the
  flow read at +6.6 ps.

  Paths inside the block keep their timing at the top, where the clock tree
  is the block's own. The port margins are meant to cover flat timing at the
  top (section Clock). The models hold no internal path, so a top that wants
  to see hold inside the block must time it flat with ``fpe_top.v`` and the
  SPEF.
- Setup at SS. The route gate reads +12.67 ps in the functional mode, in
  the subspace unit's Gram-Schmidt MAC 1 (``sum_first`` to ``acc_re[39]``),
  whose RTL release 1.10 did not change. Sign-off reads +16.5 ps (run r046),
  on the Gram-Schmidt energy sum (``u_subspace.u_gs.g_energy[1]`` to
  ``energy_sum[36]``). Release 1.9 had +14.6 ps (run r043), on the covariance builder's ACC
  read address (``u_covariance.k_q[0]`` to ``acc_rd_addr0[3]``).
- Clock skew. 37.5 ps at SS, within the limit of 60 ps and the 40 ps that
  the tree is built for (29.9 ps in release 1.9). At TT and FF it is 37.1 and
  37.0 ps (section Clock).
- Placement. The covariance builder and the subspace unit have no region and
  spill into the south strip beside the stream pins, which the plan kept for
  the streams. The port budgets are met as placed.
- Spare cells. No metal-only change has been made on release 1.10's sets.
  ECO 2 on release 1.4's sets is the only measured case of their cost in
  wire and timing (run r031).

Views
-----

``make views`` builds the views into ``build/fpe/views/`` from the final
routed database. The views are not committed, so the top takes them from a
build of the release's commit. Every file below is new in release 1.10 but
the LEF and ``fpe.pins``, which are release 1.5's byte for byte, and
``fpe_func_model.sdc``, whose constraints did not change.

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

Release 1.7 had release 1.6's outline, pins and LEF. Its layout held 160,452
cells, 1,028 of them hold buffers, with a skew of 52.6 ps at SS, the
reference register ``u_covariance.h_low_q[224]`` (244.0 ps at SS) and models
with 12.51 fF on ``core_clk`` at SS and a minimum period of 660.7 ps. Its
30,962 flops ran in chains of 3,870 and 3,871 flops, of which chains 0 and 1
inverted, and its 222 spare sets held 2,220 cells. The workload drew
71.33 mW at TT (run r036).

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
