r036: release 1.7, three function defects mended
=================================================

Release 1.6 (run r033) had three function defects, each with a failing input
at LANES = 8:

- A seed packet whose last beat arrived as a cell's subspace phase ended lost
  the writes of that beat. The decoder set the seed-loaded flag when the beat
  left its input register, four active cycles before its last table write.
  The sequencer entered the spectrum on the flag, the table port then
  belonged to the spectrum, and the pending writes were dropped. The cell and
  every later one read the old entries.
- ``s_axis_tready`` and the report's output valid were cleared by the
  internal reset itself, so in the internal reset's first cycle either could
  still be 1 and a beat moved into logic that was being reset. The locked
  bench now holds the interface's settle time of three cycles, and both reset
  runs failed on release 1.6's RTL: ``s_axis_tready 0, m_axis_tvalid 1 in
  reset (rst_n low for 4 cycles, high for 0)``.
- The first product copied columns 0, 8, 16 and 24 of R. For two paths whose
  delays differ by a multiple of 32 positions those entries of the two
  steering vectors share one phase ratio, the start had rank one, and
  Gram-Schmidt dropped three columns for good. The earlier path was never
  reported (first path 117 for paths at 85 and 117).

Fixes (commit ``848c2dd``, to which RTL freeze moved): the flag rises with
the last of the four writes (``seed_closing`` records that the beat being
written is the packet's last); both port registers are also cleared from the
reset pipeline's second stage (``rst_port_n``); the start copies columns 0,
7, 16 and 25, so that two paths at any separation give a start of rank two.
The model took the same start, and the cases' expected beats were written
again from it. The inputs are locked and unchanged: the searches in the
generator that drew the threshold rows and the plateau channel run on the
old start. Tests: the locked bench's reset runs, a directed bench that sweeps
the packet's last beat over 61 delays around the start of the spectrum
(``make test-seed-race``) and a new top-level case of two clean paths 32 and
64 positions apart (``make test-separation``). On release 1.6's RTL::

    FAIL case=separation,seed=12,bubble=20,bp=20       13687 cycles
         ERROR cycle 13687: report beat 1 (beat number 1): expected tdata 6ab0046e00000000 tlast 0,
         got tdata 6eb0053a00000000 tlast 0          (first path 85 expected, 117 reported)
    FAIL delay 1416 .. 1419 (seed race): seed write while the spectrum runs;
         cell 1 reports first path 252 (E 497845), the whole table gives first path 253 (E 524493)

In the model no separation from 3 to 200 positions loses the earlier path on
the new start (396 cells, N = 256, amplitudes 3,000 and 6,000 in either
order, noise 20, 8 iterations). The new start also shifts which rank-two
cells keep a column of rounding residue after one iteration (below).

Run r035: the first layout
--------------------------

The mended RTL went through release 1.6's flow unchanged (commit
``923afc9``, in the working tree). Setup and hold closed (+19.08 and +5.33 ps
in the ECO stage), but ``make hold-buffers`` counted 1,210 hold buffers, 863
on SRAM inputs, against the plan's bound of 797. 241 of them sat on
``u_acc_ram_0``, whose clock pin the clock tree stage left 6.9 ps behind its
neighbours' median::

    cts: u_acc_ram_0.u_macro clk gated by u_acc_ram_0.u_port.u_macro_gate.u_icg,
         fed from clknet_5_0__f_core_clk by BUFx12f_ASAP7_75t_L at 287.3 ps (gate at 227.8 ps),
         its 343 neighbours' median 280.4 ps

The stage aims each SRAM pin 4 ps ahead of the median and took the choice
nearest that aim. For ``u_acc_ram_0`` the four feeds lie about 34 ps apart
and the four buffer sizes span about 10 ps, so the nearest choice was a lag
of 6.9 ps and the next a lead of 16.0 ps (BUFx4f one feed higher, 264.4 ps).
Smaller buffers would fill the gap (BUFx3 at 272.4 ps) but gave the macro pin
82 ps of slew at SS, and BUFx2 120 ps, so they were not taken.

Fix (commit ``2582d35``): a lead of up to 20 ps, half the tree builder's
bound, is taken before any lag, because a lag costs a hold buffer on each of
the macro's inputs while a lead costs setup into it, which keeps over 50 ps.

Run r036: the release build and sign-off
----------------------------------------

A clean checkout of commit ``5d55255`` with an empty build folder, ``make
gds views bumps equiv route-gate targets scan-sim fourstate test-cases`` at
``THREADS=8``, then ``signoff run signoff/fpe.toml --record -j 2``. Its
``final.def`` is byte for byte that of the work tree's build of ``2582d35``,
from which the integration notes' figures come. A first attempt from commit
``2582d35`` stopped on the design check (``fail bench/runs: 13 runs (at most
12)``), because the separation case had joined the bench's runs; it runs as
its own test since.

The verdict::

    PASS  power        3 of 3 items passed, 2432 s
    PASS  rtl          7 of 7 items passed, 2590 s
            note: not a full proof: 796 of 94307 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 2736 s
    PASS  ir           2 of 2 items passed, 2940 s
    PASS  bench        15 of 15 items passed, 3746 s
    ERROR mutants      0 of 1 items passed, 3748 s
            error run: with no mutant on, run case=workload of fpe_tb does not pass on the RTL
            as Yosys reads it: BENCH FAIL, after: ERROR cycle 108462: nothing moved for 100000
            cycles: event 4161 of 4162 (type 3), 0 of 8 report beats
    PASS  gatesim      24 of 24 items passed, 5984 s
    PASS  drc          3 of 3 items passed, 6980 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL fpe (not signed off): 27 passed; failed: mutants

