Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. The current hand-off is
release 1.5: release 1.4's layout with ECO 2, which adds the number of peaks
to the report header, made in metal alone on the block's spare cells.

Unless a figure names another run, it comes from the release 1.4 build of
commit ``0638357``: its routed layout, target checks and route gate, and
``make views``, ``make port-table`` and ``make hold-buffers`` on that build.
Release 1.5 keeps all of these but where its section says otherwise. Figures
that only the sign-off gives come from run r029, the whole sign-off run of
release 1.4, and run r031, that of ECO 2. The block is not signed off. Every
whole sign-off run up to run r029 ended open on the mutant score alone, and
the release runs failed on that item. Run r031 gives ECO 2's verdict.

Release 1.5
-----------

Release 1.5 sets bits [18:16] of the report header (beat 0) to the number of
peaks that beats 2 and 3 report as valid, 0 to 4, and to 0 for a partial cell
and a cell without seeds (interface, section Report stream). Bits
[20:19] stay 0 and nothing else in the report changes. A sink that ignored
bits [20:16] of release 1.4's header needs no change.

ECO 2 is a metal-only change on release 1.4's routed design. Every cell, its
place, its master and the fill are release 1.4's, and so are the clock tree,
the pins and the supply mesh. For the top:

- The masks that change are M1, V1, M2, V2, M3, V3 and M4. V4 and M5 to M9
  with their vias, and every base layer, are release 1.4's (``make
  eco-layers``, and the sign-off command's frozen check).
- The LEF and ``fpe.pins`` are release 1.4's byte for byte, and so are both
  SDCs, ``fpe_func_model.sdc`` and the chain list: the ECO touches no pin, no
  port budget and no scan cell.
- The GDS, the SPEF files, ``fpe_top.v`` and both Liberty models are new and
  must be taken together from release 1.5's views. The models have the same
  pins and arcs; the port timing of the flat check moved by 0.05 ps at most
  at SS and 0.03 ps at FF, because rerouted nets changed their neighbours'
  coupling.
- Twenty spare cells of three SLVT sets (``spare_spectrum_122``,
  ``spare_spectrum_172`` and ``spare_subspace_226``) now carry logic: 17
  gates and three TIEHIx1. Three cells of release 1.4, the old drivers of
  ``u_sequencer.wr_word[18:16]``, drive no load any more and stay in the
  netlist with their inputs connected. A top that reads the netlist flat must
  keep them, and the unused spares, from being removed as unloaded logic.

Release 1.4
-----------

Release 1.4 reports the first path as the earliest peak whose energy is
greater than or equal to the threshold, and status bit [54] (no first path)
follows the same rule (doc/interface.rst, section Peaks). Release 1.3 made
that change as ECO 1 on release 1.2's routed database (run r027). Release 1.4
carries the rule in its RTL and is laid out anew from it in the same outline.
The four peaks, every other field and the port budgets are unchanged. For the
top:

- The LEF is byte for byte release 1.3's, and so is the pin-order file
  ``fpe.pins``. The outline, the pins and their order, the supply shapes on
  M8 and M9 and the obstructions stand, and so does the floorplan of the top.
- The GDS, the SPEF files, ``fpe_top.v`` and both Liberty models are new and
  must be taken together from release 1.4's views. The models' clock pin,
  minimum period and port arcs moved with the new clock tree (sections Clock
  and Port timing).
- The SDCs differ from release 1.3's only in the reference register of the
  port budgets. Every port delay (470 lines in ``fpe_func.sdc``, 468 in
  ``fpe_shift.sdc``) names the clock pin of
  ``u_lanes.g_lane[7].u_lane.stage5_carry_imag[25]`` in place of
  ``u_lanes.g_lane[7].u_lane.g_accumulator[0].total[51]``. Every other line
  is the same, and ``fpe_func_model.sdc`` is unchanged.
- The chain list ``fpe_scan_chains.txt`` is new. The chains were stitched
  again on the new placement, so the flops follow each other in a new order.
  The eight chains, their ports, lengths and output polarities and the
  30,961 flops are those of release 1.3 (section Scan).
- The spine gap between the lane columns is 6 um (4 um before), which keeps
  every lane within its bound from its COV bank (specification, section Lane
  slots). The layout also carries spare cells for metal-only changes.
