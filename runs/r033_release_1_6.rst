r033: release 1.6, the SRAM clocks gated
=========================================

Release 1.5 drew 120.81 mW at TT on the workload (run r031), and 59.5 mW of
it was the clock-pin energy of the 15 macros, which the kit's views charge on
every edge whether or not a macro is enabled. Release 1.6 folds ECO 2 into
the RTL, gates each macro's clock in its wrapper on the request, and lays the
block out anew in the frozen outline with the same pins and LEF.

The run: a clean checkout of commit ``8e96994`` with an empty build folder,
``make gds views bumps equiv route-gate targets scan-sim fourstate
test-cases`` at ``THREADS=8``, then ``signoff run signoff/fpe.toml --record
-j 2``. The release run (run r034, ``--release``, ``--out
build/signoff/fpe_release``) started a minute after it on the same build.
The clean checkout's ``final.def`` is byte for byte that of the working
build, from which the integration notes' figures come. The commits after
``8e96994`` add reports, checks and documents and change no stage input.

Measured before the change
--------------------------

``make gate-enable-slack`` on release 1.5's routed design, with the sign-off
command's SS and FF parasitics of run r031, gave each macro enable's slack at
a gate whose clock pin leads the macro pin by the gate and its buffer, looked
up in the kit's Liberty at SS (72 to 85 ps with ICGx1)::

    u_cov_ram_6.u_macro  ... ICGx1 setup 57.34  lead 82.64  slack 40.08
    u_cov_ram_7.u_macro  ... ICGx1 setup 59.18  lead 82.60  slack 52.82
    u_cov_ram_4.u_macro  ... ICGx1 setup 58.03  lead 73.59  slack 63.32
    below 0 ps at any lead: none
    below 10 ps at any lead: none

Every enable kept 40 ps or more, and hold at FF at the gate 100 ps or more,
so no wrapper got a local register of the request's next state. The gate's
own setup (51 to 67 ps at SS) is larger than the macro's 50 ps, and the
computed lead larger than the plan's 70 ps; the slack was there anyway
because the request leaves its register 90 to 200 ps ahead of the macro's
need.

The verdict
-----------

::

    PASS  power        3 of 3 items passed, 4009 s
    PASS  slack        36 of 36 items passed, 4570 s
    PASS  rtl          7 of 7 items passed, 6780 s
            note: not a full proof: 793 of 94304 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 10672 s
    PASS  drc          3 of 3 items passed, 12537 s
    OPEN  mutants      1 of 2 items passed, 13199 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants

Every check passed but the mutant score, which stands under its pending row
with the same six survivors as runs r025 to r031. Survivor 29 is the SUB bank
0 enable stuck at 1, one line lower in ``fpe_sram_128x64.sv`` than before; no
mutant was drawn in the new gate. The goal of at most 80.0 mW passed. The
release run r034 ended in SIGNOFF FAIL on the mutant score and on its record
check (19 of 20): it compared ``power_mw`` 71.08 with release 1.5's recorded
120.81 mW, because this run wrote its rows only at its end. It was not run
again. Each run took 3 h 40 min, side by side.

Clock tree
----------

The gates come off ``core_clk`` before the tree is built. Each is then placed
at its macro's clock pin, a buffer drives the pin, and the timer tries four
feeds and four buffer sizes for the macro pin's arrival::

    cts: u_cov_ram_6.u_macro clk gated by u_cov_ram_6.u_port.u_macro_gate.u_icg,
         fed from clknet_5_22__f_core_clk by BUFx8_ASAP7_75t_L at 264.8 ps (gate at 201.7 ps),
         its 150 neighbours' median 273.0 ps

The gate leads its macro pin by 57 to 73 ps. Nine macros reach the 4 ps lead
on their neighbours; ``u_sub_ram_1`` trails by 4.1 ps. The enables meet the
gates with room (``make gate-slack``: +113.8 ps setup at SS, +78.6 ps hold at
FF, in ``func``).

Before and after
----------------

=================================  ========================  ========================
Figure                             Release 1.5 (run r031)    Release 1.6 (run r033)
=================================  ========================  ========================
power at TT, workload              120.81 mW                 71.08 mW
internal, switching, leakage       84.75, 16.33, 2.22 mW     35.36, 16.01, 2.22 mW
clock, sequential, combinational   10.48, 15.60, 15.68 mW    10.19, 15.59, 15.44 mW
macros (with the fixed 17.50)      79.04 mW                  29.86 mW
energy a cell, a 64-cell occasion  1,324 nJ, 84.7 uJ         779 nJ, 49.9 uJ
setup at SS (func)                 +16.6 ps                  +22.3 ps
hold at FF                         +4.3 ps                   +3.0 ps
SRAM gate enables (own, func)      none                      +113.8 ps SS, +78.6 ps FF
skew at SS (own; command)          33.0 ps; 32.7 ps          35.4 ps; 36.4 ps
hold buffers (own)                 1,281 (797 SRAM, 63 SI)   1,213 (794 SRAM, 56 SI)
wire length                        931,700 um                947,689 um
SLVT share (own)                   12.09%                    12.17%
IR drop VDD, VSS                   2.31%, 1.14%              1.02%, 1.19%
cells (synthesis; sign-off)        141,720; 141,736          141,624; 141,609
cycles a cell                      16,166                    16,166
mutants                            24 of 30                  24 of 30, same survivors
rtl compare points on simulation   805 of 94,289             793 of 94,304
CI wall time                       1,725 s, not alone        1,549 s alone
=================================  ========================  ========================

Each macro's power from Liberty (clock pin and leakage, without the fixed
figure) against its enabled share of the run (``make power-enables``), and
what the share predicted (3.97 mW times the share, plus 0.13 mW leakage)::

    macro        share   predicted   run r033
    u_acc_ram_*  15.1%   0.73 mW     0.74 mW
    u_cov_ram_*  19.3%   0.89 mW     0.90 mW
    u_sub_ram_0  33.4%   1.45 mW     1.47 mW
    u_sub_ram_1  10.6%   0.55 mW     0.55 mW
    u_seed_ram    2.0%   0.21 mW     0.21 mW
    all 15               12.3 mW     12.36 mW (61.54 in run r031)

Failed or unchecked
-------------------

- The mutant score (24 of 30) stays open, and the release run failed.
- The release run's record check failed by the order of the two runs.
- Only 4 of 15 SRAMs see a stall of two cycles or more that begins on a read
  in the top-level bench (``make test-stall-reads``, pending): the stall rises
  only in REPORT. The wrapper's unit bench covers the case.
- The flow's timer does not time the SRAM gates in ``shift``; the sign-off
  does, and passed.
- The saving rests on the kit's fakeram views; the SRAMs have typical views
  only, so every macro figure is an estimate. The deck DRC ran on 114 of 570
  windows. Every equivalence check holds ``scan_en`` at 0.
- No clock gate's enable or operand load was narrowed: the breakdown shows
  the lanes, lag chain and subspace MACs clocked only in their phases, and
  about 1.1 mW of ungated registers outside their phases was left
  (specification, section Power).
