r004: bench, coverage and mutants at LANES = 4
==============================================

The sign-off command's function checks,
``signoff run signoff/fpe.toml --only lock,design,bench,coverage,mutants``, on
commit a20e4fe in a clean clone (CI's make function). Commit 443bce1 gave the
same draw, the same 23 catches and the same survivors.

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: the design has a loop or a cell
              that the prover cannot model

The ten bench runs pass bit-exact; the workload prints 27,878 cycles a cell.
The control-logic draw passes with 19 of 20.

Survivors and why no test catches them
--------------------------------------

=====  ===============================================  ====================================================
No.    Place                                            Reason
=====  ===============================================  ====================================================
3      fpe_accumulator.sv:466, bit 7 of the magnitude   only bits above 13 move the input exponent
4      fpe_covariance_recursion.sv:65, largest_q[37]    h is at most 2^13 after scaling, so every diagonal
                                                        sum over 993 terms stays below 2^37
8      fpe_rsqrt.sv:93, product[34]                     positive products stay below 2^32; a negative one
                                                        stays negative and y clamps to 0 either way
12     fpe_subspace_drain.sv:111, WAIT constant         the column register loads the same column in WAIT,
                                                        and only request cycles read it
13     fpe_rotator.sv:83, queue count of lane 0         the queue overflows only after the last phasor of a
                                                        batch is taken, and the next start rebuilds it
21     fpe_lane_array.sv:56, root_valid[1] under stall  needs a stall that begins while a lane op is in
                                                        flight
29     fpe_sram_128x64.sv:18, SUB 0 enable stuck at 1   the address register holds between reads, so an
                                                        extra read returns the held word
100    fpe_sram_port.sv:55, COV 0 hold gate (control)   needs a stall that begins right after a COV read
=====  ===============================================  ====================================================

The stall's next state comes from the report buffer's occupancy, which rises
only when a report beat is written, and report beats are written only between
cells. So a stall begins only while the sequencer reports or is idle, or in the
first cycle of the covariance phase, when no lane op is in flight and no COV,
SUB or seed read is pending. A probe over the ten runs saw no read of those
banks at any stall start. Survivors 21 and 100 are therefore equivalent at the
ports. The unit benches (tests/unit) run these paths under random stalls of one
cycle and of hundreds, and the directed SRAM test fails on a wrapper without
its hold path.

The prover that replaces equivalent mutants did not run: it cannot model the
Yosys memories that the covariance builder's arrays become, because each word
has its own clock gate. The item stands in signoff/pending with a 'tool:'
reason.

Changes that came from the mutants
----------------------------------

- A stall case: a short cell is reported while a long one sums, and a slow
  sink stalls the pipeline in the cycle after an ACC read. It reaches the ACC
  wrapper's hold path, which coverage had listed as never reached.
- The bench's +sink_wait, which raises TREADY only after a beat has waited:
  it catches a report output register that reloads while its beat waits
  (control survivor 108 of the earlier draw).