- Run r029 gives a cell area of 25,108 um2 and a wire length of
  931,235 um (24,908 um2 and 943,321 um for release 1.3, run r027).

Spare cells
~~~~~~~~~~~

The block holds 228 full sets of spare cells, 2,280 cells with 226.0 um2 of
area. A set is one TIELOx1, TIEHIx1, AO32x1, OA222x2, OA332x1, AO332x1, INVx1,
NAND2x1, NOR2x1 and BUFx2 in one row. Every input is tied to the set's
TIELOx1 and every output is left open, and each cell is dont_touch and locked
in place. The sets stand among the registers of their units, and every
register lies within 14 um (Manhattan) of each cell of its nearest full set
(13.82 um at most). A unit's sets have the Vt that its critical paths need
(specification, section Spare cells):

======================================================  ====  ====
Unit                                                    Sets  Vt
======================================================  ====  ====
covariance builder                                      56    SLVT
subspace unit                                           48    SLVT
stream units (decoder, accumulator, ACC buffer)         28    SLVT
spectrum and peak unit (with the seed table)            5     SLVT
lanes 0 to 7 (12, 14, 9, 10, 11, 12, 8 and 11 sets)     87    SLVT
control (sequencer, stall, reset registers, spine)      3     RVT
report unit                                             1     RVT
all                                                     228
======================================================  ====  ====

The sets are there so that a change of function of ECO 1's size can be made
in metal alone. Such a change takes its cells from these sets and changes no
base layer of the block, so the top takes new metal and via layers and new
views on release 1.4's base. ECO 2 (release 1.5) is the first: it used 20
cells of three sets, and 2,260 spare cells stay free (``make eco-spare-table``
lists them by unit).

The spare cells stand in ``fpe_top.v`` as instances
``spare_<unit>_<nnn>_<kind>`` on tie nets ``spare_<unit>_<nnn>_tie``, and in
the GDS and the SPEF. Their dont_touch flags are held in the block's database
and not in the views, so a top that reads the netlist flat must keep them
from being removed as unloaded logic.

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
latest sink at every corner is a register of the accumulator
(``u_accumulator.acc_req_wdata0[18]``). The top only has to bring the edge to
the pin.

==================  ================================  ==============
Model               ``core_clk`` capacitance          Minimum period
==================  ================================  ==============
``fpe_top_ss.lib``  12.865 fF (rise 12.30 to 12.86)   665.3 ps
``fpe_top_ff.lib``  13.324 fF (rise 12.76 to 13.32)   394.2 ps
==================  ================================  ==============

Release 1.3's models had 11.781 and 12.241 fF and 661.7 and 387.1 ps.

The insertion delay below runs from the pin to the 30,961 registers and 15
SRAM clock pins. The first four columns come from the target checks, which
drive the pin through the BUFx4 that the SDC sets on every input. The models
count from an ideal edge at the pin instead. The port budgets count from the
register that the SDCs name as the mean arrival
(``u_lanes.g_lane[7].u_lane.stage5_carry_imag[25]``), and the last column
gives its arrival from an ideal edge (``make port-table``, the midpoint of
its early and late arrival). TT has no port table.

======  ========  ========  ========  =======  ==========================
Corner  Earliest  Mean      Latest    Skew     Budget reference, ideal edge
======  ========  ========  ========  =======  ==========================
SS      247.1 ps  260.3 ps  280.0 ps  33.0 ps  236.0 ps
TT      183.0 ps  192.6 ps  209.0 ps  26.0 ps  not computed
FF      145.2 ps  154.4 ps  170.2 ps  25.1 ps  141.4 ps
======  ========  ========  ========  =======  ==========================

The skew limit is 60 ps at every corner, and the tree is built for 40 ps
(specification, section Clock tree budget). Against release 1.3, which kept
release 1.2's tree (run r025: 36.7, 34.2 and 32.4 ps at SS, TT and FF), the
skew fell by 3.7 ps at SS, 8.2 ps at TT and 7.3 ps at FF. The 15 SRAM clock
pins lie between 253.4 and 273.3 ps at SS, among the registers, which alone
set the spread. The earliest register at SS is at 247.1 ps (248.2 ps before)
and the latest at 280.0 ps (284.9 ps).

