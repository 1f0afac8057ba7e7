Surgeonfish-FPE design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below is a concrete failing case, checked against the plan and fixed in it.
No requirement was eased. The last column names the test or run that covers
the case. Tests are the bench runs listed in the README, the unit benches under
tests/unit, and the model's own tests.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read at the edge where the stall is set loses its data: the wrapper's
       output register was gated by the stall, and the macro output is valid
       for one cycle only.
     - serious
     - The wrapper keeps an unstalled hold register that saves the macro
       output when a read has just been performed and the stall is set.
     - Wrapper assertion (read data reaches rdata after exactly two active
       cycles); bench runs with one-cycle and long stalls, bit-exact.
   * - 2
     - Under report backpressure a beat is sent twice (TREADY only
       registered), or the stall never clears (buffer gated by the stall).
     - serious
     - m_axis_tready drives only the output register's load and the read
       pointer. The buffer and output register are never stalled. The stall's
       next state comes from the registered occupancy.
     - Bench runs with TREADY toggling every cycle and held low for hundreds
       of cycles; report unit bench.
   * - 3
     - A seed packet between two repetitions of a cell deadlocks, because it
       waits for that cell's spectrum. Seeds for every cell cost a fifth of
       the throughput.
     - serious
     - A seed packet waits only for cells whose repetitions have all arrived,
       and applies to the cell being summed. Seeds are sent once an occasion.
     - Framing case with a seed packet between repetitions; the workload sends
       one seed packet.
   * - 4
     - A reset in mid-cell leaves N undefined or makes the decoder drop every
       later cell; a report cut by the reset merges with the next one.
     - serious
     - Configuration-loaded flag; beats dropped and counted until a
       configuration arrives; a cell starts only at a first repetition; a
       change of cell index or a short repetition closes the partial cell with
       an error; every report beat carries its beat number.
     - Reset case: reset in mid-cell and mid-report, then an access in the
       first cycle after reset, with the model predicting every later report.
   * - 5
     - At 6, 7, 9 or 10 lanes the spectrum scans delays twice or misses them,
       and a product pass wraps rows.
     - serious
     - ceil(256 / LANES) batches with positions past 255 idle; product passes
       with rows past 31 idle; the COV bank multiplexer at other lane counts.
     - Model and RTL at LANES = 4, 6, 8 and 10 on one short case each, outside
       the bench.
   * - 6
     - The cycle budget was below its own arithmetic (phasor rotation on the
       busy lane multiplier, Gram-Schmidt on one single-port bank, idle lanes
       while results drain).
     - serious
     - A rotation multiplier in each lane; product columns as 16-bit entries
       under a column exponent, two a word, with both SUB banks in
       Gram-Schmidt; shadow accumulators.
     - The workload's FIGURE cycles_per_cell against the goal, with each
       phase's cycles in the run record.
   * - 7
     - Gram-Schmidt of dependent columns gives q1 = -q0 and energies up to 64,
       and moves the peak; 1.0 is not representable in Q1.15.
     - serious
     - A column whose residual energy falls below a fixed fraction of its
       energy before projection is zeroed; the reciprocal square root is
       defined at zero; seeds and phasors in Q2.14; the energy format keeps
       headroom above 32.
     - Multipath case with a rank-1 noiseless path (energy at most 32 plus
       rounding) and one, two and three paths at their true delays.
   * - 8
     - A Booth multiplier with its whole tree in one cycle misses 678 ps at SS
       by about 120 ps.
     - serious
     - The broadcast operand is Booth-encoded once at the spine root, and the
       tree is split over two edges, keeping seven edges from address to
       accumulator.
     - Placed timing at SS with OCV on the lane tree and the spine; SLVT share
       by the project's script.
   * - 9
     - The seed table does not fit at the spine foot.
     - serious
     - The seed table stands at the east edge under COV bank 7, pins facing
       west.
     - The floorplan check holds its position.
   * - 10
     - The SRAM capture register overwrites a word that the stalled pipeline
       has not taken: SUB reads in consecutive cycles lose word A and use B
       twice when the stall is set between them.
     - serious
     - The bank output register is stalled, and the unstalled hold register
       keeps the word read in the cycle the stall was set; the output register
       loads it when the stall ends (fix 1 covers a single read only).
     - Wrapper assertion and unit bench with stalls that start between two
       consecutive reads; bench runs with random stalls, bit-exact.
   * - 11
     - After a framing error the decoder cannot tell a first repetition: it
       starts a cell at subcarrier 0 of repetition 4 and sums two occasions
       with good status.
     - serious
     - A first-repetition flag in TUSER[18]. A cell starts only on
       subcarrier 0 with the flag set, and such a beat also starts the new
       cell when it closes a partial one.
     - Framing case: a repetition that ends early, followed by the rest of the
       occasion and a new first repetition.
   * - 12
     - The covariance was conjugated against the steering vectors, so delays
       were mirrored (paths at 20 and 40 reported at 236 and 216) and the
       later path was reported first.
     - serious
     - Lag sums and recursion use h[i] conj(h[j]); the seed's sign is defined
       in the interface (z_m = exp(-j 2 pi m / 256)).
     - Multipath case with two paths of known, unequal delay and power.
   * - 13
     - The rank test deletes a weak first path for good: with the first four
       unit vectors as the start and a 2^-20 limit, a path 30 dB below the
       main one and one bin earlier is zeroed in the first iteration.
     - serious
     - The start columns are unit vectors 0, 8, 16 and 24, and the drop limit
       is 2^-22, about ten times the residual that 16-bit rounding leaves in a
       dependent column (about 2^-25.4, measured with the model). A first try
       at 2^-26 kept rounding-noise columns at K = 1 and let the energy reach
       50.7, which the model's tests showed.
     - Multipath case with a path 30 dB weaker one bin before the main path,
       against the floating-point reference.
   * - 14
     - The phasor recurrence p[n+1] = p[n] z cannot run at one rotation every
       four cycles: a real product pipelined for 678 ps and the sums take more
       than four cycles, and the next rotation needs the last result.
     - serious
     - Two interleaved chains, p[n] = p[n-2] w with w = z^2, give each
       rotation eight cycles. The interface defines the phasor so.
     - Lane unit bench against the model's phasors; bench runs bit-exact.

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A rising plateau (E = 10, 20, 20, 30) counted as a peak.
     - lesser
     - A peak is greater than the position before and than the first different
       energy after; a plateau counts once, at its first position.
     - Spectrum unit bench with hand-made energies; corner case in the model.
   * - 16
     - About 1,300 SRAM inputs need about 50 ps of hold at FF, about 3,000 to
       4,000 hold buffers.
     - lesser
     - Room at each macro pin edge, and the cell estimate raised.
     - Hold at FF in the first routed run.
   * - 17
     - The kit's models of the macros are unusable (writes OR into the old
       word, or an empty stub).
     - lesser
     - The project's own behavioural models.
     - Used by every bench; a model test.
   * - 18
     - A cell processed before any seed packet reads an unwritten seed table.
     - lesser
     - The spectrum is skipped and the report carries the no-seed status.
     - Framing case with a cell before any seed packet.
   * - 19
     - The plan's accumulator forwards an in-flight write to a read of the same
       word, which no legal beat order reaches.
     - lesser
     - Beats of a repetition arrive in ascending order, so a word is read
       again no sooner than 16 cycles after its write; no forwarding path is
       built, and a beat out of order is a framing error.
     - Framing case with an out-of-order subcarrier index.

