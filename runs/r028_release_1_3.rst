r028: release run of 1.3
========================

Sixteen minutes after run r027 had begun, we started
``signoff run signoff/fpe_eco1.toml --release -j 2 --out build/signoff/fpe_eco1_release``
in the same clean checkout of commit ``2329365`` and on the same build, so the
two sign-off runs of the ECO went on side by side. The release bars allow
nothing open, so the pending row of the mutant score does not count here.

::

    PASS  frozen       7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  slack        36 of 36 items passed, 2127 s
    PASS  ir           2 of 2 items passed, 2172 s
    PASS  rtl          7 of 7 items passed, 2820 s
    PASS  gatesim      24 of 24 items passed, 5966 s
    PASS  drc          3 of 3 items passed, 7304 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    FAIL  mutants      1 of 2 items passed, 7846 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fpe_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults

Every other check passed, and every figure but the bench's simulation time
equals run r027's: the frozen check's ``cells_added=21 cells_removed=22
cells_resized=1 cells_moved=0 nets_rerouted=90``, setup +21.5 ps at SS and
hold +4.0 ps at FF. Run r027 wrote its rows into runs/signoff.csv before this
run reached its record item, which then compared this run's figures with
them (20 of 20). Release 1.3 therefore fails on the one open item, the mutant
score of 24 of 30 against 26, as releases 1.1 and 1.2 did (runs r020 and
r026). The run took 2 h 11 min (7,866 s); its largest process held 15.6 GB.

Release 1.3 is the layout and views that ``make eco eco-views`` builds from
release 1.2's (tag ``release-1.3``), handed off with this item open.

What went unchecked
-------------------

- DRC ran on a sample of the die's windows, as the command draws it (114 of
  570 in this run and in run r027). Which windows were drawn was not read,
  so the ECO's area, about 12 by 5 um, may lie outside the sample. The router
  reported no violation after the ECO's routes, and the command's routing
  check found no short, open or rule violation.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
