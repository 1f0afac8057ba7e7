r030: release run of 1.4
========================

Twelve minutes after run r029 had begun, we started
``signoff run signoff/fpe.toml --release -j 2 --out build/signoff/release``
in the same clean checkout of commit ``0638357`` and on the same build, so the
two sign-off runs went on side by side. The release bars allow nothing open,
so the pending row of the mutant score does not count here.

::

    PASS  equiv        6 of 6 items passed, 863 s
    PASS  slack        36 of 36 items passed, 2943 s
    PASS  rtl          7 of 7 items passed, 4620 s
    PASS  ir           2 of 2 items passed, 6928 s
    PASS  gatesim      24 of 24 items passed, 9967 s
    PASS  drc          3 of 3 items passed, 11539 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    FAIL  mutants      1 of 2 items passed, 12232 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every other check passed with the figures of run r029: setup +16.6 ps at SS,
hold +4.3 ps at FF, IR drop 2.31% on VDD and 1.14% on VSS, 120.8 mW. Run r029
wrote its rows into runs/signoff.csv before this run reached its record item,
which then compared this run's figures with them (20 of 20). The release
therefore fails on the one open item, the mutant score of 24 of 30 against 26,
as releases 1.1, 1.2 and 1.3 did (runs r020, r026, r028). The run took 3 h 24
min (12,253 s), slowed by run r029 and CI beside it; its largest process took
12.2 GB.

Release 1.4 is the layout and views of commit ``0638357``, handed off with
this item open. Later commits add the run records, the README, the
integration notes and the picture, which change no stage's result. Git tag
``release-1.4`` marks the commit that lands them.

What went unchecked
-------------------

The same as in run r029: the deck DRC's window sample, the spares in a
metal-only change, the rtl check's 801 points on random runs, the SRAMs'
typical views and scan_en held at 0 in every equivalence check.
