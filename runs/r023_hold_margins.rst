r023: hold margins by stage and class
=====================================

Release 1.1 (run r019) holds 15,036 hold buffers, and run r020 showed that
most of them serve endpoints that meet hold at FF without any buffer. We
looked at how each stage's repair arrives at its buffers, measured how far
the stages' views of hold lie from sign-off's, and gave each class of
endpoint the margin that its own cause needs. All builds below start from the
placed database of the r019 build (``4_placed.odb``, commit ``bc9336c``) with
the release 1.1 SRAM clock hookup and scan order, and differ only in the hold
margins of flow/cts.tcl, flow/route.tcl and flow/eco.tcl. Each ran
``make finish``, ``make hold-buffers`` and ``make check-clock`` at SS, TT and
FF at four or eight threads.

How the stages buffer
---------------------

The stages repaired hold at margins of 15 ps (clock tree, placement wires),
10 ps (global routes) and 12 ps (ECO, extracted wires). On the routed
database of r019, extracted as the ECO stage reads it, the worst hold slack is
already +11.0 ps. A scratch session repeated the ECO's hold repair there at
three margins:

::

    margin 12 ps:      Found 2 endpoints with hold violations.  Inserted 2790 hold buffers.  hold 11.00 -> 14.92
    margin 0 ps:       123 endpoints meet hold too narrowly ... padded     Inserted 118 hold buffers.
    margin -0.001 ps:  (on the build of the second row below)  no buffer, hold stays +1.75

So the repair pads endpoints that meet its margin narrowly, and on estimated
wires it also aims past the margin by an allowance of its own for the wires
to come. With the clock tree stage's 15 ps, every scan hop (13 to 15 ps at FF,
run r017) fell inside that reach. A margin just below zero turns the padding
off: on global routes, one such repair found 3 endpoints below zero and still
inserted 1,263 buffers, raising the worst slack from -0.66 to +6.02 ps, which
is the allowance. On extracted wires the same margin inserts nothing that
does not fail.

Sign-off against the flow's extraction
--------------------------------------

The ECO stage extracts with the flow's own settings, and sign-off extracts
the layout again. We timed every register and SRAM data pin of the r019
layout at FF in functional mode twice, once on the flow's extraction and once
on sign-off's FF parasitics of run r019, and took the difference by class
(sign-off less flow, endpoints below 40 ps, in ps):

===========  =========  =====  ======  =====  ======  =====
Class        Endpoints  Worst  0.1%    1%     Median  Best
===========  =========  =====  ======  =====  ======  =====
scan SI      29,231     -5.5   -2.87   -1.92  -0.53   +5.9
D pins       9,796      -4.1   -2.81   -2.13  -0.55   +1.2
SRAM inputs  1,020      -7.6   -6.34   -5.35  -1.87   +5.6
===========  =========  =====  ======  =====  ======  =====

Sign-off reads hold slightly worse, and on the macros' pins up to 7.6 ps
worse. The worst endpoint of the whole design read +14.70 ps in the flow and
+14.24 ps with sign-off's parasitics.

Margins
-------

- Clock tree and global route stages: no hold repair. The ECO stage repairs
  every class once, on extracted wires. The setup repairs of these stages
  still mend hold where it fails, which is where the 90 and 460 buffers that
  the table credits to them come from.
- ECO stage, register D and SI pins: 3 ps added to the SDC's 8 ps hold
  uncertainty in the repair's session, which covers the 0.1% tail of the
  difference above.
- ECO stage, SRAM inputs: 8 ps, by a clock uncertainty on the macros' clock
  pins, which covers the worst difference above.
- ECO stage, input ports: 16 ps more, as before (10 ps for the session's
  reference register, run r018, and 6 ps because flat timing at the modem top
  reads port paths 4 to 6 ps worse than the block alone). Output ports get
  6 ps for the same reason. Paths inside the block keep their timing at the
  top, where the clock tree is the block's own, so the flat timing margin is
  not theirs.
- ECO stage: the repair's own margin is just below zero, so that it adds no
  padding.
- The ECO's hold repair keeps 20 ps of setup slack. Without it, the build
  that first brought the SRAM clock and these margins together ended at
  -4.8 ps of setup on a path from ``s_axis_tvalid`` to
  ``u_decoder.in_user[5]``, which two hold buffers at the register and one at
  the port had lengthened. The repair had counted 18 ps more on it than
  extraction after routing.

Builds
------

Hold buffers by class from ``make hold-buffers``. "Hold" and "setup" are the
worst slack that the ECO stage reports after its repair, against the SDC as
written. Skew at SS is 43.6 to 47.5 ps in all of these builds, since the
SRAM clock hookup is that of release 1.1 (run r021 changes it).

==========================================  ======  ======  =====  =====  ===  =====  ======  ======
Margins (clock tree / global route / ECO)   Total   SI      SRAM   D      In   Ports  Hold    Setup
==========================================  ======  ======  =====  =====  ===  =====  ======  ======
15 / 10 / 12 ps (release 1.1, r019)         15,036  10,679  3,123  835    40   359    +14.70  +13.43
-0.001 / -0.001 / 0                         6,662   3,498   2,713  92     5    354    +6.42   +7.09
0 / 0 / 0                                   7,509   4,244   2,758  150    7    350    +6.53   +12.40
none / none / +2 ps, padding off            3,623   995     2,360  0      0    268    +0.02*  +10.72
-0.001 / none / +2 ps, padding off          4,336   1,543   2,526  0      0    267    +1.72*  +14.52
none / none / +5 ps, padding off            4,330   1,602   2,421  0      0    307    +0.34*  +8.43
none / none / +3 ps, padding off            3,837   1,173   2,382  0      0    282    +0.50*  +10.72
none / none / by class (kept, ``ce049ae``)  3,955   1,173   2,500  0      0    282    +4.39   +10.72
==========================================  ======  ======  =====  =====  ===  =====  ======  ======

"In" is D pins between units. Figures marked * were reported in the repair's
session, against the raised uncertainty, and lie that much above the SDC's.
The first two rows show the padding and the allowance at work. The kept row
applies the margins above. Its scan SI pins still take 1,173 buffers, since
246 hops fail without one, which the scan order of run r024 then removes.

What went unchecked
-------------------

- The sign-off difference was measured on one layout (r019) and is applied
  to others.
- These builds were not signed off. The flow with all of this release's
  changes is signed off in runs r025 and r026.
- The SI class counts were taken with the release 1.1 scan order, and the
  SRAM counts with the release 1.1 SRAM clock.
