r016: assertions for the invariants of the six mutant survivors
===============================================================

The six survivors of run r012 rest on invariants that we argued from the RTL
and probed in simulation, but that no bench checked. We wrote each of them as
a SystemVerilog assertion in the RTL, so that every bench run now checks them.
The assertions are in commits ``9ec1d44``, ``bbcac44`` and ``0557c0c``. No
logic changed, and the synthesized netlist is byte for byte the one of
``fc87889``.

Assertions
----------

An assertion sits in the module that holds its quantity, unless the unit
bench of that module drives the quantity outside what the block can produce.
The units and the SRAM wrappers take a stall at any cycle, and their unit
benches apply stalls at random cycles or at every offset. The covariance unit bench has a full-scale
case (``n1024_full``, e_in = 0 on 24-bit sums) whose diagonal saturates at
2^39 - 1. The stall invariants and the diagonal bound therefore hold for the
whole block only, and they are checked at the top level. There an
assertion-only stall copy and a record of the lane ops of the last six active
cycles give the ops that are between the spine root and the accumulators. In
scratch copies we first placed the stall check in the lane array and the
diagonal check in the recursion, and the lane and covariance unit benches
failed on them.

=====  ==========================  ===============================================  ================================
No.    Survivor (run r012)         Invariant                                        Module and assertion
=====  ==========================  ===============================================  ================================
2      fpe_accumulator.sv:423,     e_in is the smallest shift that brings the       fpe_accumulator,
       bit 7 of the part length    cell magnitude below 2^13, so no bit of the      ``input_exponent``
                                   magnitude under bit 13 can change it.
5      fpe_covariance_recursion    e_cov is at most 14. As e_cov = bitlen(D) - 23,  fpe_top, ``block_exponent``
       .sv:65, largest_q[37]       this holds the largest diagonal D below 2^37.
9      fpe_rsqrt.sv:93,            Every product that a Newton step reads lies in   fpe_rsqrt, ``product_range``
       product[34]                 [0, 2^34).
13     fpe_subspace_drain.sv:111,  No request is valid after a WAIT cycle, and a    fpe_subspace_drain,
       WAIT compare                valid request carries the column of its pass.    ``wait_without_request``,
                                                                                    ``request_column``
22     fpe_lane_array.sv:56,       No stall while a lane op is between the spine    fpe_top,
       root_valid[1]               root and the accumulators.                       ``stall_without_lane_op``
29     fpe_sram_128x64.sv:18,      No stall while a SUB bank holds a write, and     fpe_top,
       SUB bank 0 enable           every write request of a 128x64 wrapper is       ``stall_without_sub_write``;
                                   enabled.                                         fpe_sram_128x64,
                                                                                    ``write_enabled``
=====  ==========================  ===============================================  ================================

For survivor 29 the second half of the reason, that the extra reads of an
enable held high never reach the bank output register, follows from the
structure of the port. It tracks reads from the request's own enable, not from
the macro pin, and its existing assertions check every load of the bank output
register on every run. ``write_enabled`` adds the premise that such an enable
can add reads only.

Seen to fail
------------

By the survivors' reasons no input sequence breaks these invariants, so each
assertion was made to fail by a change to a scratch copy of the RTL. Each
change was built with the bench script's source list option and never
committed. Every assertion fired in Verilator on the workload run, and on the
corners run (seed 2) where we tried it, and again in the simulator on the
workload run.

=========================  ===================================================  ==========================================
Assertion                  Scratch change                                       First message, workload run (Verilator)
=========================  ===================================================  ==========================================
input_exponent             e_in counted from bit 14 instead of bit 13           input exponent 2 does not fit the cell
                                                                                magnitude 00ffff
block_exponent             the covariance builder ignores e_in (shift 0)        block exponent 16 above 14
product_range              the 3 x 2^14 term of the Newton step set to 0        product -443071706 outside [0, 2^34)
wait_without_request       the WAIT arm of the drain's request state machine    request valid after a WAIT cycle
                           removed, so WAIT issues requests
request_column             a request tagged with the inverted column            request tagged with column 3 during the
                                                                                pass of column 0
stall_without_lane_op      the stall also set in every 64th cycle               stall with a lane op in flight
stall_without_sub_write    the stall also set while SUB bank 0 holds a write    stall with a SUB bank write held
                           and no lane op is in flight
write_enabled              SUB bank 0 enable cleared on writes at the top       write request without enable
=========================  ===================================================  ==========================================

The simulator printed the same assertions and lines. For input_exponent it
printed e_in 0 where Verilator printed 2, because it takes the message's
arguments after the edge.

Netlist
-------

We synthesized both commits with ``make synth THREADS=4``, the base in a
separate worktree of ``fc87889`` with its own build folder.

================================  =====================  =====================
Figure                            fc87889                0557c0c
================================  =====================  =====================
sha256 of synth.v                 49179930fdf014d4...    49179930fdf014d4...
Cells, registers                  141,632, 30,961        141,632, 30,961
Bench, ten runs (Verilator)       10 of 10, 22.5 s       10 of 10, 19.4 s
Bench, ten runs (simulator)       not run                10 of 10
================================  =====================  =====================

The full sha256 of both netlists is
``49179930fdf014d4733a24495719ab1c857d6f39f6609eed8d5218ee56bde836``.
The netlists are identical, so no equivalence check between them was needed.
The project's equivalence script, run on the new netlist against the new RTL,
gave::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0

The rtl item of the sign-off failed at first, because the build folder held
no final netlist (``files.def: there is no file build/fpe/final.def``). We
then ran the layout to the final netlist (``make finish THREADS=4``, 2 min
20 s). The lines below on ``0557c0c`` come from three runs of the sign-off
command at four jobs, with ``--only design,rtl,bench``,
``--only design,bench,coverage`` and ``--only design,bench,mutants``:

::

    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        13 of 13 items passed, 45 s
    PASS  rtl          7 of 7 items passed, 529 s
            note: not a full proof: 801 of 94289 compare points rest on 20000
            random cycles (u_covariance.u_recursion.digits_q[0][2], ...)
    PASS  coverage     3 of 3 items passed, 72 s
    OPEN  mutants      1 of 2 items passed, 677 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

- ``make equiv THREADS=4`` (the routed netlist against the RTL) was
  EQUIVALENT.
- Coverage stays at 98.1% of lines and 95.4% of branches.
- The mutant draw and its verdicts are those of run r012: the same six
  survivors, and 18 of 20 in control logic with survivors 90 and 101. The
  mutants are simulated without assertions, so we did not expect the score
  to move.
- Unit benches 9 of 9, the lane-count runs at 4, 6, 8 and 10 lanes and the
  four-state simulation passed.

Not checked
-----------

- The assertions check simulated runs only. They make a broken invariant
  visible on the runs that reach it, and prove nothing for inputs that the
  bench does not apply. The survivors' verdicts still rest on the reasoning of
  run r012.
- The rtl item rests on random cycles for 801 compare points, as noted above.
- The gate simulation, the layout checks and the rest of the sign-off were
  not run for this record.