Eight-lane floorplan
--------------------

At LANES = 8 the design is 1.7 times the plan's cell estimate, so the lane
slots, the SUB pair's place and the spectrum region were redrawn (the
specification, section Floorplan). The changed plan was reviewed again by a
reviewer who had only the requirements, the original plan and the changed
floorplan with its figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - 141,632 synthesized cells in one level is 1.29 times the 110,000 that
       the sign-off command was known to fit on the build machine.
     - serious
     - None to the design. The whole sign-off run is made at two jobs, with
       its peak memory measured; hardening the lanes as a level of their own
       stays the fallback.
     - Run r010 (whole sign-off at LANES = 8, peak memory and time) and r012.
   * - 21
     - The outline is sized at 62.0% of the die, which is 63.2% of the core
       that the layout tool reports, and leaves out the tree, repair and hold
       buffers.
     - serious
     - None. The specification measures utilization over the die and states
       the core figure; the buffers are bounded by the routed design's own
       check (at most 67% of the die).
     - Floorplan target check on the routed design (runs r011 and r012).
   * - 22
     - With lane regions closed to other cells, a COV bank's wrapper (output
       register, enable gate, hold buffers) has no legal site within 35 to
       75 um of its pins.
     - serious
     - Each bank's wrapper joins its lane's region, so its output register
       stands in front of the pins.
     - Placed COV-to-lane slack +66.9 ps (run r011, group local_operand).
   * - 23
     - Regions closed to every other cell also shut out the clock, repair and
       hold buffers of later steps, which are legalized into the 4 um spine
       gap.
     - serious
     - The regions hold the lanes for global placement only and are removed
       right after it.
     - Run r011: skew at SS 85.2 ps with the regions kept, 34.8 ps without.
   * - 24
     - The broadcast reaches 148 um to a slot's centre and 198 um to its far
       corner, beyond the plan's 140 um, with no room for repeaters inside
       the slots.
     - serious
     - None beyond item 23: with the regions removed the spine is buffered
       where needed. The spine register fallback of the plan was not needed.
     - Placed spine slack +106.3 ps (run r011, group spine_digits); setup at
       sign-off (run r012).
   * - 25
     - The 62 um bound is loose while the regions hold the lanes, and a
       lane's operand registers could stand far from the bank without moving
       the centre much.
     - lesser
     - None. The regions are removed after global placement, so the bound is
       what holds the lanes afterwards; the operand registers' timing is read
       by their own path group.
     - Floorplan check and its fault case (lane 5 moved 60 um west); path
       group local_operand.
   * - 26
     - The covariance builder and the subspace unit, with no region, spill
       into the south strip beside the stream pins, which the plan kept for
       the streams.
     - lesser
     - None yet. The port budgets are met, and the strip is listed as a
       weakness in the README.
     - Port budgets at sign-off (run r012).
   * - 27
     - The port table of the plan gives 235 signal pins, not 236.
     - lesser
     - No fault: TUSER has 19 bits (interface, section Ports), one more than
       the plan's table.
     - Pin check against the pin-order file.

