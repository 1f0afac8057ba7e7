Surgeonfish-FPE integration notes
=================================

Surgeonfish-FPE, the PRS first-path estimator, goes to the modem top as one
hard macro, ``fpe_top``. It is a single flat level in ASAP7 with 15 SRAM
macros. ``core_clk`` runs at 1.475 GHz (678 ps at SS) in the functional mode
``func`` and at 200 MHz in the scan mode ``shift``. Every figure here comes
from the routed layout of run r013, whose whole sign-off ended open on the
mutant score alone; the block is not signed off.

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
15 SRAM clock pins hang on the register tree, and the latest sink at every
corner is an SRAM clock pin. The top only has to bring the edge to the pin.

==================  ================================  ==============
Model               ``core_clk`` capacitance          Minimum period
==================  ================================  ==============
``fpe_top_ss.lib``  10.620 fF (rise 10.05 to 10.62)   660.0 ps
``fpe_top_ff.lib``  11.080 fF (rise 10.51 to 11.08)   391.9 ps
==================  ================================  ==============

The insertion delay below runs from the pin to the 30,961 registers and 15
SRAM clock pins (run r013). The first four columns come from the target
checks, which drive the pin through the BUFx4 that the SDC sets on every
input. The models count from an ideal edge at the pin instead, which moves
every arrival earlier by about 24 ps at SS, 15 ps at TT and 10 ps at FF. The
last column gives the mean that way, and the port budgets below count from it.

======  ========  ========  ========  =======  =========================
Corner  Earliest  Mean      Latest    Skew     Mean from an ideal edge
======  ========  ========  ========  =======  =========================
SS      243.8 ps  254.0 ps  278.5 ps  34.8 ps  229.6 ps
TT      179.2 ps  188.8 ps  207.1 ps  27.9 ps  173.7 ps
FF      142.1 ps  152.3 ps  167.4 ps  25.3 ps  142.5 ps
======  ========  ========  ========  =======  =========================

The skew limit is 60 ps at every corner.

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
before the mean arrival of the capturing edge. At SS that mean lies 229.6 ps
after an ideal edge at the pin, and the top should balance the flops that
face the block against it. In ``shift`` the SDC gives every port half of the
5 ns period each way. The streams and the reset are held steady while the
chains shift, but they take the same 2.5 ns budget.

In the table, "left" is what the worst port keeps of the period after its
budget, the 20 ps setup uncertainty and the model's arc (the setup, or the
clock-to-output times 1.05). The models are read at 0 ps transitions on clock
and data, and outputs at the SDC's load (4 fF, 10 fF on the report stream)
plus the pin's own capacitance.

.. list-table:: Setup at SS (run r013)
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
     - setup 113.5 ps (``s_axis_tuser[2]``)
     - 45.0 ps
     - 14.8 ps
   * - ``s_axis_tready`` (output)
     - func
     - 270 ps
     - clock-to-output 413.0 ps, 433.7 ps derated
     - 184.0 ps
     - 170.7 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (outputs)
     - func
     - 340 ps
     - clock-to-output 448.8 ps (``m_axis_tdata[21]``), 471.3 ps derated
     - 76.3 ps
     - 69.5 ps
   * - ``m_axis_tready`` (input)
     - func
     - 340 ps
     - setup 23.3 ps
     - 65.1 ps
     - 32.2 ps
   * - ``rst_n`` (input)
     - func
     - 270 ps
     - setup -40.6 ps
     - 199.0 ps
     - 168.0 ps
   * - ``scan_in`` (inputs)
     - shift
     - 2,500 ps
     - setup -26.7 ps (``scan_in[6]``)
     - 2,277.1 ps
     - 2,245.1 ps
   * - ``scan_out`` (outputs)
     - shift
     - 2,500 ps
     - clock-to-output 525.4 ps (``scan_out[4]``), 551.7 ps derated
     - 2,158.0 ps
     - 2,145.3 ps

The SDCs place the mean with ``-reference_pin`` on the register nearest to it
(``u_lanes.g_lane[2].u_lane.g_accumulator[1].saved[54]`` in the written
SDCs), and the timer derates that register's arrival like any clock path,
late where it launches an input and early where it captures an output. With
the SDC's BUFx4 drivers as well, the block's own flat check therefore reads
30 to 33 ps less than the arithmetic on inputs and 7 to 13 ps less on
outputs, as the last column shows. The input stream is the tightest port
group. Its 14.8 ps is also the worst setup path of the whole block at SS in
the route gate (run r013).

The input setup grows with the data transition. The SDC's BUFx4 gives the
stream inputs about 13 ps. At 40 ps the worst setup of the input stream is
125.5 ps and at 80 ps it is 138.4 ps, which leaves 33.0 and 20.0 ps in the
table's terms, and at 80 ps it would use up the 14.8 ps of the block's own
check. The top must drive ``s_axis_*`` with sharp edges.

Hold is read at FF from the mean arrival of the same edge, 142.5 ps after an
ideal edge, with the SDC's minimum delay of 0 and 8 ps of hold uncertainty.
Outputs take the models' early clock-to-output times 0.95.

