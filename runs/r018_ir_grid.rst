r018: IR-drop margin for the modem top
======================================

Run r013 measured a static drop of 2.98% on VDD (20.8 mV) and 1.89% on VSS
with the specification's bump model. The limit of 3% is shared with the modem
top's grid, so the block should keep at least a fifth of it for the top, which
means 2.4% or less on each rail. We read the drop map, found the path that
carries the worst current, tried three grids at placement and global route,
and routed the one that held. The bump model and the macro powers were left
as they are.

The drop map
------------

Worst VDD drop of r013 in 40 um squares, in mV (the sign-off's voltage file,
x to the east, rows from the north):

::

     y\x   0     40    80   120   160   200   240   280
    160   7.7   5.4  12.1   9.8   6.3   9.4  15.5  20.8
    120   4.8   5.3  10.5   8.2   4.6   8.9  14.5  19.7
     80   6.4   3.3   8.2   5.1   2.6   4.4  12.4  16.3
     40   2.5   2.0   2.1   3.0   8.1   6.9   8.5  12.1
      0   1.0   1.2   1.8   1.5   1.9   2.8   5.3   5.7

- The four worst pins are the supply pins of COV banks 4 to 7 (20.8, 19.7,
  18.1 and 16.3 mV), at the east edge. The nearest VDD bump is 50 um west and
  42 um south of COV bank 4. The worst cell next to it read 15.5 mV.
- The macros carry most of the current. The sign-off analysis adds the
  specification's macro powers to each macro's Liberty power at the workload
  (about 4.1 mW, nearly all clock pin power), so a COV bank draws 5.0 mW and
  the 15 macros 79 of the 121 mW. With the estimate below, the macros'
  current alone gives COV bank 4 16.7 mV and the cells' current alone 2.2 mV.
- In the 22 x 25 um around COV bank 4, the current climbs from the M4 bars
  through 128 M4-M5 vias onto 0.12 um M5 straps, then through only 20 M5-M6
  and 10 M6-M7 via sites to M8. Those few sites and the 50 um of M8 and M9
  between the bank and the bumps are the worst path.

The estimate
------------

A grid is judged before the sign-off run can measure it, so
``make ir-estimate`` (flow/ir_estimate.tcl) solves the grid of a placed or
routed database with the bump model of the sign-off configuration and the
instance powers of a sign-off run's workload (its power/instances.tsv), each
macro with the specification's figure added. On the r013 layout it read 2.77%
on VDD and 1.77% on VSS, against the sign-off's 2.98% and 1.89%, so it reads
about 7% low. A table without a total power column stops it with ``... has no
total_w column``.

We first regenerated candidate grids on the r013 placement and estimated
each (VDD, the worst pin):

======================================================  ======  =========
Grid on the r013 placement                              VDD     COV bank 4
======================================================  ======  =========
r013 grid                                               2.69%   18.9 mV
macro grid M5 2.16, M6 2.7, M7 5.4 um                   2.39%   16.7 mV
macro grid M5 1.08, M6 1.35, M7 2.7 um                  2.22%   15.6 mV
the same with M7 1.8 um over the macros                 2.20%   15.4 mV
macro grid, core M6 at 2.7 um                           2.14%   15.0 mV
macro grid, core M6 at 2.7 um and M7 at 5.4 um          2.02%   14.2 mV
the same with core M5 at 2.7 um                         2.01%
======================================================  ======  =========

Pitches are for one VDD and one VSS strap. Denser M7 over the macros and
denser core M5 gave little, so neither went further.

Attempts
--------

Each attempt ran the flow from the grid stage through placement, the clock
tree and global routing, with the r013 netlist and floorplan.

- Attempt 1: the macro grid (M5 1.08, M6 1.35, M7 2.7 um, vias from M4 to
  M8) over all 15 banks, core grid unchanged. Estimate 2.22% at placement.
  Global routing's first pass overflowed 22,074 tracks (r013: 5,526), and
  4.4% of the die was above what detailed routing can fill (r013: 1.9%), the
  tightest at (37.6, 165.3) beside ACC bank 1. Detailed routing did not
  converge (12,323 violations, then 154 to 179 from the tenth round on), and
  we stopped it.
- Attempt 2: attempt 1 with core M6 at 2.7 um. Estimate 2.14%. Detailed
  routing left 454 violations after nine rounds (236 shorts, 135 cut
  spacing, 52 end-of-line keep-out), all on M6, V5 and V6 between x = 20 and
  80 um and y = 100 and 180 um, over the ACC banks, where the accumulator's
  nets cross them on M6.