Release 1.6 power plan
----------------------

The plan's section on power recovery was reviewed once, from the
requirements, the plan, the shipped specification and RTL of the SRAM
wrappers, the kit's SRAM Liberty and two run records. The reviewer worked
cases by arithmetic and ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The gate cell alone gives about 300 ps of slew on the 25 fF macro
       clock pin, and with a driver after it the gate's clock pin leads the
       macro's by about 70 ps at SS. The enable then has that much less
       setup, and a tree that balanced the gate as an ordinary sink would
       clock the macro 35 to 50 ps late, which cost release 1.1 thousands of
       hold buffers.
     - serious
     - The buffer of run r021 follows the gate, and the gate's feed is chosen
       so that the macro pin keeps its lead on its neighbours. The gate's
       enable is the request, ahead of the stall and of any hold buffer on
       the macro enable. Before the RTL change the slack at all 15 gates was
       reported on release 1.5's layout; none was short, so no local register
       was added.
     - ``make gate-enable-slack`` on release 1.5 (40.1 ps or more at a lead
       of 72 to 85 ps); ``make gate-slack`` on the new layout; the clock
       gating checks at sign-off (run r033); hold buffers against release
       1.5's 1,281.
   * - 29
     - A gated macro gets no edge, so the models stop marking a stale output
       X: with the stall in the gate's enable, a wrapper that reloads from
       the macro after a stall would pass.
     - lesser
     - The gate's enable is the request without the stall, so a stalled
       request still clocks the macro with its enable low. The wrapper's unit
       bench adds models whose read data lasts one cycle of the free clock.
     - ``make test-sram-faults``: a hold skipped when no request waits passes
       the kit's models and fails the strict ones. At the top only the ACC
       banks see a stall that begins on a read (``make test-stall-reads``,
       listed as pending), because the stall rises only in REPORT.
   * - 30
     - A target of 90 mW would pass with macro gates left open: three COV
       gates stuck open add about 9 mW to an estimate of 77 mW.
     - lesser
     - The target is 80.0 mW.
     - The goal ``power_mw`` in the sign-off configuration, and each macro's
       clock-pin power against its enabled cycles in run r033's record.

Defects of release 1.6
----------------------

