r012: bench, coverage and mutants at LANES = 8
==============================================

The lane count moved to 8 at commit ``6eea55d``, and the mutant draw depends
on the RTL as elaborated, so we read it again. Both runs are on commit
``c0ee7dd`` at three jobs:
``signoff run signoff/fpe.toml --only lock,design,bench,mutants`` and
``--only lock,design,bench,coverage``. A second mutant run, after the pending
row was restated, gave the same draw, the same 24 catches and an OPEN item.

::

  PASS  bench        13 of 13 items passed, 44 s
  OPEN  mutants      1 of 2 items passed, 800 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  coverage     3 of 3 items passed, 75 s

Before and after
----------------

================================  =====================  =====================
Figure                            LANES = 4 (r009)       LANES = 8 (r010)
================================  =====================  =====================
Mutants, whole draw               23 of 30               24 of 30
Mutants, control draw             19 of 20               18 of 20
Line coverage                     pass                   98.1% (2,212 of 2,254)
Branch coverage                   pass                   95.4% (909 of 953)
Bench simulation, ten runs        not recorded           20.9 s and 22.5 s
================================  =====================  =====================

The survivors are six of the seven that the pending row listed at LANES = 4.
The rotator's queue count of lane 0 is not in this draw. The bench and the
cases are those of run r009, apart from the expected beats that the lane
count changes.

Survivors
---------

No input sequence reaches any of the six. The evidence column says whether
the verdict rests on reading the RTL alone or also on a simulation probe.
Neither is a formal proof, and the command's prover decided none of them.

=====  ==============================================  ==================================================  ==========
No.    Place and change                                Why no input reaches it                             Evidence
=====  ==============================================  ==================================================  ==========
2      fpe_accumulator.sv:423, bit 7 of the part       The change moves bit 7 of the cell magnitude        reasoning
       length inverted on the path without the         only. The input exponent depends only on
       power-of-two correction                         whether the magnitude has a bit at 13 or above.
5      fpe_covariance_recursion.sv:65, largest_q[37]   h is at most 2^13 after the input exponent, so      reasoning,
       stuck at 0 in the rounding constant             a diagonal over K <= 993 terms is at most           probe
                                                       993 x 2^27, below 2^37.
9      fpe_rsqrt.sv:93, product[34] stuck at 0         The bit matters only for a non-negative             reasoning,
                                                       product of 2^34 or more. A negative product         exhaustive
                                                       stays negative, and y clamps to 0 either way.       probe
13     fpe_subspace_drain.sv:111, WAIT constant of     The request column then loads in WAIT, when no      reasoning
       the request column turned into IDLE             request is valid. It reaches the writes only
                                                       as the tag of a valid request, which loads the
                                                       same column in both designs.
22     fpe_lane_array.sv:56, root_valid[1] cleared     Needs a stall that begins while a lane op is        reasoning,
       in a stalled cycle                              in flight.                                          probe
29     fpe_sram_128x64.sv:18, SUB bank 0 enable        Extra reads are never loaded into the bank          reasoning,
       stuck at 1                                      output register. A held write repeated in a         probe
                                                       stall needs a stall during a SUB bank 0 write.
=====  ==============================================  ==================================================  ==========

The stall's next state comes from the report buffer's occupancy, which rises
only when a report beat is written. A stall therefore begins two cycles
after a report beat is written, while the sequencer reports, is idle
or has not yet started the covariance builder. No lane op is in flight then,
and no SUB bank is written. This covers survivors 22 and 29, and the two
control survivors (90, the stage 5 enable of lane 6 held open under a stall,
and 101, the hold gate of COV bank 0 with its stall input inverted).

Probes
------

The probes ran in the build folder and are not part of the bench.

- The ten bench runs, with monitors on the lanes, the sequencer and the SUB
  wrapper, saw 661 stalled cycles: 104 with the sequencer idle and 557 in the
  covariance phase before its first lane op. None had a lane op in flight or
  a SUB bank 0 write. The largest diagonal was 1.9 x 10^10.
- A cell of N = 1,024 whose two repetitions sum to 16,383 + 16,383j on every
  subcarrier gives e_in = 1 and h = 8,192 + 8,192j. Its largest diagonal is
  exactly 993 x 2^27 = 133,278,203,904 (e_cov 14, bit 37 clear), and the bench
  passes on it with survivor 5 switched on.
- The reciprocal square root alone, fed every n from 1 to 65,535, which
  gives every u in [2^14, 2^16) that the Newton steps can see. The largest
  product was 2^30, and no product was negative.

Not checked
-----------

The mutant bar of 26 is not met and stays on the pending list. We added no
test, because none of the survivors can be reached from the ports. The gate
simulation and the rest of the sign-off were not run for this record.