============================  ==========================================  ========
Ports                         Model at FF, worst port                     Left
============================  ==========================================  ========
input stream                  hold 106.9 ps (``s_axis_tuser[3]``)         27.6 ps
``s_axis_tready``             early clock-to-output 217.9 ps              56.6 ps
report stream                 early clock-to-output 204.8 ps              44.1 ps
                              (``m_axis_tdata[51]``)
``m_axis_tready``             hold 89.8 ps                                44.7 ps
``rst_n``                     hold 97.4 ps                                37.1 ps
``scan_in``                   hold 106.0 ps (``scan_in[2]``)              28.5 ps
``scan_out``                  early clock-to-output 251.0 ps              87.9 ps
                              (``scan_out[3]``)
============================  ==========================================  ========

The views check holds each model within 0.9 ps of flat timing at its corner
(run r013).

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
netlist is equivalent to the RTL with ``scan_en`` at 0 (run r013).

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
the block times it. From an ideal edge at the pin it reaches its loads 373 to
605 ps later at SS and 192 to 317 ps later at FF (run r013). Switched within
the 2.5 ns shift budget, it therefore settles at the last clock gate with
about 1.6 ns to spare at SS, and its shortest path covers hold at FF by more
than 150 ps.

In ``shift`` the route gate reads +2,106.8 ps of setup at SS and +13.9 ps of
hold at FF (run r013).

Power
-----

VDD and VSS are pins of the LEF on M8 and M9. Each rail has straps of 1.7 um
at a 5.4 um pitch, with the two rails interleaved 2.7 um apart. The M9 straps
run north to south over the whole height (53 of VDD, 54 of VSS) and the M8
straps east to west (33 of each). The SRAM macros take their supply from the
block's own M5 straps and need nothing from the top.

The static IR analysis assumes the bump model of the specification, section
Bump model. Each rail has 5 x 3 bumps on a 50 um grid centred on the die,
with the VSS grid shifted 25 um in x and in y from the VDD grid. Each 16 um
pad feeds the three M9 straps of its rail under it at five points 4 um apart.
The modem top's bumps must feed the M9 straps at least as densely, or the
analysis must be run again with the real bumps. The limit is 3% a rail, and
what the block does not use of it is left for the top's own grid.

====  ======================  =====  ==========================
Rail  Static drop (run r013)  Limit  Left for the top's grid
====  ======================  =====  ==========================
VDD   2.98% (20.8 mV)         3%     0.02%
VSS   1.89% (13.2 mV)         3%     1.11%
====  ======================  =====  ==========================

VDD leaves the top almost nothing. Its worst drop is at the supply pins of the
east COV banks (COV bank 4 in the north-east corner), 49 um and 42 um from the
nearest VDD bump of the model, with the east lanes drawing their current
through the same part of the mesh. The top should place a VDD bump nearer
that corner than the model does, or the block's M5 and M6 straps over the
east lanes must be made denser.

The macros have no power views, so the IR analysis and the power figure use
the macro powers of the specification:

===================  =====  ==========  ========
Macro                Count  Each        Total
===================  =====  ==========  ========
``fakeram_256x128``  4      2.0 mW      8.0 mW
``fakeram7_128x64``  10     0.9 mW      9.0 mW
``fakeram7_256x32``  1      0.5 mW      0.5 mW
===================  =====  ==========  ========

With these, the workload's power is 120.8 mW at TT (run r013).

Estimates
---------

Some figures rest on assumptions rather than on views of the kit:

- The three SRAM macros have a typical timing view only, used at SS, TT and
  FF alike. The SDCs derate the macros by 10% either way (0.90 early, 1.10
  late) in place of the 5% of the cells, and every path to or from a macro
  rests on that derate.
- Static IR drop and power rest on the stated macro powers above.
- The kit has no LVS deck, so LVS at sign-off traces metal and vias to the
  cells' pins and extracts no device.
- The kit has one set of extraction rules, so the SS and FF SPEF files hold
  the same values.

Weaknesses and open items
-------------------------

- Mutants. 24 of 30 are caught against a bar of 26 (run r012). By reasoning
  and simulation probes no input reaches any of the six survivors, but that is
  not a proof, and the item stays on the sign-off pending list
  (``signoff/pending``).
- Size. The design synthesizes to 141,632 cells and 30,961 registers at
  LANES = 8, against the plan's estimate of about 82,000 cells. The routed
  design holds 171,364 cells with taps and buffers (run r013). The plan's
  estimate would have given a die of about 244 x 153 um.
- Hold at FF. The route gate reads +13.9 ps at FF in both modes, on a scan
  link into the report output register, and sign-off reads +13.5 ps
  (run r013). Flat timing at a top may read hold inside the block 4 to 6 ps
  worse than the block alone. The models hold no internal path, so the top
  should time hold at FF flat with ``fpe_top.v`` and the SPEF.
- Setup at SS. The route gate reads +14.8 ps on the input stream (above), and
  sign-off reads +19.3 ps in the functional mode (run r013).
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
