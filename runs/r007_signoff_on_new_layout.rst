r007: whole sign-off on the rebuilt layout
==========================================

We rebuilt the design from a clean build folder at commit ``49520d7`` with
``make signoff THREADS=8`` (synthesis to GDS, the views, the bump model, the
route gate and the target checks), and the command then ran whole with
``--record``. The layout carries the fixes of run r006: packed word arrays,
macros parted by the halo, detailed routing from M2, shift ports with input
and output delays, and the bump model as the IR analysis's sources.

::

    SIGNOFF FAIL fpe (not signed off): 24 passed; failed: ir, sdc; open: mutants, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

========================  ======================  ======================
Item                      r006                    r007
========================  ======================  ======================
rtl                       fail ($mem_v2)          pass, 7 of 7
drc                       1 (V0.M1.AUX.3)         pass, 3 of 3
exceptions                fail (set_max_delay)    pass, 3 of 3
record                    fail (no row)           18 figures written
sdc                       pass                    fail (shift port budget)
ir, VDD                   1.27% (all M9 straps)   4.02% (bump model)
setup slack, func         +21.9 ps                +20.7 ps
hold slack                +7.8 ps                 +8.9 ps
power, workload           108.6 mW                109.1 mW
========================  ======================  ======================

Slack passed 36 of 36 items, gate simulation 20 of 20, equivalence, LVS
(metal and vias traced to the cells' pins, no device extraction, because the
kit has no LVS deck), routing, clocks and electrical. The own checks of the
same build passed: the route gate 20 of 20, every target row of
``targets.txt`` and the hand-off views.

What failed
-----------

- ``ir``. ``fail drop/VDD: 4.0183 % (at most 3), 28.1 mV at u_cov_ram_4.u_macro
  (257.192, 154.704)``. With the bump model in place of every M9 strap the
  drop on VDD more than tripled. VSS passed. The cause is not analysed yet.
- ``sdc``. ``fail input_delay/shift`` and ``output_delay/shift``: the locked
  limits give the shift mode a driver and a load but no input or output
  budget, so the command cannot judge the 2.5 ns delays that the shift SDC
  now sets. The requirement (scan ports constrained at 5 ns) is met by the
  SDC. The item stands in the pending list as a misstated limit.
- ``mutants`` stays at 23 of 30. The prover now models the design and proved
  none of the seven survivors equivalent, so each needs a better test.
- ``goals``: 27,878 cycles a cell at LANES = 4 against 17,850.
