r022: why input port paths start with less hold slack in release 1.1
====================================================================

The hold buffer tables of runs r017 and r020 give the class "D, from port"
a median before repair of -1.5 ps on the release 1.0 layout (run r013, commit
``ed6aced``) and -6.1 ps on the release 1.1 layout (run r019, commit
``bc9336c``), with 87 and 116 endpoints below zero. We rebuilt the r013
layout from a clean checkout of ``ed6aced`` (``make finish THREADS=4``, whose
stage logs repeat r017's repair counts exactly) and ran ``make hold-buffers``
on it from the current tree. Its table matches r017 row for row.

Method
------

A scratch session per layout follows the hold buffer target up to its two
timing views (routed, and before repair with the hold buffers removed) and, in
each view, reports the worst FF hold path from every input port to each
register it reaches, in functional mode. Both layouts have 169 such
endpoints, 168 of them the same port and register in both. The session also
writes the SDC back out to read the reference register that the port delays
count from, and takes the mean clock arrival over the 30,976 register clock
pins at the midpoint of early and late arrival.

The before repair counts agree with the tables: 87 endpoints below zero on
r013 and 116 on r019.

A port path's hold check compares the reference register's early clock
arrival plus the minimum input delay (0 ps) and the port data delay against
the capture register's late clock arrival plus the 8 ps uncertainty and the
library hold time. The report shows no clock reconvergence credit on these
paths, so the 5% derates on both clock paths count in full (22 to 24 ps
between early and late at about 150 ps of latency).

Cause
-----

The term that moved is the clock arrival of the 128 ``u_decoder.in_data``
registers, which take every ``s_axis_tdata`` bit behind the clock gate
``u_decoder.u_in_gate.u_icg``. Their late arrival rose by 10.0 ps (median),
while the mean arrival rose by 3.4 ps and the reference register's early
arrival by 3.8 ps. Against the mean, these registers moved from 4.8 ps early
to 0.4 ps late. The port data delay is unchanged (median +0.4 ps), and the
reference register sits within 0.4 ps of the mean in both layouts.

Before repair, median over each group of endpoints, FF, in ps:

=======================  =========  =======  =======  =======  =======  =======  =======  =======  =======
Group                    Endpoints  Data     Data     Capture  Capture  Hold     Hold     Slack    Slack
                                    r013     r019     r013     r019     r013     r019     r013     r019
=======================  =========  =======  =======  =======  =======  =======  =======  =======  =======
``u_decoder.in_data``    128        24.5     25.5     158.5    168.5    1.6      1.1      -3.3     -7.9
other port endpoints     40         45.2     44.4     158.7    162.1    6.0      4.0      +14.0    +15.3
=======================  =========  =======  =======  =======  =======  =======  =======  =======  =======

"Capture" is the register's late clock arrival. The reference register's
early arrival is 140.0 ps on r013 (``u_covariance.h_high_q[801]``) and
143.8 ps on r019 (``u_lanes.g_lane[5].u_lane.drain_entry[11]``).

Representative paths, before repair:

=====================  ===================================  ======  =====  =========  =======  ======
Port                   First register                       Layout  Data   Reference  Capture  Slack
=====================  ===================================  ======  =====  =========  =======  ======
``s_axis_tdata[50]``   ``u_decoder.in_data[50]``            r013    25.7   140.0      158.5    -1.7
                                                            r019    26.5   143.8      168.9    -7.8
``s_axis_tuser[3]``    ``u_decoder.in_user[3]``             r013    35.3   140.0      158.6    +2.3
                                                            r019    38.3   143.8      162.1    +7.8
``rst_n``              ``rst_pin_q``                        r013    14.9   140.0      163.8    -22.6
                                                            r019    15.1   143.8      164.6    -18.3
``s_axis_tdata[103]``  ``u_decoder.in_data[103]``           r013    3.4    140.0      159.2    -30.7
                                                            r019    3.4    143.8      168.5    -32.3
=====================  ===================================  ======  =====  =========  =======  ======

The gate's own clock pin shows where the delay comes from. Its path on r019
has one buffer fewer, but the level two buffer is a BUFx8 that takes 29.8 ps
where r013 had a BUFx12f taking 17.6 ps, and the wires are longer:

::

    r013  clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)  17.642   60.865
          u_decoder.u_in_gate.u_icg/CLK                     1.246  121.347
    r019  clkbuf_2_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)     29.766   79.883
          u_decoder.u_in_gate.u_icg/CLK                     2.280  131.132