Three function defects were found in release 1.6 after its sign-off run, each
with a failing input worked through the interface and the RTL. They were
mended together in release 1.7, which was laid out anew.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A seed packet whose last beat arrives as a cell's subspace phase ends:
       the decoder set the seed-loaded flag before the beat's four table
       writes, the sequencer entered the spectrum on it, and the table port
       then belonged to the spectrum, so the writes still pending were lost.
       The cell read old seeds, and every later cell kept them.
     - serious
     - The flag rises with the last of the four writes, so a spectrum that
       starts on it reads the whole table. A cell processed while the packet
       completes gets the whole table or no seeds (interface, section Seed
       packet).
     - ``make test-seed-race``: the last beat swept over 61 delays around the
       start of the spectrum; release 1.6's RTL fails at four of them.
   * - 32
     - With the source holding a beat and the sink ready, ``rst_n`` low for
       three cycles: in the internal reset's first cycle ``s_axis_tready``
       or ``m_axis_tvalid`` was still 1, because both registers were cleared
       by the internal reset itself, so a beat moved while the logic behind
       it was in reset.
     - serious
     - Both registers are also cleared from the reset pipeline's second
       stage, one cycle ahead of the units.
     - The bench's two reset runs, with the settle time of the interface
       (three cycles).
   * - 33
     - Two clean paths whose delays differ by a multiple of 32 positions
       (85 and 117, 173 and 237): entries 0, 8, 16 and 24 of their steering
       vectors share one phase ratio, so the four start columns had rank one,
       Gram-Schmidt dropped three of them for good, and the earlier path was
       never reported.
     - serious
     - The start copies columns 0, 7, 16 and 25, whose spacings include odd
       ones, so two paths at any separation give a start of rank two. In the
       model no separation from 3 to 200 positions loses the earlier path.
       After one iteration more cells of rank two keep a column of rounding
       residue and pass an energy of 32 (interface, section Orthogonal
       iteration).
     - The bench case ``separation`` (two paths 32 and 64 positions apart,
       the earlier weaker); the multipath case's weak-path rows.

Defect of release 1.7
---------------------

One function defect was found in release 1.7 after its sign-off run, with a
failing input worked through the interface's arithmetic. Its mend changes the
orthogonal iteration, so the mend was reviewed once from the interface, the
model and the subspace unit's RTL. The reviewer worked cases with the model
and by reading the RTL, and ran no flow. Release 1.8 carries the mend and was
laid out anew.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Four clean paths, the earliest 6 dB weaker, at offsets 0, 32, 64 and
       96 (also 0, 16, 32, 48 and 0, 57, 142, 199): start columns 0 and 16
       are proportional for paths on a grid of 16 positions, or the start is
       nearly singular, Gram-Schmidt dropped a column, and the dropped column
       stayed zero. The subspace held three paths and the first path was 41
       for 9.
     - serious
     - A dropped column is copied again in the next product from column
       (j_c + t) mod 32 of R16, so a path that the start left out enters in
       a later iteration (interface, section Orthogonal iteration). A cell of
       one iteration keeps its start.
     - The bench case ``four_paths`` (``make test-four-paths``); the model's
       tests of four-path cells; ``make test-start-sweep`` over the 528
       nearly singular delay sets.
   * - 35
     - Review of the mend: in a cell of one to three paths a copy holds only
       rounding residue and noise, near the drop limit of 2^-22. A copy that
       passed the limit raised the energy above 32, or grew into a noise
       direction whose sidelobe became the first path (N = 36, one
       repetition, paths at 90.26 and 121.56, 30 dB: first path 2 for 90, at
       2 to 15 iterations). About 3 to 5 of 1,000 random cells.
     - serious
     - A kept copy is checked in the next product against the largest
       column energy, and a copy kept late gets one more product (row 37).
       The limit of 2^-16 that release 1.8 gave a copy instead lost weak
       paths.
     - Two cells of the ``four_paths`` case and the model test of the same
       cells, both failing with the copy held to 2^-22 and no check; the
       subspace unit bench's residue case.
   * - 36
     - Review of the mend: a path lost by the start recovers only while its
       copy carries it above the limit, so an earliest path 32 dB below three
       others on a nearly singular start stays lost; at N = 32 the
       covariance has rank two; a cluster of four paths 3 positions apart
       reports the second position. Each case fails without the copy too.
     - lesser
     - The interface states the bounds as a table of N, iterations and
       power below the strongest path, with 5 positions between paths
       (row 37).
     - ``make test-start-sweep`` at 12 to 25 dB below, and the first path
       wherever the paths are 5 or more positions apart.

Defect of release 1.8
---------------------

