r005: scan chains, clock tree, routing and GDS at LANES = 4
===========================================================

The flow from RTL to GDS on commit c44988a with 8 threads: synthesis,
floorplan, grid, pins, scan swap, global placement, chain stitching,
placement with setup repair, clock tree with setup and hold repair, global
and detailed routing, fill and the GDS merge. Stage times: placement about
4 minutes from synthesis, tree 72 s, routing 115 s (detailed 56 s), finish
13 s, GDS 24 s.

Figures
-------

============================  ===============================================
Synthesized cells             108,736 (23,901 registers)
Die                           266.7 x 166.6 um, aspect 1.601, 62.0%
Placed cells (stitched)       118,901 (SLVT 9.0%)
Setup at SS, placed           -63.0 ps before repair, +27.1 ps after (ideal
                              clock)
Scan chains                   8, of 2,988 (five) and 2,987 (three) flops;
                              the chain check and the shift simulation pass
Equivalence                   placed netlist equal to the RTL with scan_en at
                              0 (EQUIVALENT, certificate accepted)
After the tree, estimated     setup +6.8 ps at SS, hold +14.2 ps (SS and FF)
After routing, extracted      setup +18.2 ps at SS, hold +8.8 ps (SS and FF)
Final cells (no fill)         130,495 (SLVT 10.7%)
Global route                  0 overflow, tightest area 93%
Router DRC                    0 violations
Clock, SS / TT / FF           insertion 239 / 177 / 143 ps, skew 40.3 /
                              29.7 / 26.5 ps (limit 60)
============================  ===============================================

The latest clock pins are SRAM clocks (u_acc_ram_0 at SS, u_cov_ram_4 at TT
and FF), which take most of the skew; each macro has a buffer of its own hung
on the register tree.

Runs that came before
---------------------

- The first routed layout (before the pin and macro fixes, chains not yet
  stitched) left 469 router violations: 464 at the port pins, drawn across
  the south edge 0.072 um (M4) and 0.096 um (M6) wide, widths that the layers'
  tables do not allow, and 5 M4 spacing faults where ACC 1 and 2, and ACC 3
  and the west COV column, stood back to back. On that layout the sign-off
  command's slack, clocks and electrical groups passed in both modes at every
  corner (setup +18.9 ps, hold +13.9 ps, skew 30 ps), after port buffers were
  added for 62 ports that it had found without one.
- Bars on the first track of the edge, at the minimum width, gave 864
  violations (right-way on grid, minimum area, rect only) and then 236 with
  the via's enclosure outside the die. Bars 0.12 and 0.16 um wide on the
  second track gave none.

Not run or open
---------------

- The whole sign-off run on this layout (slack, DRC and LVS decks, IR drop,
  power, gate simulation) has not been run; it is the next step.
- Hold in the shift mode is not repaired: the flow repairs with the func SDC
  only, and the stitched chains have short QN-to-SI hops.
- The scan ports in shift have only a 5 ns maximum delay, because the locked
  limits give shift ports no budget; there is no hold check at the chain ends.
