r019: whole sign-off of release 1.1 from a clean checkout
=========================================================

We cloned commit ``bc9336c`` into a fresh folder, pointed its build folder at
an empty folder and ran ``make signoff THREADS=8``: synthesis to GDS with the
frozen outline, the new power grid and the ECO stage, the hand-off views and
their check, the bump model, the route gate, the target checks, the shift
simulation through every chain, the four-state simulation, and the whole
sign-off command with ``--record`` at two jobs. The release run r020 went on
beside it from the fifth minute. On the same build we then ran
``make hold-buffers``, ``make image``, ``make equiv`` (all at
``THREADS=4``) and, from a later commit that adds it, ``make port-table``.

The flow and the project's own checks, up to the start of the sign-off
command, took 4 min 24 s. A second clean build, of a later commit that
changes no stage's inputs, at ``THREADS=4`` gave a byte-identical final DEF.

::

    PASS  rtl          7 of 7 items passed, 1654 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 799 of 94289 compare points rest on 20000 random cycles
            (u_covariance.u_recursion.digits_q[1][4], u_covariance.u_recursion.digits_q[2][0],
            u_covariance.u_recursion.digits_q[2][12] and 796 more)
    PASS  slack        36 of 36 items passed, 1907 s
    PASS  ir           2 of 2 items passed, 2052 s
    PASS  bench        14 of 14 items passed, 2957 s
    PASS  gatesim      22 of 22 items passed, 4355 s
    PASS  drc          3 of 3 items passed, 5713 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 6209 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a
            RAM's idle pins, unused reads or order of words, or scan mode
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=120.71 period_ns=0.678 setup_slack_ns=0.018619 hold_slack_ns=0.014227 ...
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The goals item now holds two goals: 16,166 cycles a cell (at most 17,850) and
a die of 53,459 um2 (at most 53,460).

Figures
-------

==================================  ============================================
Wall time of make signoff           1 h 48 min (6,475 s); the sign-off command
                                    alone 1 h 44 min
Peak used memory of the machine     40.1 GB, 49 minutes in, with the release
                                    run beside it
Largest single process              15.6 GB
Setup slack, func at SS             +18.6 ps
Hold slack at FF, func and shift    +14.2 ps
Static IR drop                      VDD 2.30% (16.1 mV), VSS 1.32% (9.26 mV)
Workload power at TT                120.71 mW (macros by Liberty plus the
                                    specification's figures)
Routed cells                        172,015, of which 15,036 hold buffers
Cell area                           25,941 um2
Clock skew, own check               48.8 / 35.0 / 32.7 ps at SS / TT / FF
Netlist in the frozen die, own      62.01% (bound 62.5%)
Routed utilization, own             66.75% (bound 67%)
==================================  ============================================

Release 1.0 against release 1.1
-------------------------------

==========================  ================================  ================================
Class                       r013, release 1.0                 r019, release 1.1
==========================  ================================  ================================
setup at SS, func           +19.3 ps                          +18.6 ps
hold at FF                  +13.5 ps                          +14.2 ps
skew SS / TT / FF (own)     34.8 / 27.9 / 25.3 ps             48.8 / 35.0 / 32.7 ps
IR drop VDD / VSS           2.98% / 1.89%                     2.30% / 1.32%
left to the top on VDD      0.02%                             0.70%
power, workload             120.75 mW                         120.71 mW
routed cells, hold buffers  171,364, 14,823                   172,015, 15,036
wire length                 949,246 um                        956,060 um
outline                     derived from synthesis            frozen, 53,459.5 um2 (goal)
bench runs, gate runs       13 items, 20 of 20                14 items, 22 of 22
mutants, all / control      24 of 30 / 18 of 20               24 of 30 / 19 of 20 (1 set aside)
slew, capacitance, DRC      pass                              pass
LVS, equiv, rtl             pass                              pass (rtl: 799 points random)
==========================  ================================  ================================

- IR drop. The grid of run r018 (dense macro grid over the COV banks and the
  seed table, core M6 at 2.7 um and M7 at 5.4 um) gives the IR drop, setup
  and hold of that record's partial sign-off. The worst VDD pin is still COV bank 4
  (0.683895 V at its M1 pin, 16.1 mV). Both rails are within the block's goal
  of 2.4%, so 0.70% of the 3% limit is left to the modem top on VDD and 1.68%
  on VSS.
- Skew. The SRAM clock pins arrive later than in r013 (the latest sink at SS
  from 278.5 to 296.3 ps), and the cause was not looked into. The limit is
  60 ps.
- Mutants. The command's new rule set aside control survivor 101 (the hold
  gate of COV bank 0's port) and drew another, which the bench caught, so
  control is 19 of 20. The score over all modules is unchanged with the same
  six survivors, and it stays on the pending list.
- Equivalence. ``equiv`` proved the final netlist equal to the synthesized
  one at every compare point, with ``scan_en`` at 0 and ``scan_out`` not
  compared. ``rtl`` compared the final netlist with the RTL and proved all but
  799 of its 94,289 compare points; those 799, registers of the covariance
  recursion's Booth digits, rest on 64 random runs of 20,000 cycles. The
  project's ``make equiv`` (the routed netlist against a reference that
  synthesis builds from the RTL, ``scan_out`` taken off, ``scan_en`` at 0)
  gave EQUIVALENT in 50 s, with the equivalence tool's checker accepting its
  certificate.

What went unchecked
-------------------

- DRC ran on 114 of the die's 570 windows, as the command draws them.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
- The shift mode is compared by no equivalence run, and the crossings check
  does not search it; the shift simulation through every chain covers it.
- 799 compare points of ``rtl`` rest on random cycles, as above.