The specification keeps the SRAMs from becoming the earliest sinks. At FF
``u_seed_ram`` is the earliest sink of the die (145.2 ps), though the skew
there stays at 25.1 ps. At SS and TT it comes 6.3 and 1.3 ps after the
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

The table gives each SRAM at SS in release 1.4. The buffer and the first two
times come from the clock tree stage's log, on placement wires, and the lead
is their difference. The last column is the routed arrival from the clock
check.

===============  ========  ===============  ==================  =====  ========
SRAM             Buffer    Stage, arrival   Neighbours, median  Lead   Routed
                                                                (ps)
===============  ========  ===============  ==================  =====  ========
``u_seed_ram``   BUFx4f    256.5 ps         266.2 ps            9.7    253.4 ps
``u_cov_ram_7``  BUFx4f    261.8 ps         267.4 ps            5.6    254.3 ps
``u_acc_ram_0``  BUFx6f    270.0 ps         273.1 ps            3.1    256.8 ps
``u_cov_ram_6``  BUFx4f    262.7 ps         267.9 ps            5.2    257.5 ps
``u_cov_ram_4``  BUFx8     266.9 ps         270.4 ps            3.5    257.7 ps
``u_cov_ram_0``  BUFx4f    265.4 ps         274.4 ps            9.0    257.8 ps
``u_acc_ram_2``  BUFx4f    268.8 ps         274.5 ps            5.7    258.0 ps
``u_acc_ram_3``  BUFx4f    267.4 ps         273.0 ps            5.6    258.3 ps
``u_cov_ram_5``  BUFx4f    267.0 ps         270.5 ps            3.5    259.0 ps
``u_cov_ram_3``  BUFx4f    265.1 ps         266.9 ps            1.8    259.1 ps
``u_sub_ram_0``  BUFx8     269.6 ps         271.3 ps            1.7    263.6 ps
``u_cov_ram_2``  BUFx4f    270.0 ps         271.3 ps            1.3    263.8 ps
``u_acc_ram_1``  BUFx8     272.1 ps         275.9 ps            3.8    263.9 ps
``u_sub_ram_1``  BUFx8     264.3 ps         267.5 ps            3.2    264.0 ps
``u_cov_ram_1``  BUFx12f   275.3 ps         274.2 ps            -1.1   273.3 ps
===============  ========  ===============  ==================  =====  ========

At the stage 14 SRAMs lead their neighbours by 1.3 to 9.7 ps, and
``u_cov_ram_1`` trails its own by 1.1 ps (median lead 3.5 ps), since only two
feeds and four sizes are tried. Every SRAM arrives earlier on the routed
layout than at the stage, and the neighbours' routed median was not computed
for this build. On the paths into the SRAMs that needed a hold buffer,
``make hold-buffers`` at FF finds the SRAM clock a median of 3.6 ps ahead of
the launching register on data pins (14.2 ps ahead to 8.6 ps behind), but
6.8 ps behind it on address pins and 1.0 ps behind on enable pins. In release
1.2 it was 3.2, 6.7 and 4.9 ps ahead (run r025).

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
the register named above, which at SS arrives 236.0 ps after an ideal edge at
the pin (235.9 ps for the register of releases 1.2 and 1.3, run r025), and
the top should balance the flops that face the block against it. In
``shift`` the SDC gives every port half of the 5 ns period each way. The
streams and the reset are held steady while the chains shift, but they take
the same 2.5 ns budget.

In the tables, "left" is what the worst port keeps of the period after its
budget, the 20 ps setup uncertainty and the model's arc (the setup, or the
clock-to-output times the late derate of 1.05). The models are read at 0 ps
transitions on clock and data, and outputs at the SDC's load (4 fF, 10 fF on
the report stream) plus the pin's own capacitance. "Flat" is the worst slack
of the group in the block's own flat timing with the written SDC of its mode.
``make port-table`` computes every column from release 1.4's views.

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
     - setup 90.3 ps (``s_axis_tuser[5]``)
     - 61.7 ps
     - 33.4 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 416.4 ps, 437.2 ps derated
     - 186.8 ps
     - 172.0 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 442.5 ps (``m_axis_tdata[2]``), 464.6 ps derated
     - 89.3 ps
     - 87.9 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 23.0 ps
     - 59.0 ps
     - 31.9 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -51.1 ps
     - 203.1 ps
     - 174.6 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup -41.4 ps (``scan_in[1]``)
     - 2,285.4 ps
     - 2,245.2 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 510.9 ps (``scan_out[7]``), 536.4 ps derated
     - 2,179.5 ps
     - 2,170.0 ps