Every check passed but the mutant check, which could not run. With no
mutant on, all twelve bench runs hung on the command's own Yosys reading of
the RTL: the workload took every input beat and gave no report, and the
reset run stopped at its 18th beat. The command's ``rtl.json`` of this run
lacks the ``$memwr_v2`` of ``u_subspace.u_gs.tag`` that the one of CI's
run on the same commit has, and its log differs from CI's on the same
script and sources::

    CI's run:  Removed 36 unused cells and 24989 unused wires.  ...  MEM: 687.31 MB peak
    run r036:  Removed 97 unused cells and 25026 unused wires.  ...  MEM: 13561.13 MB peak

``signoff run signoff/fpe.toml --only mutants -j 2 --out
build/signoff/mutants_retry`` on the same build, beside the run, read the
RTL as CI did (36 cells, 0.7 GB peak) and ended SIGNOFF OPEN: 24 of 30 caught,
the same six survivors as runs r025 to r033, with control survivor 90 in
lane 6's stage-5 enable. The fault is the command's, so the error item
stands in signoff/pending as a ``tool:`` row beside the score. The goals
passed: 16,166 cycles a cell, 71.33 mW at TT, and 1.03% IR drop against the
block's share of 2.4%. The run took 1 h 57 min, with CI and the rerun beside
it for part of that time.

=====================================  ==================  ===================  ==================
Figure                                 Release 1.6 (r033)  First layout (r035)  Release 1.7 (r036)
=====================================  ==================  ===================  ==================
setup at SS, ECO stage (flow)          not recorded        +19.08 ps            +17.71 ps
hold at FF, ECO stage (flow)           not recorded        +5.33 ps             +4.90 ps
hold buffers (SRAM inputs)             1,213 (794)         1,210 (863)          1,028 (673)
``u_acc_ram_0`` lead at the stage      not recorded        -6.9 ps              +16.0 ps
SRAM leads at the stage                -4.1 to 8.2 ps      -6.9 to 17.0 ps      2.0 to 18.7 ps
skew at SS (own, routed)               35.4 ps             49.4 ps              52.6 ps
SLVT share                             12.17%              11.81%               11.14%
spare sets                             226                 222                  222
setup at SS, sign-off                  +22.3 ps            not run              +23.0 ps
hold at FF, sign-off                   +3.0 ps             not run              +3.4 ps
skew at SS, the command                36.4 ps             not run              48.7 ps
power at TT, workload                  71.08 mW            not run              71.33 mW
IR drop, VDD / VSS                     1.02% / 1.19%       not run              1.03% / 0.87%
synthesized cells (the command)        141,609             not run              141,596
wire length                            947,689 um          947,021 um (ECO)     943,939 um
cells routed, spares included          160,018             160,517              160,452
=====================================  ==================  ===================  ==================

The mends cost nothing in timing or power beyond the noise of a new layout.
The reset mend adds a term to two port registers, the seed mend one register
(``seed_closing``, so 30,962 registers and one more flop in chain 1) and the
start a four-entry table of column indices. The cycles per cell stay 16,166.

Run r037: the release run
-------------------------

``signoff run signoff/fpe.toml --release -j 2 --out build/signoff/fpe_release``
on run r036's build, in its checkout brought to commit ``36aad67``, which
holds run r036's rows and changes no stage input (the make targets before it
rebuilt nothing but the equivalence check and the cases)::

    FAIL  mutants      1 of 2 items passed, 7779 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants

The release bars fail on the mutant score alone, the same six survivors; the
record check matches run r036's rows, and this time the command's read of the
RTL for the mutants was right (36 unused cells removed, 12.8 GB peak, so the
memory peak does not tell a good read from a bad one). The run took 2 h 10 min,
with CI beside it for 16 minutes.

Unchecked or weak:

- The skew at SS rose to 52.6 ps. ``u_seed_ram`` (lead 18.7 ps) is now the
  earliest sink at every corner, and ``u_accumulator.part_length[39]``, the
  latest, arrives 33 ps after the mean. The register tree had 23.2 ps of skew
  at the stage; where the routed tree gained the rest was not looked into.
- One-iteration cells of rank two keep a column of rounding residue more
  often on the new start: 26 of the cases' 29 one-iteration cells report a
  first-path energy above 32.5 (4 on the old start), and 13 of 240 random
  two-path cells of one or two iterations (4 on the old start). Every such
  first path is at its true delay. Ten start sets whose spacings include an
  odd one gave 5 to 31 of 240, none fewer than the old start's 4. Columns 0,
  7, 16 and 25 were kept, because the separation sweep had been run on them
  and their first two columns are dependent at no separation. Columns 0, 5,
  16 and 27 (7 of 240) and 0, 8, 15 and 23 (5 of 240) may do better here;
  they were not swept, and 240 cells hardly tell 5 from 13 apart.
- A path 30 dB below the main one and half a bin earlier keeps its column by
  a small margin (2^-21.9 of its energy against the limit of 2^-22).
- The sign-off's mutant check runs the twelve bench runs only, so it does
  not see the separation case or the seed race bench.