One function defect was found in release 1.8, with failing inputs worked
through the interface's arithmetic. Its mend changes the orthogonal iteration
again, so the mend was reviewed once from the interface and the model by a
reviewer who had no part in it. The reviewer worked about 35,000 cells with
the model, ran no RTL simulation and no flow, and found rows 38 to 43.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - Four paths whose start is singular or nearly so, the earliest 25 dB
       below the other three (offsets 57, 142 and 199: first path d + 57; 8,
       24 and 32: d + 8; 11, 42 and 62: d + 11), or 22 dB below at two
       iterations; and at N = 36, four paths 8 to 32 positions apart with
       the earliest 6 dB below, where five snapshots make the start drop a
       column (first path 74 for 76). The copy held to 2^-16 kept the weak
       path only within about 20 dB.
     - serious
     - A copy keeps the start's limit of 2^-22. A kept copy is checked in the
       next product: it is dropped when the level of its residual energy
       (bit length plus twice the column exponent) lies 22 or more below the
       largest level of E0, so copies of residue and noise stay out. A copy
       kept in the last configured product, or kept in the one before and
       kept again, gets one more product, which copies nothing. The
       interface gives the ranges by N and iterations (interface, section
       Orthogonal iteration).
     - Five cells of the ``four_paths`` case; the subspace unit bench's copy,
       held and residue cases; the model's tests of weak earliest paths and
       of the extra product; ``make test-start-sweep`` at 22 and 25 dB on
       the 415 resolved singular sets and 400 random sets. Each fails on
       release 1.8's RTL or model. A sixth cell and its model test, 28 dB
       on offsets 32, 64 and 96, pass on both.
   * - 38
     - Review of the mend: a copy of noise in a cell of fewer than four paths
       is checked only once, one product after it is kept, while it can still
       lie 21 or 22 bits below the largest level, and it then converges to a
       noise vector. Two paths at 164.16 and 189.01 (1.6 dB apart), N = 36,
       one repetition, 30 dB SNR, 4 iterations, LANES = 4: first path 49 for
       164. In 21,870 random cells of one to three paths at N = 36 to 64 the
       copies made 3 first paths wrong and 4 right against arithmetic without
       copies, at a threshold of 8.0.
     - lesser
     - None in release 1.9. In release 1.10 the probe replaced the check and
       judges every column 1 to 3 after the last product (row 44); the cell
       above was not run again, because its draw was not kept.
     - ``make test-start-sweep``'s 1,000 cells of one to three paths, which
       hold the count of wrong first paths where the float reference is right
       to release 1.9's 21 (release 1.10: 8).
   * - 39
     - Review of the mend: the extra product acts as one more iteration on
       start columns that hold noise, even when its check drops the copy.
       One path at 144.02, N = 36, 25 dB SNR, 2 iterations, LANES = 6,
       threshold 16.0: first path 59 for 144.
     - lesser
     - None in release 1.9. In release 1.10 the extra product follows a copy
       kept in one of the last three configured products, below eight
       iterations only; the cell was not run again, because its draw was not
       kept.
     - Not covered by a test.
   * - 40
     - Review of the mend: the energy passes 32 + 512 LSB after more than one
       iteration, in 587 of the 21,870 cells, 574 of them without copies as
       well (33.94 at two iterations, one path at 159.5, N = 36); copies
       alone raised it in 13 (33.64).
     - lesser
     - None; the interface no longer limits the overshoot to one iteration.
     - ``test_copies_of_residue_stay_out`` holds the bound on the case's two
       residue cells only.
   * - 41
     - Review of the mend: the first table of ranges promised 15 dB at N = 36.
       Four paths 5 to 8 positions apart fail in up to 33 of 240 cells at
       15 dB there and in 6 of 480 at 0 and 6 dB. The fourth eigenvalue of
       such a cluster can lie more than 33 dB below the largest while every
       path is clear of the noise, and the check then drops the held copy of
       a real path (delays 247, 255, 261, 268, the third 15 dB below, 8
       iterations: E 1.96 at 261, 31.79 with the copy and no check).
     - serious
     - Release 1.10: a dropped column is copied as a unit vector and a probe
       of what the subspace leaves out decides which columns stay (row 44).
       The interface states a range at N = 36 to 47.
     - The six tight-cluster cells of ``four_paths`` and the model's tests;
       ``make test-start-sweep``'s clusters at N = 36, 40 and 44 against the
       float reference; the four-path case's N = 36 cell.
   * - 42
     - Review of the mend: the interface and the model disagreed on the extra
       product. The model counts a kept copy in column 0 as held, which the
       interface excluded, and the interface called the start columns copies,
       which read literally gives every one-iteration cell a second product.
     - lesser
     - The interface defines a copy (products 1 to T - 1) and a held column as
       the model and the RTL do; only the level check skips column 0. Release
       1.10 has no held column: the extra product follows a copy kept in one
       of the last three configured products.
     - The model's tests of the extra product; the subspace unit bench's held
       case.
   * - 43
     - Review of the mend: paths exactly 5 positions apart (offsets 0, 5, 10,
       15) at two or three iterations and LANES = 6 give a first path one
       position late at N of 44 or more (203 for 202 at N = 64, 52 for 51 at
       N = 256). Every form of the arithmetic does, release 1.8 too; the
       float reference finds the true delay.
     - lesser
     - None; stated in the interface.
     - Not covered by a test.

