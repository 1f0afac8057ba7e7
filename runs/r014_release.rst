r014: release run of 1.0
========================

Right after run r013 had passed its timing checks, we started
``signoff run signoff/fpe.toml --release -j 2 --out build/signoff/release`` in
the same clean checkout of commit ``ed6aced`` and on the same build, so the two
runs went on side by side for 84 minutes. The release bars allow nothing
open, so the pending row of the mutant score does not count here.

::

    PASS  drc          3 of 3 items passed, 6603 s
    FAIL  mutants      1 of 2 items passed, 7141 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of run r013, and the record item
compared them with the rows that r013 wrote into runs/signoff.csv (20 of 20).
The release therefore fails on the one open item, the mutant score of 24 of
30 against 26, whose six survivors no sequence at the ports reaches by the
analysis of run r012 (not a proof). The run took 1 h 59 min; its largest
process held 13.0 GB.

Release 1.0 is the layout and views of commit ``ed6aced``, handed off with
this item open. Later commits change documents, run records and one comment
of the clock tree stage.