With the frozen outline the tree root moved from (137.1, 57.0) to
(147.2, 71.5) um and the level two buffer from (57.2, 59.7) to (40.6, 78.8)
um, while the gate stayed near the south edge at (62.8, 33.2) um. The tree
now reaches the decoder's input registers by a longer and weaker branch.
We found no sign that the grid change or the ECO's earlier minimum delay
takes part.

The method adds nothing that differs between the two layouts. The view
before repair reads the SDC afresh, so the ECO's minimum delay of -10 ps does
not enter it, and the port data delays show no sign of sizes that the ECO
changed. The class's worst figure (-30.7 and -32.3 ps) is an artifact that
both tables share. The placement stage puts a hold buffer on
``s_axis_tdata[92]`` and ``s_axis_tdata[103]``, which then serves as their
port buffer, and removing it leaves a bare port wire (3.4 ps) that the
design never had.

Fix
---

No script change was made. The port buffers and the first registers'
places are about where they were, and the ECO's treatment of port paths does
not move the figure before repair. The cause lies in the topology that clock tree
synthesis builds for this outline, and a change to the tree's buffer list or
a hand-placed branch for ``u_decoder.u_in_gate`` would move every other sink
as well. Neither is small enough to take without a full rebuild and sign-off.
The routed port endpoints are not worse for it. Their worst slack is
+21.3 ps on r019 against +18.3 ps on r013, at the cost of 23 more buffers.

We tried the buffer list on a scratch build of the current tree, with BUFx8 taken
out of the tree's buffer list. It did not help. The class's median before
repair went to -6.8 ps with 115 endpoints below zero, and the port buffers
rose from 359 to 520:

::

    d_from_port  520  2  302  124  92  150  115  145  -33.9  -6.8  36.6  43.1

What was run and what was not
-----------------------------

- ``make finish THREADS=4`` on a checkout of ``ed6aced``, then
  ``make hold-buffers HOLD_DIR=<that build> THREADS=4`` from the current
  tree, and ``make hold-buffers THREADS=4`` again on the r019 build to put its
  table back (same detail file as r020's).
- The path reports come from a scratch session and are not a make target.
- Only FF in functional mode was timed. SS, and the scan input ports in shift
  mode, were not.
- The ECO comment's figure of 8 ps between the SS and FF reference registers
  was not checked.
- The one flow change that was built (the buffer list above) was dropped, so
  no after table exists. Its skew and setup were not examined. Sign-off was
  not run.

Attempts at the tree
--------------------

After this record's first analysis we tried twice to bring the input gate
forward at the clock tree stage, by a script sourced after the tree was built
(flow/input_clock.tcl, commit ``81506e8``, dropped in ``2cc2efe``). It found
the 169 registers that capture input ports by walking forward from the ports,
grouped them by clock gate, and moved a gate whose registers mostly capture
ports and arrive later than 5 ps ahead of the mean. The only such gate is
``u_decoder.u_in_gate.u_icg``. Both attempts ran on builds with the margins of
run r023 and the SRAM clock of run r021.

- Second attempt: the gate fed one level higher, judged by the midpoint of
  the early FF and late SS arrival, where the group read +3.7 ps and then
  -13.8 ps from the mean. Port endpoints below zero before repair fell from
  125 to 32, with a median of +5.3 ps. Routed, the 128 registers became the
  earliest sinks at SS (235.0 ps against 246.8 ps for the next group), and
  skew at SS rose to 43.4 ps, past the goal of 40 ps.
- Third attempt: the same script choosing among both feeds and four sizes of
  the gate's branch buffers, judged by the late SS arrival alone, aiming at
  5 ps ahead of the mean. No choice came nearer to that than the tree as
  built (+3.9 ps), since the feed above puts the group 20 ps or more ahead and
  larger branch buffers load the gate's output as much as they gain. The
  script moved nothing, 121 port endpoints stayed below zero, and it was
  dropped as dead code.

The port hold is therefore left as the tree builds it, with 351 hold buffers
on port paths in the release build (run r025). The three attempts (the buffer
list, the gate one level up, the gate with its branch sized) are what limits
it: a move large enough to matter makes the decoder's input registers the
earliest sinks of the die.
