r010: the whole sign-off of eight lanes in one level
====================================================

Four lanes cannot meet the cycle goal (27,878 cycles a cell against 17,850;
the lanes carry about 97,000 complex MACs a cell, at least 24,300 cycles on
four). The count had been cut to 4 because 141,000 synthesized cells were
taken to be more than the sign-off command fits on the build machine, which
was never tried. This run tries it: LANES = 8 in one flat level, the die
derived again at 62% and 1.6:1, laid out to GDS with the flow of the time (no
lane slots), and the whole command run at a pinned two jobs.

Setup
-----

- Commit ``c0ee7dd``. LANES = 8 is the default of fpe_top, the expected
  report beats were generated again for it (the column exponents depend on
  the lane count), and the bump model's feed points were written again for
  the new die.
- ``make signoff THREADS=8 SIGNOFF_JOBS=2`` in the working tree, under
  ``/usr/bin/time -v``, with used memory sampled every 10 s.

Figures
-------

==================================  ============================================
Synthesized cells                   141,632 (30,961 registers), 21,312 um2
Die                                 292.464 x 182.790 um, aspect 1.6000, 62.01%
Flow to GDS                         2 min 4 s, 3.3 GB at most (THREADS = 8)
Routed cells                        167,305 (fill, decap and taps left out)
Peak used memory of the machine     25.7 GB, 51 minutes into the run
Checks passed before the stop       23 of 23 judged (see below)
Setup slack, func at SS             +20.7 ps
Hold slack, func at FF              +2.7 ps
Static IR drop                      VDD 2.67% (18.7 mV), VSS 1.83% (12.8 mV)
Workload cycles a cell              16,166
==================================  ============================================

The peak includes a mutant run of three jobs that went on beside it, so the
sign-off run alone used less. The busiest phase was power, parasitics and the
timing of both modes at three corners.

What was judged
---------------

::

    PASS  size         2 of 2 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 940 s
    PASS  power        3 of 3 items passed, 1922 s
    PASS  slack        36 of 36 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 2496 s
    PASS  rtl          7 of 7 items passed, 2609 s
    PASS  coverage     3 of 3 items passed, 3432 s
    PASS  sdc          20 of 20 items passed, 4201 s
    PASS  gatesim      20 of 20 items passed, 4828 s

Lock, structure, design, placement, grid, crossings, LVS, parasitics,
electrical, corners, bench, macros, routing, exceptions, constrained and
clocks passed as well. The sdc item passes now that the lock gives the shift
mode its 2.5 ns port budgets, so its four pending rows were removed.

What was not run
----------------

We stopped the run after 93 minutes, in its DRC windows, with the DRC,
mutants, goals and record items still to come, so it ends with no verdict.
Its layout had already been replaced by the lane slots of run r011, and run
r013 signs off that layout whole at the same two jobs. The mutants of the
eight-lane RTL are read in run r012.

Decision
--------

The eight-lane design fits the sign-off command in one level at two jobs, with
about half of the machine's 48 GB to spare. The design stays flat (attempt b,
a hardened lane array, and attempt c, area recovered outside the lanes, were
not needed), LANES = 8 is the default, and the Makefile's signoff target pins
two jobs (``SIGNOFF_JOBS``). The specification's estimate of about 82,000
cells is corrected to the measured count, with a table by unit, in its
section Size.

The placement of this run is the failing case of the lane check of run r011:
the lanes stood 37 to 214 um from their banks.