The timer derates the reference register's arrival like any clock path, late
where it launches an input and early where it captures an output (216.5 to
255.4 ps at SS). With the SDC's BUFx4 drivers as well, the block's own flat
check therefore reads 27 to 29 ps less than the arithmetic on the functional
inputs, 40 ps less on ``scan_in`` and 1 to 15 ps less on outputs, as the last
column shows. In release 1.2 it read 26 to 32 ps less on every input group
and 5 to 15 ps less on outputs (run r025). Why the groups differ was not
looked into. The report stream is the tightest output group. Among the
inputs, ``m_axis_tready`` (59.0 ps left) now comes just below the input
stream (61.7 ps). The worst setup path of the whole block at SS (+12.7 ps in
the route gate) lies in a MAC of the subspace unit's Gram-Schmidt
(``u_subspace.u_gs.g_mac[1].u_mac.sum[1][27]``).

Against release 1.2 (run r025), whose port table release 1.3 kept within
0.1 ps, the input stream gained 8.7 ps of left setup (53.0 to 61.7 ps),
because its worst setup fell from 99.1 to 90.3 ps. The report stream gained
4.2 ps (85.1 to 89.3 ps), as its worst clock-to-output fell from 446.4 to
442.5 ps. ``m_axis_tready`` gained 3.0 ps (56.0 to 59.0 ps), with its setup
down from 26.1 to 23.0 ps. The arcs moved with the new clock tree and
placement, and the cause of each move was not looked into.

The input setup grows with the data transition. At 40 ps the worst setup of
the input stream is 104.9 ps and at 80 ps it is 117.6 ps (read from the SS
model), which leaves 47.1 and 34.4 ps in the table's terms. An 80 ps edge
thus costs 27.3 ps of the 33.4 ps of the block's own check. The top must
drive ``s_axis_*`` with sharp edges.

Hold is read at FF from the same register, which arrives 141.4 ps after an
ideal edge there, with the SDC's minimum delay of 0 and 8 ps of hold
uncertainty. Outputs take the models' early clock-to-output times the early
derate of 0.95.

============================  ==========================================  ========  ========
Ports                         Model at FF, worst port                     Left      Flat
============================  ==========================================  ========  ========
input stream                  hold 101.2 ps (``s_axis_tdata[95]``)        32.2 ps   22.6 ps
``s_axis_tready``             early clock-to-output 217.3 ps              57.0 ps   49.5 ps
report stream                 early clock-to-output 209.4 ps              49.5 ps   44.9 ps
                              (``m_axis_tdata[44]``)
``m_axis_tready``             hold 91.8 ps                                41.6 ps   31.1 ps
``rst_n``                     hold 97.3 ps                                36.1 ps   26.3 ps
``scan_in``                   hold 109.3 ps (``scan_in[2]``)              24.1 ps   24.7 ps
``scan_out``                  early clock-to-output 253.5 ps              91.4 ps   91.3 ps
                              (``scan_out[0]``)
============================  ==========================================  ========  ========

The views check holds each model within 3 ps of flat timing at its corner.
Release 1.4's models come within 0.5 ps: setup within +0.00 to +0.47 ps at
SS and +0.00 to +0.23 ps at FF, clock-to-output within -0.02 to +0.43 ps at
SS and +0.13 to +0.24 ps at FF.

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
The flops behind each of the 409 clock gates follow each other, and the
2,086 flops without a gate (run r024) are grouped by 25 um tiles, 477 groups
in all (475 in release 1.2). The groups are cut into the eight chains from
south to north and run from west to east within a chain. A group that falls
on a cut is split, so one gate can feed two chains. The tree clusters the
flops of each gate, so a shift hop inside one group meets hold without a
buffer. With the hold margins of run r023 the old serpentine order still took
1,173 hold buffers on scan SI pins (run r024). The order by clock gate took
43 in release 1.2 (run r025) and takes 63 in release 1.4. The chain lengths
and output polarities are those of release 1.3, but release 1.4 stitched its
chains on its own placement, so the order is new and patterns written for
release 1.3 do not apply.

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
loads 371.1 to 632.5 ps later at SS and 186.1 to 358.1 ps later at FF, the
earliest and latest arrivals with the SDC's derates (``make port-table``).
Switched at the end of the 2.5 ns shift budget after the reference
register's 236.0 ps, it therefore settles at its last load about 1.6 ns
before the next edge at SS. At FF its shortest path reaches a load 327.5 ps
after an ideal edge (141.4 + 186.1 ps), while the latest sink's clock
arrives at 170.2 ps, so it covers hold by more than 150 ps.

