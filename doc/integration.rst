Surgeonfish-FPE integration notes
=================================

The block is delivered as one hard macro, ``fpe_top``, of 266.652 x 166.590 um.
``make views`` writes its views into ``build/fpe/views/`` from the routed
database, and ``make gds`` writes the layout. The block is not signed off yet:
the README lists what is still open.

Views
-----

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
``final.gds``            layout, cells and fill merged (``build/fpe/``)
``fpe_top.lef``          abstract: outline, 236 signal pins, VDD and VSS on M9,
                         obstructions on every layer it uses
``fpe_top_ss.lib``       timing model at SS (0.63 V, 100 C)
``fpe_top_ff.lib``       timing model at FF
``fpe_top_ss.spef``,     parasitics of the routed block. The kit has one set of
``fpe_top_ff.spef``      extraction rules, so both files hold the same values.
``fpe_top.v``            routed netlist, without fill, decap and tap cells
``fpe_func.sdc``,        constraints of both modes, written back out of the
``fpe_shift.sdc``        timer, so that they need no other file
``fpe.pins``             pin order of the south edge
``fpe_scan_chains.txt``  the eight chains in shift order, with the polarity of
                         each flop (SDFH drives SI from QN, so a chain inverts)
=======================  ==========================================================

Each timing model is written in a session with only its own corner loaded, and
from the functional SDC without ``set_driving_cell``. With both corners loaded
the FF model took the SS minimum period. ``flow/views_check.py`` holds the
views to the DEF and the pin file, and checks that SS is slower than FF on
every output.

Pins and clock
--------------

- Every signal pin is on the south edge, on M4 and M6 in turn, in the order of
  ``fpe.pins``. The input stream takes the west half, the report stream the
  east half, and ``core_clk``, ``rst_n`` and the scan ports the middle.
- ``core_clk`` enters at the middle of the south edge. The tree is built inside
  the block, so the top only has to reach the pin. Insertion delay from the
  pin to the registers (run r008):

  ======  =========  =========  =========
  Corner  Earliest   Mean       Latest
  ======  =========  =========  =========
  SS      244.3 ps   256.9 ps   287.2 ps
  TT      180.3 ps   190.3 ps   212.1 ps
  FF      143.8 ps   153.0 ps   171.1 ps
  ======  =========  =========  =========

- The port budgets of the specification (270 ps on the input stream and its
  TREADY, 340 ps on the report stream and its TREADY) are measured from the
  block's mean clock arrival, not from the pin. The top must therefore launch
  and capture at the block's ports with its own tree balanced to that mean.
- Flat timing across the block's edge can read hold a few picoseconds worse
  than the block alone. The block's own hold slack at FF is given in the
  README.

Supplies
--------

VDD and VSS come in on the M9 straps (1.7 um wide at a 5.4 um pitch per pair),
which the LEF gives as pins. The top feeds them from its bumps. The block's
static IR analysis assumes the bump model of the specification (section
Power, Bump model). The SRAM macros get their supply through the M5 straps
over their M4 pins and need nothing from the top.

Reset and scan
--------------

- ``rst_n`` is synchronous to ``core_clk`` and active low. The block registers
  it near its pin, so the top must only meet the input budget.
- The shift mode runs ``core_clk`` at 200 MHz with ``scan_en`` high. The chains
  are 2,987 or 2,988 flops long. In the functional mode ``scan_en`` must be
  held low.
