r017: where the hold buffers come from
======================================

The routed eight-lane layout of run r013 (commit ``ed6aced``, the build that
release run r014 signed) holds 14,823 hold buffers, against 3,000 to 4,000
in the plan. We traced every one of them to the endpoints it serves and timed
those endpoints at FF with and without the buffers. The new target does this
on the build's own databases (``make hold-buffers``, flow/hold_buffers.tcl).
For this record it read the r013 build folder in place:
``make hold-buffers HOLD_DIR=<r013 build folder> THREADS=4``, 18 s in all.

Method
------

- A hold buffer is an instance that the repair named ``hold<N>``, and the
  ECO's repair names them the same way. All 14,823 are BUFx2 or BUFx4 (one
  BUFx3). The names held by the placed, clock tree and global route databases
  credit each buffer to its stage: placement 2, clock tree 9,618, global
  route 2,439, ECO 2,764. No buffer was removed by a later stage.
- From each buffer we follow the wires forward, through further hold buffers
  and through any gate in the way (1,618 buffers reach logic), to register
  and SRAM input pins and output ports: 12,688 endpoints. A buffer counts in
  the class of its governing endpoint, the one with the worst slack before
  repair (301 buffers reach more than one class). Endpoint figures are taken
  over the 11,224 governing endpoints.
- Before repair: a scratch session reads the routed database, extracts it as
  the ECO stage does, and writes the extracted parasitics of every net that no
  hold buffer touches to a SPEF. It then removes exactly the 14,823 hold
  buffers (remove_buffers), estimates all nets from placement and reads the
  SPEF back. The clock tree and every untouched net thus keep their routed
  wires, and only the nets that the buffers had split are estimated. This
  stands for the design as the first hold repair would have met it, but with
  the final tree and wiring. It keeps every sizing change, the 1,995 resizes
  of the hold repairs included, so it errs on the optimistic side.
- Timing at FF, with the libraries of the route stages' FF corner, the SDC's
  5% OCV and its 8 ps hold uncertainty. Scan SI pins are timed in shift
  mode, all other endpoints in functional mode.
- Skew is the capture clock arrival minus the launch clock arrival on the
  worst path before repair, each pin at the midpoint of its early and late
  arrival as in the clock check. Paths launched from ports have none.

As a check on the method, 7,698 governing endpoints are below 15 ps before
repair, and the clock tree stage's repair found 7,855 endpoints below its
15 ps margin at SS and FF with placement wires.

Hold buffers by class
---------------------

Slack and skew in ps at FF. "Below 0" and "below 15" count governing
endpoints before repair. The two buffers of the placement stage serve input
port paths.

=============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============
Class          Buffers  CTS    GRT    ECO    Endpoints  Below  Below  Before  Before  Routed  Skew    Skew range
                                                        0      15     worst   median  median  median
=============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============
scan SI        10,499   6,687  1,410  2,402  8,946      309    6,302  -14.2   +12.8   +27.9   +0.3    -12.4, +12.4
SRAM data      2,531    2,234  234    63     954        681    868    -29.8   -7.1    +34.4   +8.9    +2.2, +16.0
SRAM address   210      161    33     16     103        28     80     -24.7   +8.1    +35.3   +9.6    +6.2, +13.4
SRAM enable    38       31     5      2      19         3      17     -12.1   +6.2    +32.4   +7.9    +3.9, +17.2
D, same unit   1,209    280    702    227    1,050      0      282    +2.9    +18.2   +31.3   +2.7    -9.3, +11.3
D, from port   336      225    55     54     152        87     149    -30.7   -1.5    +28.0   n/a     n/a
total          14,823   9,618  2,439  2,764  11,224     1,108  7,698  -30.7   +12.6   +28.7   +0.8    -12.4, +17.2
=============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============

The classes for D pins between units, D pins launched by an SRAM, output
ports and clock gate enables exist in the script, and no buffer of r013 falls
in them. The worst routed slack over all these endpoints is +16.4 ps.

The same buffers by the slack of their governing endpoint before repair:

=============  =======  =======  ========  ========  ==========
Stage          Below 0  0 to 10  10 to 12  12 to 15  15 and up
=============  =======  =======  ========  ========  ==========
placement      2        0        0         0         0
clock tree     2,712    2,856    1,330     2,072     648
global route   289      828      93        219       1,010
ECO            75       450      13        320       1,906
total          3,078    4,134    1,436     2,611     3,564
=============  =======  =======  ========  ========  ==========

Cause
-----