In ``shift`` the route gate reads +2,125.4 ps of setup at SS and +5.09 ps of
hold at FF.

Power
-----

VDD and VSS are pins of the LEF on M8 and M9. Each rail has straps of 1.7 um
at a 5.4 um pitch, with the two rails interleaved 2.7 um apart. The M9 straps
run north to south over the whole height (53 of VDD, 54 of VSS) and the M8
straps east to west (33 of each). Below them the block has its own straps on
M5 (0.12 um at 5.4 um), M6 (0.288 um at 2.7 um) and M7 (0.544 um at 5.4 um),
and over each COV bank and the seed table a denser macro grid (M5 at 1.08 um,
M6 at 1.35 um, M7 at 2.7 um) with vias from the macros' M4 bars up to M8
(specification, section Power grid). The SRAM macros take their supply from the
block's own grid and need nothing from the top.

The grid is unchanged from release 1.1. Release 1.4's figures come from the
sign-off of run r029, and those of release 1.2 from run r025 (release 1.3
read the same drops, run r027).

The static IR analysis assumes the bump model of the specification, section
Bump model. Each rail has 5 x 3 bumps on a 50 um grid centred on the die,
with the VSS grid shifted 25 um in x and in y from the VDD grid. Each 16 um
pad feeds the three M9 straps of its rail under it at five points 4 um apart.
The modem top's bumps must feed the M9 straps at least as densely, or the
analysis must be run again with the real bumps.

The limit is 3% a rail, shared with the modem top's grid. The block's goal
is 2.4% or less on each rail, which leaves the top at least a fifth of the
limit (0.6%, 4.2 mV at 0.7 V). The top keeps 3% less the block's drop:

====  ==========================  =========================  ==========
Rail  Static drop, release 1.4    Release 1.2 (run r025)     Block goal
====  ==========================  =========================  ==========
VDD   2.31% (16.1 mV)             2.30% (16.1 mV)            2.4%
VSS   1.14% (8.0 mV)              1.17% (8.2 mV)             2.4%
====  ==========================  =========================  ==========

Release 1.0 left the top 0.02% on VDD (2.98%, run r013). In run r025 the
worst drop was still at the supply pins of the east COV banks (COV bank 4 in
the north-east corner, 16.1 mV), 50 um east and 42 um north of the nearest
VDD bump of the model. Most of it is the macros' own current. The denser
macro grid and the denser core M6 and M7 cut the drop there, and run r018
gives the drop map and the grids that were tried.

The macros have no power views. The sign-off analysis takes each macro's
power from its Liberty view at the workload's activity, about 4.1 mW a macro
and nearly all of it clock pin power (run r025), and adds the macro power of
the specification:

===================  =====  ===================  ==================
Macro                Count  Specification, each  With Liberty, each
===================  =====  ===================  ==================
``fakeram_256x128``  4      2.0 mW               about 6.1 mW
``fakeram7_128x64``  10     0.9 mW               about 5.0 mW
``fakeram7_256x32``  1      0.5 mW               about 4.6 mW
===================  =====  ===================  ==================

So in run r025 the 15 macros drew about 79 of the block's 120.8 mW at TT for
the workload (120.7 mW in release 1.1), and the figures are pessimistic for
the macros. Release 1.4 draws 120.8 mW at TT for the workload, with
2.22 mW of leakage (2.20 mW in release 1.2, run r025). The spare
sets leak about 4.9 uW of it (specification, section Spare cells). Release
1.0's integration notes said that only the specification's figures were
used. That was wrong, and run r013's 120.8 mW had the same sum.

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
  pending list (``signoff/pending``). Runs r025 and r027 give the same score
  with the same six survivors, and run r029 gives it again on the folded
  RTL (24 of 30, the same six survivors, 18 of 20 control mutants).

