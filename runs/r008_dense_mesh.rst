r008: denser M8 and M9 mesh for the bump model
==============================================

Run r007 failed static IR drop on VDD with the bump model of the
specification. We read the command's drop maps, found the cause in the mesh,
rebuilt the layout with a denser M8 and M9 grid at commit ``962b397`` and ran
the whole sign-off command again with ``--record``.

Cause
-----

The drop of r007 was 28.1 mV (4.02%) at the supply pin of COV bank 4 in the
north-east corner. Binned over 15 um squares, the cells of the east strip
(x above 225 um) read 13 to 20 mV, and the east COV banks and the seed table
a further 5 to 8 mV on top. The VDD bumps of the model stand at x = 20.8 to
220.8 um and y = 20.8 to 120.8 um, so the north-east corner is 46 um from the
nearest VDD bump in both directions. The current crosses that distance on M8
and M9 straps of 1.6 um at a 10.8 um pitch a pair, on a layer of 0.4 ohm a
square. VSS, whose bumps stand next to that corner, passed at 1.86%, and its
worst place was the west strip for the same reason.

Fix
---

M8 and M9 carry only the mesh, so we made their straps as wide and as close as
the rules allow: 1.7 um wide and 1 um apart at a 5.4 um pitch a pair. The deck
limits M8 and M9 to 2 um of width, and 1 um is the spacing of wide straps in
the technology LEF. This doubles the metal of both layers. A pad of the bump
model now covers three straps of its own rail, so flow/bumps.py writes 225
feed points a rail in place of 105.

Before committing, we regenerated the grid on the r007 database and reran the
command's own drop script on it (an exploration outside the project, not a
sign-off run):

=================================================  =====  =====
Grid and bump model                                VDD    VSS
=================================================  =====  =====
r007 grid, bump model                              4.02%  1.86%
r007 grid, VDD and VSS bump grids swapped          1.90%  4.30%
M8 1.7 um at 5.4 um, M9 4 um at 10.8 um            2.16%  1.24%
M8 and M9 1.7 um at 5.4 um, bump model             2.25%  1.26%
M8 and M9 1.7 um at 5.4 um, bump grids swapped     1.42%  2.45%
=================================================  =====  =====

The third row breaks the deck's 2 um width rule on M9 and was not used.

So the new mesh also holds if the modem top places the block half a bump
pitch away from the model. A denser M5 grid over the macros was tried as well,
but as a separate macro grid it left the macros unconnected, and the fix above
was enough without it.

Results
-------

::

    FAIL  ir           2 of 3 items passed, 1379 s
            fail pending/drop/VDD: nothing fails under the pending row fpe:ir:drop/VDD: remove the row
    SIGNOFF FAIL fpe (not signed off): 24 passed; failed: ir; open: mutants, sdc, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop passed (the command's script reports 2.25% on VDD and 1.26% on VSS),
and the item failed only because the pending row was still listed. We removed
it in the next commit, and run r009 repeats the whole run with the list as it
now stands.

========================  ======================  ======================
Item                      r007                    r008
========================  ======================  ======================
ir, VDD                   4.02%, 28.1 mV          2.25%, 15.7 mV
ir, VSS                   1.86%, 13.0 mV          1.26%, 8.8 mV
setup slack, func         +20.7 ps                +17.8 ps
hold slack                +8.9 ps                 +5.3 ps
power, workload           109.1 mW                109.1 mW
routed cells              131,389                 131,583
SLVT share (own)          10.87%                  10.54%
skew SS / TT / FF (own)   43.8 / 33.1 / 27.9 ps   42.8 / 31.9 / 27.3 ps
========================  ======================  ======================

The rest passed as in r007: slack 36 of 36, gate simulation 20 of 20,
equivalence, coverage, DRC, LVS (metal and vias traced to the cells' pins,
because the kit has no LVS deck), routing, clocks, electrical. The route gate
passed 20 of 20 and every target row passed. The mutant, shift port budget and
cycle goal items stay open, as listed in signoff/pending.