- Attempt 3: attempt 2 with core M7 at 5.4 um. Estimate 2.02%. It routed
  with no violation, but global routing was as crowded as in attempt 1, so
  the ACC region of attempts 1 and 2 would stay a risk on every rebuild.
- Attempt 3 as kept: the dense macro grid only over the COV banks and the
  seed table, which carry the worst drop. ACC and SUB banks keep the core
  straps (0.7 to 0.9% drop at their pins in the estimate). Estimate 2.02% at
  placement and 2.08% routed. The first global routes overflowed 10,340
  tracks, 3.5% of the die was above detailed routing's fill, and detailed
  routing ended with no violation.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          r013        attempt 1   attempt 2   attempt 3   kept
==============================  ==========  ==========  ==========  ==========  ==========
VDD estimate, placed            2.69%       2.22%       2.14%       2.02%       2.02%
router tracks M5                1,780,917   1,670,094   1,670,094   1,670,094   1,739,054
router tracks M6                1,235,676   1,136,669   969,660     965,825     995,247
router tracks M7                1,266,614   1,186,415   1,186,045   1,042,398   1,067,306
first global route overflow     5,526       22,074      21,628      21,062      10,340
die above detailed fill         1.9%        4.4%        4.8%        4.4%        3.5%
router violations at the end    0           stopped     454         0           0
setup at route (flow)           +18.0 ps    n/a         +15.8 ps    +19.8 ps    +13.4 ps
hold at route (flow)            +10.5 ps    n/a         +11.2 ps    +9.9 ps     +11.0 ps
==============================  ==========  ==========  ==========  ==========  ==========

Router tracks are the global router's resources on each layer after the grid
(the track count over its cells). The kept grid takes 2.4% of the M5 tracks,
19.5% of M6 and 15.7% of M7 that r013 left for signals. Usage at the end of
global routing is 12.9%, 25.4% and 12.6% of the tracks left, against 11.9%,
24.3% and 12.6% in r013.

Sign-off of the kept grid
-------------------------

``signoff run signoff/fpe.toml --only power,ir,slack,electrical -j 4`` on the
kept layout:

::

    PASS  ir           2 of 2 items passed, 1318 s
    figures: power_mw=120.65 period_ns=0.678 setup_slack_ns=0.018619 hold_slack_ns=0.009465

    Worstcase IR drop: 1.61e-02 V     Percentage drop  : 2.30 %    (VDD)
    Worstcase IR drop: 9.26e-03 V     Percentage drop  : 1.32 %    (VSS)

The worst VDD pin is still COV bank 4, now 16.1 mV, and the worst cell beside
it 13.7 mV. The map of the kept grid:

::

     y\x   0     40    80   120   160   200   240   280
    160   6.8   4.6   7.4   8.7   5.4   8.4  13.7  16.1
    120   6.3   3.9   6.0   7.1   5.0   6.8  12.9  15.1
     80   7.4   2.1   4.2   4.4   3.3   3.7  10.8  12.1
     40   2.9   2.1   2.4   3.1   5.5   5.4   7.5   8.8
      0   1.0   1.0   3.0   1.3   2.6   2.4   4.7   4.9

Hold had fallen to +9.5 ps at FF, on input ports of the stream
(``s_axis_tdata[42]`` to ``u_decoder.in_data[42]``), which had 23 to 30 ps in
r013. The port delays count from a register at the mean clock arrival. The
ECO session finds that register at SS, and at FF it arrives 152.0 ps, while
the register that sign-off finds at FF arrives 144.2 ps, so the flow read
this path at +19.4 ps. The ECO stage now takes the input ports' minimum delay
10 ps earlier for its hold repair. It then added 2,823 hold buffers (r013:
2,764), and ``--only slack,electrical`` read:

::

    figures: period_ns=0.678 setup_slack_ns=0.018619 hold_slack_ns=0.014227

========================  ==============  ==============
Figure                    r013            kept grid
========================  ==============  ==============
IR drop VDD               2.98%, 20.8 mV  2.30%, 16.1 mV
IR drop VSS               1.89%, 13.2 mV  1.32%, 9.3 mV
left to the modem top     0.02%           0.70% (VDD)
setup slack, func         +19.3 ps        +18.6 ps
hold slack, FF            +13.5 ps        +14.2 ps
power, workload           120.8 mW        120.65 mW
========================  ==============  ==============

The release run repeats all of this from a clean checkout, with DRC, LVS and
the rest of the sign-off. DRC and LVS of the new grid were not run in this
record.
