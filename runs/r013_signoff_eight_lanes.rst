r013: whole sign-off of the eight-lane layout from a clean checkout
===================================================================

We cloned commit ``ed6aced`` into a fresh folder with an empty build folder
and ran ``make signoff THREADS=8``: synthesis to GDS with the lane slots and
the ECO stage, the hand-off views and their check, the bump model, the route
gate, the target checks, the shift simulation through every chain, the
four-state simulation, and the whole sign-off command with ``--record`` at two
jobs. The layout is byte for byte the one of the clean build behind run r011's
final column (the same final DEF).

::

    PASS  slack        36 of 36 items passed, 1515 s
    PASS  sdc          20 of 20 items passed, 2944 s
    PASS  ir           2 of 2 items passed, 3298 s
    PASS  drc          3 of 3 items passed, 6641 s
    OPEN  mutants      1 of 2 items passed, 7002 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Figures
-------

==================================  ============================================
Wall time of make signoff           2 h 2 min (the command alone about
                                    1 h 57 min)
Peak used memory of the machine     23.0 GB, 37 minutes in, while it ran
                                    alone; 38.7 GB once the release run r014
                                    went on beside it for its last 84 minutes
Largest single process              12.4 GB
Setup slack, func at SS             +19.3 ps (TT +113.6 ps)
Hold slack at FF, func and shift    +13.5 ps
Static IR drop                      VDD 2.98% (20.8 mV), VSS 1.89% (13.2 mV)
Workload power at TT                120.8 mW (macros by the specification)
Routed cells                        171,364, of which 14,823 hold buffers
Clock skew, own check               34.8 / 27.9 / 25.3 ps at SS / TT / FF
==================================  ============================================

Burn-down by class
------------------

Each class against the last four-lane run (r009) and the first eight-lane
layout (r010, lanes placed freely, no ECO):

==========================  ================  ================  ================
Class                       r009, 4 lanes     r010, 8 lanes     r013, 8 lanes,
                                                                slots and ECO
==========================  ================  ================  ================
setup at SS, func           +17.8 ps          +20.7 ps          +19.3 ps
hold at FF                  +5.3 ps           +2.7 ps           +13.5 ps
skew SS / TT / FF (own)     42.8/31.9/27.3    49.5/35.0/28.5    34.8/27.9/25.3
slew, capacitance, fanout   pass              pass              pass
router DRC, overflow        0, 0              0, 0              0, 0
DRC, LVS                    pass, pass        not run, pass     pass, pass
IR drop VDD / VSS           2.25% / 1.26%     2.67% / 1.83%     2.98% / 1.89%
port budgets (sdc)          open (shift)      pass              pass
==========================  ================  ================  ================

- Setup. The broadcast spine, the stall copies and the COV-to-lane paths
  gained 12 to 102 ps at placement once the lanes stood in their slots (run
  r011). The worst path at sign-off is still a COV bank's output register to
  a lane's operand register, through about 640 ps of rounding and saturation
  logic. Neither the seven-cycle read latency nor the one-cycle stall grew.
- Hold. The ECO stage repairs hold to 12 ps past zero on the extracted routed
  wires. Flat timing at the modem top reads hold inside a block 4 to 6 ps
  worse than the block alone, so this layout would read about +7.5 to +9.5 ps
  there. Of the 14,823 hold buffers, 2,764 came from the ECO.
- IR drop. It passes, but VDD leaves only 0.02% of the 3%. The worst drop is
  at the east COV banks' supply pins (20.8 mV at COV bank 4) and over the east
  lanes (9 to 15 mV), which lie farthest from the VDD bumps of the model
  (x at most 233.7 um, y at most 128.9 um). The lanes in their slots draw
  more current in the north-east than the lanes of r010 did. The M8 and M9
  mesh is at the deck's width rule; denser M5 and M6 straps over the east
  lanes are the next step and were not tried, so the top gets almost no
  share of the limit for its own grid.

What went unchecked
-------------------

- DRC ran on a sample of the die's windows, as the command draws it.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
