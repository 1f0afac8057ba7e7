r015: report stalls swept over the handover to the next cell
============================================================

The stall is set from the report buffer's occupancy (specification, section
Stall), so it can only begin while a report is written. The bench runs so far
drop ``m_axis_tready`` at random. We added a directed run that drops TREADY
at every offset of a report, with the next cell always complete before the
report is written, so that its lag sums can start at once.

The run
-------

The run is ``+case=handover +bp_sweep=300``, the eleventh of the bench list.

- The case has 29 cells of N = 32 and one repetition, with one iteration and
  a seed packet, sent back to back. Each has its own pair of path delays, so
  every report differs from its neighbours. The expected beats come from the
  model, as for every case.
- An unstalled report shows its four beats in four cycles, at offsets 0 to
  3 from the first cycle of its header. With the ten cycles after the last
  beat that gives 14 offsets, 0 to 13.
- Reports 0 to 13 take one drop of exactly one cycle, at offsets 0 to 13 in
  turn. Reports 14 to 27 take one drop of exactly 300 cycles at the same
  offsets. Report 28 closes the run without a drop.
- The drop at offset 0 must fall in the cycle in which the header first
  shows. The bench therefore drives TREADY at the falling edge, still once a
  cycle. The ten older runs give the same cycle counts as before in the
  Verilator build, and three of them, compared in the simulator, do there.

The bench counts a drop from the ports alone: a low run of TREADY that starts
at the planned offset from the header's first cycle and lasts exactly the
planned length. It also checks, at each swept header, that the last beat of
the next cell has already been taken at the input. It fails with
``report sweep incomplete`` when any of these falls short. The run prints:

::

  case handover: 168678 cycles, 297 input beats, 116 report beats
  STALL 1-cycle hold: offsets covered 14 of 14
  STALL 300-cycle hold: offsets covered 14 of 14
  STALL next cell closed before the header: 28 of 28 reports, at least 5719 cycles before
  BENCH PASS

Times
-----

=============================================  ============  =============
Measurement                                    Ten runs      Eleven runs
=============================================  ============  =============
tests/run_bench.sh, quiet machine, all runs    19.55 s       22.19 s
tests/run_bench.sh, handover run alone                       5.78 s
sign-off bench check, -j 1, all runs                         33.3 s
sign-off bench check, -j 1, handover run                     6.17 s
sign-off bench check, default cores, all runs                45 s
sign-off bench check, -j 4, all runs                         46 s
simulator, handover run with compile                         6.2 s
=============================================  ============  =============

The sign-off runs were made while other jobs loaded the machine (load
average 9 to 16), and the same runs were then up to twice as slow as on the
quiet machine. At default cores and at ``-j 4`` the runs overlap, and the
check passed with the note ``the runs took 45 s in all; over 40 s makes
gatesim and mutants slow`` (46 s at ``-j 4``). At ``-j 1`` it passed without
a note. The sign-off check of the ten runs was not timed again for this
record. All eleven runs pass in the simulator as well.

Failing input
-------------

A scratch copy of ``handover.exp`` with the energy LSB of beat 57 (the
first path of report 14) set, read through ``+case_dir``, fails:

::

  FAIL case=handover,bp_sweep=300,case_dir=build_bad   86499 cycles   3.32 s
       ERROR cycle 86499: report beat 57 (beat number 1): expected tdata 6d8ff80200000000 tlast 0, got tdata 6d8ff80000000000 tlast 0
       BENCH FAIL

The sweep's own check fails on a case with too few reports
(``+case=stall +bp_sweep=300``):

::

  STALL 1-cycle hold: offsets covered 4 of 14
  STALL 300-cycle hold: offsets covered 0 of 14
  ERROR cycle 23282: report sweep incomplete

Where the stall lands
---------------------

A probe on the stall's next state, in a scratch copy of the bench that is
not committed, saw one stall in the whole run. It rose at offset 2 of
report 14 (offset 0, 300 cycles), when the covariance phase had begun and no
lane op was at the spine root, and lasted 299 cycles. No other drop set it.
The probe also saw the four beats of every report at offsets 0 to 3 unless a
drop fell among them.

This follows from the stall rule. The stall needs three beats waiting behind
the output register, which happens only when the header waits while beats 1
to 3 are written, that is, when TREADY is low at offsets 0 and 1. Once set,
the stall holds the whole pipeline, so the hold length moves only the cycle
in which it ends, not the pipeline state it holds. The sweep thus stalls the
pipeline once, in one handover, at the start of the covariance phase before
its first lane op. The probes of run r012 saw the same state. By the order of
phases in the specification, a complete cell's report is written before the
next cell's lag sums begin, so a stall later in the lag sums needs another
source of report beats at that time.

Mutants
-------

``signoff run signoff/fpe.toml --only design,bench,mutants -j 4`` gives the
score of run r012 in 735 s:

::

  OPEN  mutants      1 of 2 items passed, 735 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The six survivors of the whole draw and the two of the control draw are
those of run r012, survivors 22 (fpe_lane_array.sv:56) and 29
(fpe_sram_128x64.sv:18) among them, which fits the single stalled state
above. The score stays on the pending list.

Not checked
-----------

- The next-cell check sees the last input beat taken, not the sums written.
  The margin was at least 5,719 cycles.
- The sweep takes a header as every fourth beat received, so it is meant for
  cases without resets and with one repetition a cell.
- A partial cell that closes while the cell before it is processed is
  reported after that cell, so its beats may be written once the next
  complete cell's lag sums have begun. We have not tried it.
- Gate simulation, coverage and the rest of the sign-off were not run.
