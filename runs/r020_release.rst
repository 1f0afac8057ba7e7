r020: release run of 1.1, and the hold buffers of its layout
=============================================================

Right after ``make signoff`` (run r019) had built the layout and begun its
sign-off run, we started
``signoff run signoff/fpe.toml --release -j 2 --out build/signoff/release`` in
the same clean checkout of commit ``bc9336c`` and on the same build, so the two
sign-off runs went on side by side. The release bars allow nothing open, so
the pending row of the mutant score does not count here.

::

    PASS  slack        36 of 36 items passed, 1935 s
    PASS  ir           2 of 2 items passed, 2222 s
    PASS  rtl          7 of 7 items passed, 3622 s
            note: not a full proof: 799 of 94289 compare points rest on 20000 random cycles
            (u_covariance.u_recursion.digits_q[1][4], ...)
    PASS  gatesim      22 of 22 items passed, 4405 s
    PASS  drc          3 of 3 items passed, 5837 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    FAIL  mutants      1 of 2 items passed, 6328 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a
            RAM's idle pins, unused reads or order of words, or scan mode
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=120.71 period_ns=0.678 setup_slack_ns=0.018619 hold_slack_ns=0.014227 ...
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of run r019. Run r019 had written
its rows into runs/signoff.csv two and a half minutes before this run ended, and the
record item compared this run's figures with them (20 of 20; the die area,
53,459.5 um2, is recorded as 53,460). The release therefore fails on the one
open item, the mutant score of 24 of 30 against 26, whose six survivors no
sequence at the ports reached (runs r012, r015 and r016; not a proof). The
control draw passed with 19 of 20, one survivor set aside by the command's
rule and redrawn. The run took 1 h 46 min (6,339 s); with run r019 beside
it, the machine's used memory peaked at 40.1 GB.

Release 1.1 is the layout and views of commit ``bc9336c`` (tag
``release-1.1``), handed off with this item open. Later commits add the port
table (``make port-table``, which only reads a build), documents and run
records.

Hold buffers of the release layout
----------------------------------

``make hold-buffers THREADS=4`` on the release build (24 s) traced every hold
buffer of the routed design to the endpoints it serves and timed those
endpoints at FF with and without the buffers, by the method of run r017
(flow/hold_buffers.tcl): the scratch session removes exactly the hold
buffers, keeps the extracted wires of every net that no buffer touched and
estimates the nets that the buffers had split from placement. Scan SI pins
are timed in shift mode, all other endpoints in functional mode. A buffer
counts in the class of its governing endpoint, the one with the worst slack
before repair.

::

    hold buffers 15036: placed 2, cts 9929, grt 2282, eco 2823
    endpoints downstream of a hold buffer 12486, governing 11211
    buffers that reach their endpoints through other logic 1666, buffers whose endpoints fall in more than one class 235

Slack and skew in ps at FF. "Below 0" and "below 15" count governing
endpoints before repair. Skew is the capture clock arrival less the launch
clock arrival on the worst path before repair, each pin at the midpoint of
its early and late arrival; paths launched from ports have none.

===============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============
Class            Buffers  CTS    GRT    ECO    Endpoints  Below  Below  Before  Before  Routed  Skew    Skew range
                                                          0      15     worst   median  median  median
===============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============
scan SI          10,679   6,930  1,434  2,315  9,061      289    6,294  -15.5   +12.9   +27.8   +0.5    -15.0, +18.2
SRAM data        2,801    2,509  158    134    1,014      751    956    -36.7   -8.5    +33.5   +15.3   +3.7, +22.6
SRAM address     265      211    46     8      107        38     84     -33.0   +4.1    +34.3   +12.2   +1.2, +23.4
SRAM enable      57       44     11     2      20         8      20     -14.9   +2.9    +35.7   +12.3   +3.7, +23.8
D, same unit     835      77     543    215    818        0      98     +9.1    +18.5   +30.4   +2.2    -5.0, +11.3
D, between units 40       11     12     17     40         0      14     +12.1   +16.9   +27.9   +3.4    +1.2, +8.6
D, from port     359      147    78     132    151        116    146    -32.3   -6.1    +27.0   n/a     n/a
total            15,036   9,929  2,282  2,823  11,211     1,202  7,612  -36.7   +12.7   +28.4   +1.0    -15.0, +23.8
===============  =======  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======  ============

The two buffers of the placement stage serve input port paths. No buffer
serves an output port, a D pin launched by an SRAM or a clock gate enable.
The worst routed slack over all these endpoints is +17.0 ps.

Against run r017 (release 1.0, 14,823 buffers): scan SI 10,499 to 10,679,
SRAM inputs 2,779 to 3,123, D pins within and between units 1,209 to 875,
ports 336 to 359.

The stages' own repair logs of this build:

::

    placement     Found 2 endpoints with hold violations.     Inserted 2 hold buffers.
    clock tree    Found 7930 endpoints with hold violations.  Inserted 9688 hold buffers.
    global route  Found 78 endpoints with hold violations.    Inserted 2134 hold buffers.
    ECO           Found 54 endpoints with hold violations.    Inserted 2823 hold buffers.

(The clock tree and global route stages run more rounds, with 120, 3, 161, 2,
3 and 1 endpoints found and 238, 3, 141, 2, 2 and 3 buffers inserted.)

What the table suggests
-----------------------

- Scan SI hops take 10,679 buffers, 71% of the total, though only 289 of
  their 9,061 governing endpoints fail hold at FF without a buffer. A hop
  from one flop's QN to the next flop's SI has almost no wire and no logic,
  and the skew between neighbours is small (median +0.5 ps), so its slack is
  the clock-to-QN delay less the library hold time and the 8 ps uncertainty,
  13 to 15 ps (run r017 shows such a path). That lies just under the clock
  tree stage's 15 ps margin, so the first repair buffers most hops: 6,294 of
  the 9,061 are below 15 ps. The cause is the margin against an
  unbuffered hop, not hold.
- The SRAM inputs fail hold for real: 751 of 1,014 data pins are below zero
  (median -8.5 ps) and take 2.8 buffers a pin. The macros' Liberty gives
  every input a flat hold time of 50 ps, and the SRAM clock pins now arrive
  15.3 ps (median) after the registers that launch into them, against 8.9 ps
  in r017. The later SRAM clock pins of this layout (integration notes,
  section Clock) thus cost hold buffers as well as skew.
- Input ports: 116 of 151 governing endpoints fail hold before repair (87 of
  152 in r017, median -6.1 ps against -1.5 ps); why this layout's port paths
  start with less hold slack was not looked into. Their buffers rose by 23,
  and the ECO stage now repairs port hold against a minimum input delay
  10 ps earlier (run r018), which adds to them.
- D pins within one unit and between units take 875 buffers, none for an
  endpoint below zero and only 112 below 15 ps: the global route and ECO
  stages' margins (10 and 12 ps) against a view of the wires more
  pessimistic than extraction, as run r017 found.

The next release can recover most of the scan SI and D-pin buffers by
repairing scan hops to a smaller margin or by giving them a delay cell in the
stitching, and the SRAM buffers by clocking the SRAMs earlier. This release
measures only.

What went unchecked
-------------------

- The "before" column keeps every sizing change of the hold repairs, so it
  errs on the optimistic side, as in run r017.
- DRC ran on a sample of the die's windows, as the command draws it.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