Most of the buffers were put in for margin, not for hold. Only 3,078 of them
serve the 1,108 endpoints that fail hold at FF without any buffer, which is
about what the plan expected. Another 8,181 serve endpoints that met hold by
less than the margins of 15, 10 and 12 ps, and 3,564 serve endpoints that had
15 ps or more.

Scan SI hops take 10,499 buffers, 71% of the total. A hop from one flop's QN
to the next flop's SI has almost no wire and no logic, so its hold slack at FF
is the clock-to-QN delay less the library hold time and the 8 ps
uncertainty. The skew between neighbours is small (median +0.3 ps). A hop
with no buffer, from the routed timing:

::

    29.63  170.37 v u_report.out_q[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     0.10  170.47 v u_report.out_q[61]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
     8.00  172.67   clock uncertainty
   -23.74  148.93   clock reconvergence pessimism
     7.61  156.54   library hold time
           13.94   slack (MET)

That is 13 to 15 ps, just under the clock tree stage's 15 ps margin, so the
first repair buffered most hops (6,302 of 8,946 governing SI pins below
15 ps, 309 below zero). The later stages added 3,812 more on SI pins.

The SRAM inputs fail hold for real: 681 of 954 data pins are below zero,
with a median of -7.1 ps, and they take 2.7 buffers a pin. The macros'
Liberty gives every input a flat hold time of 50 ps, against 6 to 8 ps for a
flop, and the SRAM clock pins arrive about 9 ps (2 to 16 ps) after the
registers that launch into them. The clock tree stage gives each SRAM a leaf
buffer of its own, and why that leaf is late was not looked into. The SRAM
inputs take 2,779 buffers, 2,426 of them in the clock tree stage.

The ECO's 2,764 buffers do not come from extracted hold. We read the route
stage's database as the ECO stage reads it, extracted it and timed the 2,758
governing endpoints of the ECO's buffers at SS and FF in functional mode. The
worst was +10.5 ps, only 3 were below the ECO's 12 ps margin, and the median
was +17.4 ps. The stages' own logs agree:

::

    clock tree    Found 7855 endpoints with hold violations.   Inserted 9422 hold buffers.
    global route  Found 69 endpoints with hold violations.     Inserted 2322 hold buffers.
    ECO           Found 3 endpoints with hold violations.      Inserted 2764 hold buffers.
    eco_summary   before setup 18.04 ps hold 10.52 ps

The clock tree stage's 9,618 buffers include 196 that its setup repair put
in. The ECO's repair evidently judges hold on a more pessimistic view of the
wires than extraction, and adds its margin on top of that. The global route
stage shows the same pattern: 1,010 of its buffers serve
endpoints that have 15 ps or more without any buffer, 496 of them D pins
inside one unit. Each stage thus stacks its margin onto a view more
pessimistic than extraction, and the routed median ends at +28.7 ps, far
above any margin.

At SS (``HOLD_CORNER=ss``, same method) only 65 governing endpoints are below
zero, 61 of them input port paths (worst -47.6 ps), and the SI and SRAM
classes have medians of +46 to +84 ps. SS hold drives only the input port
buffers, on paths that start at a minimum input delay of 0 against the mean
clock arrival.

The figures point to three changes worth trying: a hold margin that leaves
the SI hops alone (or a scan stitch that adds its own delay), a check of the
SRAM model's 50 ps hold time, and a single hold repair on extracted wires in
place of three margins. None was tried here.

What was not measured
---------------------

- The global route stage's own parasitics were not rebuilt, so its buffers
  are judged on the final wiring. The ECO's endpoints were timed on the route
  database by a separate session, which is not part of the target.
- Hold-driven resizing stays in the state before repair, and only the worst
  path per endpoint is counted. Endpoints reached through logic are counted
  once, under their buffer's governing endpoint.
- Port paths have no skew figure, since their launch or capture is a
  reference pin of the SDC's port budget.
- Extraction has no coupling capacitance, as in the flow.
- No flow change was run, so how many buffers lower margins would leave, and
  whether hold would still pass sign-off, is not known.
- The release run r014 signed the r013 build, so no other database was
  read.

Failure on bad input
--------------------

A folder whose ``6_final.odb`` is the floorplan database, with the earlier
stages' databases beside it, stops the target and leaves no table:

::

    Error: hold_buffers.tcl, 63 no hold buffers in /var/cache/h-hold/nohold/6_final.odb
    make: *** [flow/route.mk:73: build/fpe/hold_buffers.txt] Error 1

A folder without ``6_final.odb`` stops make before the script runs (``No rule
to make target``). Run alone, the script stops on the read
(``[ERROR ORD-0007] ... 6_final.odb does not exist``) with exit status 1.