Defect of release 1.9
---------------------

One function defect was found in release 1.9, with failing inputs worked
through the interface's arithmetic: four clean paths 5 to 8 positions apart at
N = 36 lost their fourth path (row 41). The mend changes the orthogonal
iteration again and adds a probe, so it was reviewed once by a reviewer who
had no part in it, from the interface, the model and the RTL. The reviewer
wrote an implementation from the interface's text alone and compared it with
the model on 900 cells, ran about 7,000 model cells against release 1.9's
model and the float reference, and ran the bench on 18 cells at LANES = 8 and
4, and found rows 45 to 48.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - Four paths 5 to 8 positions apart at N = 36, clear of the noise: the
       fourth eigenvalue lies 37 to 43 dB below the largest, a start column
       or copy keeps the fourth path with 2^-24 to 2^-29 of its energy, and
       the check of a held copy cannot tell it from noise. Paths of 6,000 at
       66, 73, 78 and 83 (one repetition, window 34, 8 iterations, threshold
       8.0): first path 69.
     - serious
     - A dropped column is replaced by a unit vector, which the product after
       it multiplies by R16; the probe's reference decides which of columns 1
       to 3 stay (interface, section Orthogonal iteration; run r045).
     - Cells 14 to 19 of ``four_paths`` (each fails on release 1.9's RTL);
       the model's tests of the six cells; ``make test-start-sweep``'s
       clusters.
   * - 45
     - Review of the mend: in noiseless one-path cells of five or more
       iterations the rest of the probe's first product kept less than 2^-22
       of the product and was dropped, the reference fell to 0 and no column
       was dropped. One path of 6,000 at 36, N = 256, 5 iterations: first
       path 20; 54 of 1,740 such cells wrong that release 1.9 got right.
     - serious
     - The probe's rest is normalized unless it is zero (``3f56ab7``): none
       of 600 such cells is wrong that release 1.9 gets right.
     - ``test_probe_rest_is_normalized`` (one path at 36, N = 256, 5
       iterations, and at 185, N = 48, 15 iterations), which fails with the
       drop test.
   * - 46
     - Review of the mend: a weak earliest path 24 to 28 dB below three
       paths at SNR 22 to 32 dB lies 19 to 21 bits below the largest E0 and
       4 to 5 bits above the reference, and the noise margin dropped it.
       N = 64, 8 iterations, paths at 133, 151, 183 and 217, the first
       27.5 dB below, SNR 25.3 dB: first path 151; 21 of 400 clear cells
       wrong against 1 for release 1.9.
     - serious
     - A column within 22 bits of the largest E0 is kept (``3f56ab7``): 1 of
       400 wrong.
     - ``test_probe_keeps_a_column_near_the_largest``; the table's sweep at
       25 and 28 dB (interface).
   * - 47
     - Review of the mend: a noise column is taken for the rounding floor. A
       reference 32 bits below the largest E0 with one column near it gets
       the small margin. N = 40, 8 iterations, paths at 41, 128 and 161 (0,
       5.8 and 7.9 dB), SNR 37.6 dB: first path 19 for 41.
     - lesser
     - None; in the reviewer's 600 cells of one to three paths the change
       was wrong in 3 that release 1.9 got right (the float reference is
       wrong in each) and right in 26 that release 1.9 got wrong. Stated in
       the interface.
     - ``make test-start-sweep``'s bound on cells of one to three paths.
   * - 48
     - Review of the mend: the specification said that a unit copy takes as
       long as any other column and that the workload's cells are the
       longest of eight iterations. A unit copy is 4 ops in its own product,
       so a cell with no dropped column takes longer: 17,518 cycles at
       N = 1,024 against the workload's 17,460.
     - lesser
     - The specification's cycle budget states the longer cell (run r045).
     - The bench's workload figure; the longer cell was run once.
