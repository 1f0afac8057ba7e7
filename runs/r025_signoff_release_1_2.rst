r025: whole sign-off of release 1.2 from a clean checkout
=========================================================

We cloned commit ``bf89541`` into a fresh folder, pointed its build folder at
an empty folder and ran ``make signoff THREADS=8``: synthesis to GDS with the
SRAM clock of run r021, the hold margins of run r023 and the scan order of run
r024, the hand-off views and their check, the bump model, the route gate, the
target checks, the shift simulation through every chain, the four-state
simulation, and the whole sign-off command with ``--record`` at two jobs. The
release run r026 went on beside it from about the tenth minute. On the same
build we then ran ``make hold-buffers`` and ``make port-table`` (at
``THREADS=4``). ``make image`` and ``make equiv`` ran on a build of the same
flow in the working checkout, whose final DEF and netlist are byte for byte
those of this build.

The flow and the project's own checks, up to the start of the sign-off
command, took about 9 minutes.

::

    PASS  slack        36 of 36 items passed, 1862 s
    PASS  rtl          7 of 7 items passed, 2147 s
            note: not a full proof: 797 of 94289 compare points rest on 20000 random cycles
            (u_covariance.u_recursion.digits_q[1][4], u_covariance.u_recursion.digits_q[2][0],
            u_covariance.u_recursion.digits_q[2][8] and 794 more)
    PASS  ir           2 of 2 items passed, 2617 s
    PASS  bench        14 of 14 items passed, 2857 s
    PASS  gatesim      22 of 22 items passed, 4861 s
    PASS  drc          3 of 3 items passed, 6097 s
    OPEN  mutants      1 of 2 items passed, 6701 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... cell_area_um2=24908 wire_length_um=9.4322e+05 power_mw=120.84 period_ns=0.678
    setup_slack_ns=0.021511 hold_slack_ns=0.003954 ...
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Figures
-------

==================================  ============================================
Wall time of make signoff           1 h 56 min (6,936 s), the sign-off command
                                    alone about 1 h 52 min
Peak used memory of the machine     42.3 GB, 67 minutes in, with the release run
                                    beside it
Setup slack, func at SS             +21.5 ps
Hold slack at FF, func and shift    +4.0 ps
Static IR drop                      VDD 2.30% (16.1 mV), VSS 1.17% (8.21 mV)
Workload power at TT                120.84 mW (macros by Liberty plus the
                                    specification's figures), leakage 2.20 mW
Routed cells                        158,224, of which 1,096 hold buffers
Cell area                           24,908 um2
Wire length                         943,223 um
Clock skew, own check               36.7 / 34.2 / 32.4 ps at SS / TT / FF
Netlist in the frozen die, own      62.01% (bound 62.5%)
Routed utilization, own             64.82% (bound 67%)
SLVT share, own                     10.80% (at most 28%)
==================================  ============================================

Release 1.1 against release 1.2
-------------------------------

Hold buffers by class and stage (``make hold-buffers``, FF; r019's table is
run r020's):

================  ==========================  ==========================
Class             r019, release 1.1           r025, release 1.2
================  ==========================  ==========================
scan SI           10,679                      43
SRAM data         2,801                       656
SRAM address      265                         27
SRAM enable       57                          6
D, same unit      835                         13
D, between units  40                          0
D, from port      359                         351
total             15,036                      1,096
by stage          placed 2, clock tree 9,929, placed 2, clock tree 70,
                  global route 2,282,         global route 475, ECO 549
                  ECO 2,823
================  ==========================  ==========================

The clock tree and global route stages no longer repair hold. Their 70 and
475 buffers come from their setup repairs, which mend hold where it fails.

================================  ============================  ============================
Figure                            r019, release 1.1             r025, release 1.2
================================  ============================  ============================
setup at SS, func (sign-off)      +18.6 ps                      +21.5 ps
hold at FF, both modes            +14.2 ps                      +4.0 ps
skew SS / TT / FF (own)           48.8 / 35.0 / 32.7 ps         36.7 / 34.2 / 32.4 ps
SRAM clock pins at SS             275.1 to 296.3 ps             251.3 to 271.9 ps
routed cells                      172,015                       158,224
cell area                         25,941 um2                    24,908 um2
routed utilization (own)          66.75%                        64.82%
wire length                       956,060 um                    943,223 um
power, workload at TT             120.71 mW                     120.84 mW
leakage at TT                     2.15 mW                       2.20 mW
IR drop VDD / VSS                 2.30% / 1.32%                 2.30% / 1.17%
SLVT share (own)                  7.47%                         10.80%
================================  ============================  ============================

- Hold at FF. The slack falls from +14.2 to +4.0 ps because the repairs no
  longer pad endpoints that meet their margins. The ECO stage aims register
  pins 3 ps past the SDC's uncertainty, and sign-off reads the worst
  endpoint 0.85 ps below the flow's +4.85 ps, inside that margin (run r023).
- Port paths. The input ports keep 351 hold buffers, as many as before. Why
  they start with less slack than in release 1.0 is in run r022, with the
  three attempts at the tree that did not hold.
- Skew. The SRAM clock pins now lie among their neighbours (run r021), so the
  registers set the skew at SS: the two leaves at the north edge by the ACC
  buffer are latest (284.9 ps), and the covariance recursion's registers
  earliest (248.2 ps).
- SLVT share. It rose from 7.47% to 10.80% of cells, from about 12,850 to
  about 17,090 SLVT cells, so fewer cells in the total explain only part of
  it. The setup repairs of the clock tree and global route stages chose more
  SLVT cells on this build. Why was not looked into, and the share stays far
  below the limit of 28%.
- Power. The workload power at TT is 120.84 mW against 120.71 mW, although
  13,940 fewer hold buffers are placed. Internal power fell by 0.16 mW, while
  switching rose by 0.24 mW, clock power by 0.27 mW and leakage by 0.05 mW
  (2.15 to 2.20 mW, with the SLVT share). We did not look further into it.
  The macros give 79.04 mW of the total, as before.
- Mutants. 24 of 30 as before, with the same six survivors. Control is 18 of
  20 this time (survivors 90 and 101), which passes its bar of 70%. The
  command did not set survivor 101 aside in this run.
- Equivalence. ``equiv`` proved every compare point, and ``rtl`` all but 797
  of 94,289, the covariance recursion's Booth digits, which rest on 64 random
  runs of 20,000 cycles. The project's ``make equiv`` gave EQUIVALENT in
  56 s, with the equivalence tool's checker accepting its certificate.

What went unchecked
-------------------

- DRC ran on a sample of the die's windows, as the command draws them.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
- The shift mode is compared by no equivalence run, and the crossings check
  does not search it. The shift simulation through every chain covers it.
- The hold margin at FF rests on the difference between the flow's extraction
  and sign-off's measured on the release 1.1 layout (run r023).