- Size. The design synthesizes to 141,705 cells by the sign-off's count
  (141,720 by synthesis's own report) and 30,961 registers at LANES = 8, as
  release 1.3's patched RTL did (run r027; 141,617 in release 1.2, run r025),
  against the plan's estimate of about
  82,000 cells. The routed design holds 160,384 cells with taps, buffers and
  the 2,280 spare cells (158,224 in release 1.2), as the finish stage counts
  them without fill and decap cells. The final DEF lists 319,364 components,
  which are these cells, the 15 macros and the 158,965 fill and decap cells
  that the finish stage's log reports. The plan's estimate would have given
  a die of about 244 x 153 um.
- Utilization. The routed cells, spares included, take 65.19% of the die
  with the macros, within the floorplan check's range of 61.5% to 67%
  (64.82% in release 1.2). The netlist with its scan twins and the macros
  takes 61.97% of the frozen die, and 62.39% with the spare cells, against a
  bound of 62.5%.
- Hold buffers. The routed design holds 1,281 hold buffers, spares not
  counted (1,096 in release 1.2, run r025, and 15,036 in release 1.1, run
  r020), by class of endpoint as ``make hold-buffers`` counts them at FF:

  ======================  =======  ===========================================
  Class                   Buffers  Endpoints below 0 before repair, governing
  ======================  =======  ===========================================
  SRAM data pins          743      189 of 476
  SRAM address pins       45       7 of 30
  SRAM enable pins        9        1 of 6
  input ports             356      105 of 150
  scan SI pins            63       16 of 49
  D pins inside one unit  65       0 of 47
  all                     1,281    318 of 758
  ======================  =======  ===========================================

  The placement stage put none of them, the setup repairs of the clock tree
  and global route stages 68 and 796, and the ECO's hold repair 417. The 356
  on input ports stay. Their capture registers (above all the 128
  ``u_decoder.in_data`` registers behind the clock gate
  ``u_decoder.u_in_gate.u_icg``) hang on a long and weak branch of the tree
  that is built for the frozen outline, and arrive late against the
  reference register. None of three attempts on the tree helped (run r022).
  The only move large enough to matter, feeding the gate one level higher,
  made those registers the earliest sinks of the die and lifted the skew at
  SS to 43.4 ps, past the 40 ps goal. The input ports keep at least 22.6 ps
  of hold at FF in the block's flat timing (section Port timing).
- Hold at FF. The route gate reads +5.09 ps at FF in both modes, on a scan
  SI pin in the covariance builder (``u_covariance.op_element_b_q[5][6]``),
  against +4.85 ps in release 1.2 (run r025) and after ECO 1. The ECO's
  repair does not pad endpoints that meet their margin, so the worst
  endpoint lies about 2 ps above the 3 ps margin of register pins.
  Sign-off's parasitics read hold on scan SI pins up to 5.5 ps worse than
  the flow's extraction (run r023), so this endpoint has little room.
  Sign-off reads +4.3 ps in both modes (+4.0 ps in both modes in runs r025 and
  r027).

  Paths inside the block keep their timing at the top, where the clock tree
  is the block's own, and the port margins cover flat timing at the top
  (section Clock). The models hold no internal path, so a top that wants to
  see hold inside the block must time it flat with ``fpe_top.v`` and the
  SPEF.
- Setup at SS. The route gate reads +12.7 ps in the functional mode, on
  ``u_subspace.u_gs.g_mac[1].u_mac.sum[1][27]`` in the subspace unit,
  against +16.3 ps in release 1.2 (run r025) and after ECO 1. Sign-off reads
  +16.6 ps on the same endpoint (+21.5 ps in runs r025 and r027).

- Clock skew. 33.0 ps at SS (26.0 ps at TT, 25.1 ps at FF), within the 40 ps
  that the tree is built for and the limit of 60 ps, down from 36.7 ps in
  release 1.2 (section Clock).
- Placement. The covariance builder and the subspace unit have no region and
  spill into the south strip beside the stream pins, which the plan kept for
  the streams. The port budgets are met as placed.
- Spare cells. No metal-only change has been made on this base, so the cost
  of one in wire and timing is an estimate from the libraries (specification,
  section Spare cells).

Views
-----

``make views`` builds the views into ``build/fpe/views/`` from the final
routed database. The views are not committed, so the top takes them from a
build of the release's commit.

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

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
