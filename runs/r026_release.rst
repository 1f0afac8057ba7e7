r026: release run of 1.2
========================

About ten minutes after ``make signoff`` (run r025) had begun its sign-off
run, we started
``signoff run signoff/fpe.toml --release -j 2 --out build/signoff/release``
in the same clean checkout of commit ``bf89541`` and on the same build, so the
two sign-off runs went on side by side. The release bars allow nothing open,
so the pending row of the mutant score does not count here.

::

    PASS  slack        36 of 36 items passed, 2130 s
    PASS  ir           2 of 2 items passed, 2907 s
    PASS  gatesim      22 of 22 items passed, 4858 s
    PASS  drc          3 of 3 items passed, 6271 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    FAIL  mutants      1 of 2 items passed, 6788 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=24908 wire_length_um=9.4322e+05 power_mw=120.84 period_ns=0.678
    setup_slack_ns=0.021511 hold_slack_ns=0.003954 ...
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other check passed with the figures of run r025. Run r025 wrote its rows
into runs/signoff.csv before this run reached its record item, which then
compared this run's figures with them (20 of 20). The release therefore fails
on the one open item, the mutant score of 24 of 30 against 26, as release 1.1
did (run r020). The run took 1 h 53 min (6,802 s). With run r025 beside it the
machine's used memory peaked at 42.3 GB.

Release 1.2 is the layout and views of commit ``bf89541`` (tag
``release-1.2``), handed off with this item open. Later commits add the
integration notes and the README of this release, the run records, the
picture and comment and table corrections that change no stage's result.

What went unchecked
-------------------

- DRC ran on a sample of the die's windows, as the command draws it.
- The SRAMs have typical views only, so their paths, power and IR drop are
  estimates.
