r011: lanes in front of their COV banks
=======================================

At LANES = 8 the placer spread the lanes over the south and west of the die
(run r010): lanes 0 and 1 under the ACC buffer at about (30, 52) um, lanes 4
to 7 around x = 145 um, and the covariance builder between the COV columns
where the plan puts the lanes. The COV-to-lane wires and the broadcast crossed
the die. We held each lane in a slot in front of its bank, checked it, and
compared placed and routed timing with the same netlist and scripts
otherwise. All figures are at SS with OCV, from the flow's own reports; the
routed ones are extracted.

What was changed
----------------

- flow/macros.tcl sizes four slots a side of the spine from the lanes' own
  area: each lane's registers and the logic of their fan-in cones, found by
  query (flow/units.tcl), 1,710 um2 with placement padding. At 0.85 density
  and 72.8 um of width a slot is 27.6 um tall, so the slots reach below the
  COV columns to y = 71.1 um and the SUB pair moves down under them.
- flow/place_global.tcl puts each lane's cells, with its bank's wrapper, in a
  region over its slot for global placement, and the spectrum unit in a
  region east of the SUB pair. The regions are taken off right after global
  placement.
- flow/check_floorplan.py fails a lane whose register centre is more than
  62 um from the centre of its bank's pin edge (specification, section
  Floorplan).

Attempts
--------

The regions are fences in the placer: no other cell may enter them. Kept
through the flow, they shut out every buffer added later.

==================================  ==========  ==========  ==========  ==========
Item                                r010 as     slots kept  slots at    slots for
                                    placed      to the end  0.78        global
                                                                        placement
==================================  ==========  ==========  ==========  ==========
placed WNS before repair (ps)       -83.0       -175.1      -175.8      -90.7
placed TNS before repair (ns)       -2.7        -56.1       -55.3       -6.4
placed WNS after repair (ps)        +28.5       +8.5        -45.6       +30.9
routed setup slack (ps)             +15.2       +3.7        +2.8        +18.0
routed hold slack (ps)              +4.3        +6.7        +4.9        +10.5
clock skew at SS, own check (ps)    49.5        85.2        not run     34.8
farthest lane from its bank (um)    214.1       59.5        66.4        60.7
==================================  ==========  ==========  ==========  ==========

- Slots kept to the end. The repair and clock buffers of a lane were
  legalized into the 4 um spine gap, so paths inside the lanes lost 10 to
  40 ps and the clock leaves of the lanes grew long: skew at SS 85.2 ps,
  against 60.
- Slots at 0.78 density, 30.1 um tall. The lanes gained room but moved away
  from their banks (lanes 3 and 7 at 66 um, over the bound), and placed slack
  fell further. We kept 0.85.
- Slots for global placement only. Once the cells stand in their slots,
  detailed placement moves them only locally, and the buffers of later steps
  go where they are needed. This is the flow now.

Paths of the lanes, the spine and the stall
-------------------------------------------

Worst placed setup slack after repair into each register group
(``make lane-paths``), in ps:

==============  =========  ==========  ==============
Group           r010       slots kept  slots for
                                       global place
==============  =========  ==========  ==============
spine_digits    79.5       70.0        106.3
local_operand   55.4       39.9        66.9
tree_front      31.0       22.2        36.6
tree_back       158.2      116.7       120.8
carry_skip      44.7       24.2        62.5
accumulator     58.6       27.3        67.2
rotator         35.0       20.9        33.1
stall_copies    89.8       116.0       192.0
stall_loads     81.5       94.0        92.3
==============  =========  ==========  ==============

The broadcast spine gains 27 ps and the COV-to-lane paths (local_operand)
12 ps. The stall copies gain 102 ps, because the copies in the lanes and COV
wrappers now sit beside each other in the slots rather than over the
south-west. The worst routed path before the ECO is still a COV-to-lane path
with about 640 ps of rounding and saturation logic after the bank's output
register, so its slack rests on logic depth, not on wire.

ECO
---

The new ECO stage (flow/eco.tcl) extracts the routed wires, repairs setup to
5 ps and hold to 12 ps past zero and routes again only the cut nets. On the
final slots it took routed setup from +18.0 to +18.1 ps and hold from +10.5 to
+13.9 ps, with no router DRC violation. A first version that extracted with
coupling capacitance read hold at -38.9 ps, which neither the route stage nor
the sign-off command sees, and over-repaired; the stage now extracts as the
route stage does.

The layout of this record was built at commit ``d925d8d`` with the changes
that followed it up to ``e743071``; run r012 signs off the same scripts from
a clean checkout.
