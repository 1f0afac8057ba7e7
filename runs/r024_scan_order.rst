r024: scan order by clock gate
==============================

The eight scan chains of ``fpe_top`` hold 30,961 flops and are stitched after
the first global placement, before the clock tree exists. Until now each
chain was a stripe of equal count from south to north, walked as a serpentine
through bands of about 2.4 um. Hold is repaired once, in the ECO stage on
extracted wires (run r017 and commit ``ce049ae``). On that build
``make hold-buffers`` credits 1,173 of the 3,955 hold buffers to scan SI
pins.

Cause
-----

A hop from one flop's QN to the next flop's SI has almost no wire, so its
hold slack at FF is 13 to 15 ps less the skew between the two flops. The
skew is large where the two flops hang on different branches of the clock
tree, and the clearest case is two different clock gates, because the tree
builder clusters the flops behind each gate. At the stitch stage the design
has 409 clock gates (ICGx*) with 28,875 flops behind them, and 2,086 flops
that core_clk reaches without a gate. Every gate is fed straight from
core_clk.

We traced the clock gate of every flop (the driver of its CLK net, through
buffers) and compared it with the chain file of commit ``ce049ae``. The
serpentine changed gate on 15,434 of the 30,953 hops. Of the 1,027 SI
endpoints that govern a hold buffer, 1,005 sit on such a hop, and so do 234
of the 246 that fail hold at FF without any buffer. The class line of the
old build:

::

    class     buffers placed cts grt eco endpoints  <0  <15 worst median ... skew median min  max
    scan_si      1173      0  15 611 547      1027 246 1027 -12.4    2.2 ...         3.7 -5.1 18.3

Change
------

Only the CHAIN ORDER section of flow/scan_stitch.tcl changed. The stitching,
the chain file and everything after it are as before.

- Flops are grouped by their clock gate. Flops without a gate are grouped by
  25 um tiles, so they still follow their place.
- The groups are sorted by the centre of their flops from south to north and
  cut into eight chains of equal count (3,870 or 3,871 flops, as before). A
  group that falls on a cut is split by height, so one gate can feed two
  chains.
- Within a chain the groups run from west to east by their centre. Each group
  is walked from the flop nearest the previous group's last flop, always on
  to the nearest flop left.
- The walk of each group is then untangled: a stretch of up to 100 flops is
  reversed wherever that shortens the walk, in up to five passes, with the
  group's first flop kept in place.

Every gate is one level below core_clk, so the gate depth gives no hint of
which group is clocked later, and the order between groups follows their
place alone. Hops between gates dropped from 15,434 to 454. The stitch stage
takes 5 s.

Results
-------

Each column is one ``make finish THREADS=8`` from the same synthesis and
floorplan. Commit ``1fe5925`` has the nearest-first walk alone, and commit
``dec00c2`` adds the untangling (the following commit changes a comment
only and gives the same stitched database). Hold figures are at FF from
``make hold-buffers``, setup at SS. Hop length is the sum of the distances
between the centres of linked flops at global placement, not the routed scan
wire.

=================================  ==============  ==============  ==============
Figure                             ``ce049ae``     ``1fe5925``     ``dec00c2``
=================================  ==============  ==============  ==============
SI hold buffers                    1,173           47              48
SI governing endpoints             1,027           37              43
SI endpoints below 0 before        246             5               6
SI skew median (ps)                +3.7            +3.2            +4.0
SI skew range (ps)                 -5.1 to +18.3   -5.3 to +11.8   -1.6 to +12.1
SI worst routed slack (ps)         +9.4            +9.1            +11.1
hold buffers, all classes          3,955           2,970           2,538
hops that change clock gate        15,434          454             454
hop length (mm)                    45.3            67.3            61.4
routed wire length (mm)            946.2           963.6           956.9
setup after the ECO (ps)           +10.72          +5.12           +7.24
hold after the ECO (ps)            +4.39           +5.25           +5.20
router DRC violations              0               0               0
cell utilization                   0.6675          0.6495          0.6492
=================================  ==============  ==============  ==============

On ``dec00c2``, 26 of the 43 remaining SI endpoints sit on a hop between
gates, 14 on a hop inside one gate and 3 on the first flop of a chain, which
its scan_in port feeds. All 6 below zero before repair are hops between
gates. The other classes move with each new placement and clock tree, more
than the SI class itself. The SRAM data pins took 2,290, 2,297 and 1,959
buffers in the three builds, and a class of D pins inside one unit showed up
with 134 buffers on ``1fe5925`` and 11 on ``dec00c2``, none of them below
zero before repair. The drop in
all hold buffers beyond the SI class is thus not credited to the change.

Setup after the ECO lost 3.5 ps. The worst path runs inside the covariance
recursion (``multiplicand_q`` to ``rows_q``) and has no scan pin. The
stitch moves no flop and the placement stage only repairs and legalizes, yet
the clock tree differs from the old build (the route stage reports a setup
skew of 152 ps against 181 ps). On ``1fe5925`` the worst path was in
a multiplier of the subspace unit, at +5.12 ps. We read the loss as the
spread between builds, but each build was run once and this was not shown.

Hop length grew by 35%, because the flops of one gate are spread over their
area and interleave with other gates' flops. The routed wire grew by 10.7 mm
(1.1%), and the router finished with no violation.

Attempts not kept
-----------------

A serpentine within each group, with a band height that followed the group's
density and was never below 2.4 um, gave 82.8 mm of hop length at the stitch
stage against 67.3 mm for the nearest-first walk, with the same 454 hops
between gates. It was not carried through the flow. Longer stretches for
the untangling (400 flops, ten passes) gave 60.9 mm against 61.4 mm and
were not kept.

What was run
------------

- On ``dec00c2``: ``make finish THREADS=8`` (2 min 3 s),
  ``make hold-buffers``, ``make check-scan``, ``make test-scan-check``,
  ``make scan-sim`` (all eight chains shift correctly on the placed
  netlist) and ``make targets``. Every target passes, the chain check on the
  final netlist among them. On ``1fe5925`` the same ran except
  ``test-scan-check``.
- Not run: sign-off, equivalence, the route gate, the fault tests of the
  target checks, and CI. The table of runs has no row for this run yet.
