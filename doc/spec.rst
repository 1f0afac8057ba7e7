Surgeonfish-FPE specification
=============================

Surgeonfish-FPE is the super-resolution first-path estimator of the handset
modem's PRS positioning chain. It sums the comb channel estimates of a cell
over its repetitions, builds a forward-backward smoothed 32x32 covariance,
finds a four-column signal subspace by orthogonal iteration, scans 256
steering vectors against it and reports the earliest peaks. The modem has one
instance, which serves every cell of a positioning occasion.

The block is one flat level, ``fpe`` (top module ``fpe_top``), in ASAP7 at
1.475 GHz (678 ps) at the SS corner, with 15 SRAM macros. Its ports, packet
formats and arithmetic are in the Surgeonfish-FPE interface. This note covers
the implementation: units, memories, pipeline, cycle budget, stall, reset,
clocking, scan, power and floorplan.

Units
-----

=====================  ==================  ====================================================
Unit                   Instance            Function
=====================  ==================  ====================================================
fpe_decoder            u_decoder           beat kinds, framing, configuration, seeds, TREADY
fpe_accumulator        u_accumulator       24-bit sums into one half of the ACC buffer
fpe_sequencer          u_sequencer         phases of a cell, muxes of the shared lanes and banks
fpe_lane_array         u_lanes             LANES complex MAC lanes (fpe_lane), Booth root
fpe_covariance         u_covariance        lag sums on the lanes, recursion, averaging
fpe_subspace           u_subspace          products on the lanes, Gram-Schmidt
fpe_spectrum           u_spectrum          256 delays on the lanes, energies, peaks
fpe_report             u_report            report buffer and output register
fpe_stall              u_stall             next state of the stall
fpe_sram_*             u_*_ram_*           SRAM wrappers with output and hold registers
fpe_clock_gate         (in units)          clock gate around the kit's ICG cell
=====================  ==================  ====================================================

Size
~~~~

At LANES = 8 the whole design synthesized to 141,632 cells, 30,961 registers
and 21,312 um2 of cells (30,600 um2 with the 15 macros) when the die was
fixed. Release 1.9 synthesizes to 141,724 cells and 31,005 registers,
within 0.2% of that. The accumulator takes the input exponent's bit length
from magnitude bits 13 up, since no lower bit can change the exponent, so
synthesis drops the low bits of the eight magnitude parts (117 registers)
however it treats the rest of the design. A first synthesis of release 1.9's
RTL kept them and placed 62.51% of the frozen die. The plan's estimate
was about 82,000 placed cells and 13,500 um2; the design is 1.7 and 1.6 times
that, and every unit in it serves the function. The breakdown comes from one
synthesis run that keeps the hierarchy of the units below. It gives 144,705
cells, 2.2% more than the flat run, because no logic is shared across unit
edges; the registers are the same 30,961.

=========================  =====  ============  =========  ==========  =========
Unit                       Count  Cells each    Registers  Area (um2)  Share
=========================  =====  ============  =========  ==========  =========
lane (fpe_lane)            8      8,903         1,776      1,319       49.2%
lane array, outside lanes  1      1,547         143        177         1.1%
covariance builder         1      26,800        7,836      4,310       18.5%
subspace unit              1      30,154        4,308      4,068       20.8%
spectrum and peak unit     1      3,200         598        443         2.2%
accumulator                1      4,117         1,105      601         2.8%
decoder                    1      1,729         587        257         1.2%
sequencer                  1      950           162        128         0.7%
report buffer              1      646           334        130         0.4%
SRAM wrappers, no macros   15     4,302 in all  1,677      675         3.0%
=========================  =====  ============  =========  ==========  =========

The SRAM wrapper row counts the wrappers' own registers and gates, not the
macros. Against the plan's shares, the subspace unit and the covariance
builder are each about three times larger: the subspace unit's two complex
MACs, per-column exponents and drain, and the builder's 2,560-register lag
chain and two recursion multipliers at 40 bits.

A cell is processed in four phases, one after the other:

1. LAG. The covariance builder reads the cell's sums from its ACC half,
   scales them to 16 bits by the input exponent and feeds the lanes. The
   broadcast operand is h[k]; the lane-local operand h[k+j] moves along a
   chain from lane to lane. Lane l computes lag LANES p + l in pass p.
2. REC. The builder forms the other 496 entries of the upper triangle by the
   shift recursion on two complex multipliers of its own, finds the block
   exponent from the diagonal, averages each entry with its forward-backward
   partner on the same diagonal and writes the full Hermitian matrix to the
   COV banks. The ACC half is handed back once it has been read for the last
   time.
3. ITER. The subspace unit runs the configured iterations. Each product
   R V runs on the lanes column by column; lane l holds four rows in its four
   accumulators while the column entry V[j][c] is broadcast. The product is
   drained from the lanes' shadow registers, scaled by its column exponent
   and written to the free SUB bank. Modified Gram-Schmidt then runs on two
   complex MACs of the unit, with both SUB banks in use. A column that it
   drops is replaced in the next product by a unit vector, which the drain
   writes in place of what the lanes loaded. After the last product, the
   probe runs two one-column products of a unit vector made orthogonal to the
   subspace, each followed by its projection on the four columns, and columns
   1 to 3 that do not stand clear of it are written to zero.
4. SPEC. Lane l scans delay (window + LANES b + l) mod 256 in batch b. It
   rotates its own phasor from its seed while the subspace entries are
   broadcast. The spectrum unit drains the four column sums of every lane,
   forms the energies in search order and finds the peaks.

Processing of a cell starts when its repetitions have all arrived and the
previous cell's spectrum has ended. The next cell sums into the other ACC half
meanwhile.

Memories
--------

================  =================  =====  ================================================
Instances         Macro              Count  Contents and address map
================  =================  =====  ================================================
u_acc_ram_0..3    fakeram_256x128    4      ACC buffer, halves (0,1) and (2,3). Word w of a
                                            half holds subcarriers 2w and 2w+1 as 24-bit
                                            complex values in bits [47:0] and [95:48]; it is
                                            in bank w mod 2 at address w div 2. A beat with
                                            first subcarrier k0 is one word in each bank at
                                            address k0/4.
u_cov_ram_0..7    fakeram7_128x64    8      Covariance A[i][j] (24-bit complex) in bank
                                            i mod 8 at address 32 (i div 8) + j.
u_sub_ram_0..1    fakeram7_128x64    2      Subspace and product columns, two 16-bit
                                            complex entries a word: column c, rows 2k and
                                            2k+1 at word 16c + k. The bank that holds V
                                            alternates; Gram-Schmidt uses both. The
                                            probe's vector is read from word 64 of bank 0.
u_seed_ram        fakeram7_256x32    1      Seed z_m (Q2.14 complex) at address m.
================  =================  =====  ================================================

Each SRAM wrapper registers the macro output (the bank output register) and
keeps an unstalled hold register beside it. The macro's output is valid only
in the cycle after a read. When a read has just been performed and the stall
is set, the hold register saves the output, and the output register loads it
when the stall ends. A stream of reads in consecutive cycles therefore keeps
every word across a stall that starts at any cycle. The macro's enable is the
request and not the stall, so no request is performed while stalled.

Each wrapper also gates its macro's clock with fpe_clock_gate. The gate's
enable is the request alone and its test enable is ``scan_en``, so a macro is
clocked in every cycle with a request, stalled or not, and in no other cycle
of ``func``. A gated cycle has no read, so the rule above that the output is
valid only in the cycle after a read is unchanged. The stall is left out of
this gate's enable on purpose:

- A stalled request still clocks the macro, with its enable low. The stall
  therefore acts at the SRAM enables exactly as at every other enable, in the
  cycle after its register, and the gate adds no path from the stall copy.
- The behavioural models give X after an edge with the enable low. With the
  stall in the gate, a stalled macro would get no edge and keep its last
  word, so a wrapper that took that stale word after a stall would pass the
  bench.
- The workload has no stall, so leaving it out costs no power there.

In ``shift`` the gates are open and the macros are clocked with their enables
low, as before.

The kit's simulation models are not used. The project's own behavioural
models (tb/models) overwrite on a write and give X on the output when the
macro was not read at the previous edge of its own clock. A gated macro gets
no edge and keeps its output, so the wrapper's unit bench also uses models
whose output is X from the next cycle of the free clock after a read.

Pipeline
--------

From a COV or SUB read address to a lane accumulator update takes seven
edges:

====  ===========================================  ==========================================
Edge  Broadcast operand (SUB bank)                 Lane-local operand (COV bank)
====  ===========================================  ==========================================
1     address register to the macro                address register to the macro
2     bank output register at the spine root       bank output register beside the bank
3     lane operand register (Booth digits)         lane operand register, R rounded to 16 bits
4     partial products, first two 4:2 levels       (both operands) carry-save register
5     remaining compression                        (both operands) carry-save register
6     carry-skip addition                          (both operands) product register
7     accumulator update                           (both operands)
====  ===========================================  ==========================================

The broadcast operand is Booth-encoded once at the spine root, after the phase
multiplexer, and the digits are registered in every lane. In each lane the real
part of the complex product comes from one compressor tree over both real
products, and likewise the imaginary part. A conjugate or a subtraction is a
sign choice of the Booth digits, so -32768 is never negated. The lane's four
accumulators (40-bit complex, saturating) each have a shadow that takes the old
value when a pass clears the accumulator, so a finished pass drains while the
next one runs. The multipliers follow the reference paper on a high-speed
low-power multiplier (sections Wallace tree structure and Adder architecture).

Each lane also has a rotation multiplier, one real 16x16 product a cycle. The
phasor recurrence runs as two interleaved chains, p[n] = p[n-2] w with
w = z^2, because a rotation takes more than four cycles through a multiplier
pipelined for 678 ps; with two chains each rotation has eight cycles.

Cycle budget
------------

One cell of N = 1,024, 8 iterations and 256 delays at LANES = 8 (the plan's
lane count; the budget scales with 1/LANES for LAG, products and SPEC):

=========  ===========================================================  ======  ========
Phase      Work                                                         Budget  Measured
=========  ===========================================================  ======  ========
LAG        4 passes of K = 993 products, chain fill and drain           4,050   4,030
REC        diagonal 0 for the exponent, 528 entries, averaging and      700     622
           writes of 1,024 entries
ITER       copy of 4 columns, 7 products of 4 x 128 ops, 8 Gram-        8,700   8,490
           Schmidt passes of about 414 cycles, the probe's two
           products of 128 ops and three passes
SPEC       32 batches of 128 ops and 4 idle cycles, seed preload        4,300   4,307
other      starts, last drains, report                                  100     about 11
total                                                                   17,850  17,460
=========  ===========================================================  ======  ========

The measured column comes from the unit benches and the workload run of the
bench at LANES = 8 (runs r002, r038, r041 and r045); ITER is the workload's
17,460 cycles less the other phases. The probe adds 1,352 cycles to the
subspace unit bench's 8 iterations (8,549 against 7,197 for release 1.9). A
column that Gram-Schmidt dropped is copied in the next product in 4 ops a pass
instead of 128, so the workload's cells of two paths, which drop columns at
the start, are shorter than a cell in which no column drops: two such cells
of N = 1,024 and eight iterations took 17,518 cycles a cell on the bench (run
r045), the longest cell of eight iterations. From eight iterations on no copy
is made in the last two products, so no such cell takes an extra product.
Below eight iterations a copy kept in one of the last three products gets one
more product, about 930 cycles at eight lanes.

The goal is at most 17,850 cycles a cell in the sustained workload. The bench
measures 17,460 cycles at LANES = 8, the default (run r045). At
LANES = 4 release 1.9 took 27,878, and no schedule at four lanes can meet the goal: the
lanes carry about 97,000 complex MACs a cell, at least 24,300 cycles on four.

Stall
-----

The stall is one register that acts in the cycle after it is set, at every
pipeline enable, every clock-gate enable but the SRAM clock gates', and the
enables of all 15 SRAM macros. Its next state is computed in fpe_stall from registers of the report
unit only: stall_next = (buffer occupancy >= 3). The report buffer holds four
beats behind the output register, and at most one beat is written a cycle, so
the beat written in the cycle in which the stall is set still fits.

The next state goes to one copy of the stall register in each unit, lane and
SRAM wrapper, placed among its loads, so the next state has one cycle to
cross the die and each copy has one cycle to reach its enables.
``s_axis_tready`` is a register loaded from the same next state, so no beat is
taken while the pipeline is stalled. Two kinds of register are never stalled:
the SRAM wrappers' hold registers and the report buffer with its output
register. ``m_axis_tready`` drives only the output register's load enable and
the buffer's read pointer (318 ps remain after the 340 ps budget and the
20 ps uncertainty).

Reset
-----

``rst_n`` is registered near its pin and pipelined through two more stages to
the units. The reset is synchronous and clears control state only. While the
internal reset is asserted and in the cycle after it ends, ``s_axis_tready``
and ``m_axis_tvalid`` are low. Their two registers are also cleared by the
second stage, one cycle ahead of the units, because a clear by the internal
reset itself would show only after its first cycle. The interface lists what a
reset clears.

Clocks and scan
---------------

- ``core_clk`` is the only clock. One tree is built from the middle of the
  south edge toward the clusters of clocked cells as they are placed: the
  lanes in their slots and the covariance builder and subspace unit in the
  south-west and south. The centre of the 31,400 clocked cells lies at
  (154, 90) um, 44 um west of the spine, so the tree is not drawn as a single
  trunk up the spine. The SRAM clock gates are taken off before the tree is
  built and hung on the register tree afterwards. Each gate is placed beside
  its macro's clock pin and drives it through a buffer of its own, because
  the gate cell alone would give about 300 ps of slew on the 25 fF pin. The
  timer picks the gate's feed, the input net of the nearest leaf of ungated
  registers or one of the three nets above it, and the buffer's size (BUFx4f
  to BUFx12f), so that the macro pin arrives 4 ps before the median of the
  registers that launch into it and capture its read data. Where no choice
  lands near that aim, the nearest lead of up to 20 ps is taken before any
  lag. The gate's clock pin then leads the
  macro pin by the gate and buffer, 57 to 73 ps at SS in the clock tree
  stage.
- Register banks of 16 bits or more are clock gated by fpe_clock_gate, with
  enable = active and not stalled and test enable = ``scan_en``. The SRAM
  clock gates are the exception: their enable is the request without the
  stall (section Memories).
- Full scan with eight balanced chains on ``scan_in`` and ``scan_out``. Flops
  are swapped to scan flops after the floorplan and stitched after the first
  global placement. The flops behind one clock gate follow each other in a
  chain, because the tree clusters them together and a shift hop inside one
  cluster meets hold without a buffer. In ``shift``, ``scan_en`` is 1 by case
  analysis; in ``func`` it is 0.

Clock tree budget
~~~~~~~~~~~~~~~~~

The skew limit is 60 ps. The tree builder is bounded at 40 ps, which leaves
20 ps for the detailed routes and extraction. The tree is BUFx24 at the root
and BUFx12f, BUFx8 and BUFx6f below, with its wires estimated on M5 (19 ohm/um
rather than the platform's 51), and clusters of at most 24 sinks within
40 um. Insertion is about 262 ps at SS (run r019; 254 ps in run r013), a
third of the period.
The SRAMs need about 50 ps of hold at their inputs at FF. Clocking them a few
picoseconds ahead of their neighbouring registers, rather than on a tree of
their own, keeps that to the hold buffers at their pin edges. The lead is
aimed at 4 ps, because a feed that ends in a long wire arrives up to 12 ps
earlier once routed than the clock tree stage estimates, and an SRAM should
not set the skew at SS. The feeds lie about 34 ps apart, and the buffer
sizes span only about 10 ps, so a pin can miss the aim by up to 12 ps either
way. A pin that trails costs a hold buffer on each of its inputs (241 on
``u_acc_ram_0`` at 6.9 ps behind, release 1.7's first layout), so a lead of up
to 20 ps, half the tree builder's bound, is taken before any lag. When the
branch of the nearest leaf gives no lead at all, the branches of the next
three leaves by distance are tried in turn (release 1.8's first layout left
the SUB pair 3 and 11 ps behind, with 386 hold buffers on the two banks).
Smaller buffers would fill the gaps but give the macro pin 80 to 120 ps of
slew.

Hold is repaired once, in the ECO stage on extracted wires, with margins
added to the SDC's 8 ps hold uncertainty by class of endpoint:

================  ======  =====================================================
Endpoints         Margin  Reason
================  ======  =====================================================
register pins     8 ps    sign-off's parasitics read hold up to 2.9 ps worse
                          than the flow's extraction (0.1% tail), but up to
                          5.5 ps on scan SI pins (run r023) and 6.8 ps on one
                          of release 1.9's first layout (run r042)
SRAM inputs       8 ps    the same difference reaches 7.6 ps on macro pins
input ports       24 ps   8 ps as above, 10 ps for the flow's port reference
                          register at FF, 6 ps for flat timing at the top
output ports      14 ps   8 ps as above, 6 ps for flat timing at the top
================  ======  =====================================================

Flat timing at the modem top reads port paths 4 to 6 ps worse than the block
alone, while paths inside the block keep the block's own tree. The clock tree
and global route stages repair setup only, with margins of 10 and 5 ps for
the wires still to come, and the ECO's hold repair keeps 20 ps of setup
slack.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers. An
input of the input stream leaves 678 - 270 - 20 = 388 ps (period, budget,
setup uncertainty) for its path to the first register, less that register's
setup time, and an output of the report stream leaves 678 - 340 - 20 = 318 ps
from the clock to the pin. The report stream's TREADY has the same 318 ps and
drives only the output register's load enable and the read pointer. The
ports' own timing, as the hand-off models give it, is in the integration
notes.

Power
-----

We measure power at TT on the sustained workload, the bench run
``+case=workload`` (38,708 cycles: the reset, two cells and the bench's quiet
tail). Release 1.5 draws 120.81 mW there, 3,170 nJ in 26,244 ns (run r031).
The sign-off command's activity comes from a simulation of the routed netlist
without cell delays, so glitch power is left out. The SRAMs have typical views
only, and the command adds the fixed figures of section Power grid to each
macro, so every macro figure below is an estimate. ``make power-breakdown``
splits the command's power folder by kind of cell and by unit, and fails when
its sums leave the command's figures by more than 0.5%.

==========================  ======  =============================================
Release 1.5 (run r031)      mW      Note
==========================  ======  =============================================
total                       120.81
macros                      79.04   clock pins 59.51, fixed figures 17.50,
                                    leakage 1.93, other pins 0.10
clock buffers               9.02
clock gates                 1.46    409 gates
registers                   15.60   30,961, of it about 11.0 at the clock pins
combinational               15.68   gates 13.45, repair buffers 1.79, hold and
                                    port buffers 0.43, spares 0.02
internal, switching         84.75   16.33, both without the fixed figures
leakage                     2.22
==========================  ======  =============================================

The kit's Liberty charges 1.345 pJ on each rising and each falling edge of a
macro's clock pin, in every state, so an ungated macro draws 3.97 mW at
1.475 GHz whether it is enabled or not. With the macros' clock pins, the clock
network and the pins that it drives take 81.0 mW, two thirds of the total.

By unit, a register belongs to the unit of its name and a gate to the unit
whose registers alone reach it (the cones of the unit floorplan):

===========================  =========  ==========  =====  ======  ======
Unit (run r031)              Registers  Of it       Gates  Total   Share
                                        clock pins
===========================  =========  ==========  =====  ======  ======
lanes (8)                    10.71      7.07        13.23  23.94   19.8%
subspace unit                2.05       1.92        0.76   2.81    2.3%
covariance builder           0.95       0.67        0.92   1.87    1.5%
SRAM wrappers (15)           0.52       0.28        0.34   0.87    0.7%
decoder                      0.34       0.24        0.48   0.81    0.7%
accumulator                  0.49       0.36        0.27   0.76    0.6%
spectrum and peak unit       0.26       0.24        0.08   0.34    0.3%
lane array, sequencer,       0.28       0.27        0.07   0.35    0.3%
report
gates of several units                              0.98   0.98    0.8%
clock buffers                                              9.02    7.5%
macros (estimate)                                          79.04   65.4%
===========================  =========  ==========  =====  ======  ======

Gates include each unit's clock gates. The registers' clock-pin share is an
estimate, from the internal energy per clock transition of the registers that
hold still in the workload (0.61 fJ for an RVT SDFHx1).

Macro enables
~~~~~~~~~~~~~

``make power-enables`` runs the workload on the RTL and counts each macro's
enabled cycles. The steady window is one period of 16,166 cycles, cell 1's
processing, with one cell's accumulation added for the ACC banks as in a
sustained stream. The whole run is the window of the sign-off activity.

==========  =======  ======  ======  ======  =========  ============
Macros      Steady   Steady  Writes  Reads   Run share  Plan
            enabled  share
==========  =======  ======  ======  ======  =========  ============
ACC, each   2,918    18.0%   1,024   1,894   15.1%      15 to 18%
COV, each   3,728    23.1%   128     3,600   19.3%      about 24%
SUB 0       6,464    40.0%   1,024   5,440   33.4%      at most 71%
SUB 1       2,048    12.7%   768     1,280   10.6%      at most 45%
seed table  256      1.6%    0       256     2.0%       about 2%
==========  =======  ======  ======  ======  =========  ============

SUB 0 holds V through SPEC in the workload. The seed table is written once,
before cell 0, so a stream that sends seeds with every cell adds 1.6% to it.
Gated on its request, a macro's clock pin draws 3.97 mW times its share: the
15 clock pins fall from 59.51 mW to 12.34 mW in the steady window and to
10.33 mW over the run, which would bring the workload to about 71.6 mW before
the gates' own power. The saving is what the fakeram views count.

Idle logic
~~~~~~~~~~

We looked for registers and operands that toggle while their unit is idle
(run r031 per instance, phases from the simulation):

- The lanes' MAC pipeline (4,240 registers, 4.58 mW at the clock pins) is
  clocked on 23,410 edges of the run, all within LAG, ITER and SPEC, and its
  inputs change exactly as often as its outputs, so its operands move only
  when taken. The rotators are clocked within SPEC.
- The lag chain is clocked on 128 edges of the run (0.03 mW), and the
  register that feeds the lanes within LAG.
- The subspace MACs' operand registers are clocked on 4,096 edges, within
  ITER.
- Registers without a clock gate are clocked on every edge: 2,166 of them,
  3.82 mW at their clock pins, and 1,483 of these hold still. The largest
  groups are 628 registers of the Gram-Schmidt unit (1.10 mW, 0.69 mW of it
  outside ITER) and 302 of the covariance builder (0.53 mW, 0.40 mW outside
  LAG and REC).
- The lanes' four accumulators share one adder, so each accumulator's D
  inputs move with the other three (0.19 transitions a cycle against 0.04 at
  its outputs, 0.45 mW of internal power). The recursion's operand stores
  see every chain value at their D inputs (0.21 mW).
- The decoder's input register sees the bench's random data while TVALID is
  low (0.39 mW), which the modem's stream need not show.

So no clock gate's enable and no operand load was narrowed in release 1.6:
the lanes, the lag chain and the subspace MACs are already clocked only in
their phases. The ungated registers are the largest idle power left, about
1.1 mW outside their units' phases. Gating them would add clock gates to
units that have none on those registers, a change of structure that the
plan does not make, and the workload meets its target without it.

Power grid
~~~~~~~~~~

- Rails on M1 and M2, straps on M5, M6 and M7 (also across the macros, whose
  supply pins are on M4), a mesh on M8 and M9.
- The grid as built (flow/pdn.tcl): rails of 0.018 um on M1 and M2 along the
  rows, M5 straps of 0.12 um at a 5.4 um pitch, M6 straps of 0.288 um at
  2.7 um, M7 straps of 0.544 um at 5.4 um, and M8 and M9 straps of 1.7 um at
  5.4 um, 1 um apart (pitches are for one VDD and one VSS strap).
- Over each COV bank and the seed table, with a 2 um halo, a macro grid puts
  M5 straps at 1.08 um, M6 at 1.35 um and M7 at 2.7 um, with vias from the
  macro's M4 bars up to M8. The ACC and SUB banks keep the core straps, whose
  M5 joins their M4 bars. The ACC banks are left out because the accumulator's
  nets cross them on M6, and a dense grid there left the router with
  violations it could not clear (run r018).
- M8 and M9 carry no signals, so their straps are as wide and as close as the
  rules allow. M9 is thin (0.4 ohm a square), and with straps of 1.6 um at
  10.8 um the bump model below dropped 4.0% on VDD at the north-east macros,
  which lie farthest from a VDD bump.
- For static IR drop we assume VDD and VSS bumps of the modem top on
  interleaved 50 um grids over the block, each fed on the M9 straps under its
  pad, and macro powers of 2.0 mW for each 256x128, 0.9 mW for each 128x64 and
  0.5 mW for the 256x32. The limit is 3% for each rail, shared with the
  modem top's own grid. The block keeps its drop at 2.4% or less on each
  rail, so that at least a fifth of the limit (0.6%, 4.2 mV) is left to the
  top. The grid as built drops 2.30% on VDD and 1.32% on VSS (run r019).
- The sign-off analysis adds the macro powers above to each macro's power
  from its Liberty view at the workload's activity (about 4.1 mW, nearly all
  clock pin power, for every macro size). So each COV bank draws 5.0 mW
  there, not 0.9 mW, and the macros draw 79 of the 121 mW. The block's
  figures are therefore pessimistic for the macros.
- The worst drop of VDD lies at the east COV banks, 50 um east and 42 um north
  of the nearest VDD bump. Most of it comes from the macros' own current. In
  the placement estimates of run r018, the cells' current alone gives COV
  bank 4 about 2 mV of its 15.6 to 18.9 mV.
  The straps that carry that current east and north (M6 and M7) and the many
  short paths from the M4 bars up to the mesh are what the grid adds there.

Bump model
~~~~~~~~~~

The modem top's bumps are not placed yet, so the static IR analysis uses a
model of them. Each rail has its bumps on a 50 um grid centred on the die, and
the VSS grid is shifted by half a pitch (25 um) in x and in y from the VDD
grid. On the 292.5 x 182.8 um die that gives 5 x 3 bumps a rail:

====  ===================================  =====================
Rail  Bump centres x (um)                  y (um)
====  ===================================  =====================
VDD   33.7, 83.7, 133.7, 183.7, 233.7      28.9, 78.9, 128.9
VSS   58.7, 108.7, 158.7, 208.7, 258.7     53.9, 103.9, 153.9
====  ===================================  =====================

We take each pad as 16 um square. A pad feeds every M9 strap of its own rail
that runs under it (three, as the straps of a rail are 5.4 um apart) at
points 4 um apart along the strap, five points a strap. The sign-off
configuration lists these points under ``[power]``. They are written by
flow/bumps.py from the routed DEF, and ``make bumps`` fails when the grid has
moved away from them.

Floorplan
---------

The die is a 1.6:1 rectangle with the long edge to the south, sized for 62%
utilization (standard cells plus macros over the die). The macros take
4 x 1,404.5 + 10 x 361.2 + 351.1 = 9,581 um2. The plan's estimate of
13,500 um2 of cells would have given a die of about 244 x 153 um.

The die was derived from the synthesized cell area at RTL freeze and is now
fixed in the floorplan script. At LANES = 8 synthesis gives 21,312 um2 of
cells, and the scan swap adds 2,257 um2 (every DFFHQN counted at the size of
its SDFH twin). So the die is (21,312 + 2,257 + 9,581) / 0.62 = 53,468 um2,
which at 1.6:1 gives 292.464 x 182.790 um after snapping to rows and sites
(5,376 sites by 669 rows inside the margin, 53,459.5 um2, aspect 1.6000,
utilization 62.01%). The core is inset 1.08 um on every side, so the same
cells fill 63.2% of the core.

The floorplan stage reports the utilization that the present netlist gives
inside the fixed die, with the same scan twins and macros, and the floorplan
check fails it, spare cells included, above 62.8%. The bound was the target
plus the half point that snapping to rows and sites allowed when the die was
derived, because the routed design of the frozen netlist filled 66.65% of
the die against the routed bound of 67%. The routed design of release 1.9
fills 65.15% for a netlist at 62.47%, so the bound moved to 62.8% with the
probe of release 1.10 (62.64%), which keeps about 1.5 points to the routed
bound. A netlist about 1% larger in cell area than the frozen one still
fails. Synthesis at LANES = 10 gives 67.58% and fails.

Macro positions (lower-left corners in um):

===================  =============  ======  =========================================
Macros               x              y       Orientation and pins
===================  =============  ======  =========================================
ACC 0, 1, 2, 3       1.1, 35.7,     97.7    MY, R0, MY, R0: two facing pairs, flush
                     52.7, 87.4             north and west
COV 0 to 3           104.4          160.1,  MY, pins east toward lanes 0 to 3
                                    136.5,
                                    112.9,
                                    89.3
COV 4 to 7           274.6          same    R0, pins west toward lanes 4 to 7
SUB 0, 1             172.2, 206.9   47.5    MY and R0, a facing pair at the spine foot
seed table           283.0          45.3    R0 at the east edge under COV 7, pins west
===================  =============  ======  =========================================

- Channels between facing pin edges are 18 um (ACC pairs and the SUB pair);
  the rule is at least 8 um. Halos are 2 um, and soft blockages cover the
  channel mouths.
- Signal pins (236) are on the south edge, on M4 and M6 alternately, in the
  order of the pin-order file flow/fpe.pins: the input stream over the west
  half, core_clk, rst_n and scan around the middle with core_clk at the
  centre, the report stream over the east half. TDATA runs from west to east
  by subcarrier, I before Q, LSB first.

Lane slots
~~~~~~~~~~

Lane l stands in a slot in front of COV bank l, four lanes a side of the
broadcast spine. The spine runs up the middle of the SUB channel
(x = 197.9 um), and a 4 um gap is kept free along it for the spine and clock
buffers. A slot runs from its bank's pin edge plus the 2 um halo to the gap,
so it is 72.8 um wide. A lane is 8,903 cells; with its bank's wrapper and one
site of padding each side its cells take 1,710 um2. At a slot density of 0.85
the slot is 1,710 / 0.85 / 72.8 = 27.6 um tall, so four slots take 110.6 um
from the core's top down to y = 71.1 um. That is 18 um below the COV columns,
and the SUB pair stands under the slots with its top 2 um below them.

The slots hold the lanes during global placement only. A region in the
placer is closed to every other cell, so kept to the end it pushed the lanes'
repair, clock and hold buffers into the spine gap and raised skew at SS to
85 ps (run r011). At 0.78 density the slots are taller, the lanes drift away
from their banks and placed slack falls, so we keep 0.85.

The spectrum and peak unit gets a region east of the SUB pair, in front of
the seed table's pins and above the report pins, at 0.6 density. The
covariance builder and the subspace unit are left to the placer, which puts
the builder west of the SUB pair between the ACC buffer and the input pins,
and the subspace unit under the SUB pair.

The lanes' slots are drawn with a wider gap than the plan's 4 um, because
lanes 3 and 7 lean 7 to 8 um from their slots' centres towards the spine, and
lane 7's centre passes the bound below by a few tenths of a micron at 4 um
(run r029) and again at 6 um with release 1.8's netlist (62.0 um, run r038).
From release 1.8 the gap is 8 um, so a slot is 70.8 um wide and its placement
density 0.86 to 0.87, and lanes 3 and 7 stand 59.6 and 61.3 um from their
banks (run r038).

The floorplan check holds each lane to its bank. It takes the centre of the
lane's registers and fails when it lies more than 62 um (Manhattan) from the
centre of the bank's pin edge. A lane spread evenly over its slot has its
centre half a slot width (36.4 um) and the halo (2 um) in front of the pin
edge, and up to 15.2 um below the bank's centre, because the slot pitch
(27.6 um) is larger than the bank pitch (23.6 um). The bound adds one bank
pitch to the first two terms, so a lane fails once its centre reaches a
neighbour's rows. In run r010, without slots, the lanes were 37 to 214 um
from their banks.

Spare cells
-----------

Release 1.2 held no spare cells, so ECO 1 changed base layers (run r027). From
release 1.4 the block carries full sets of spare cells among its registers, so
that the next change of function of ECO 1's size can be made in metal alone.
The spare stage (``flow/spares.tcl``) places them after global placement and
scan stitching; ``flow/spares.plan`` holds the figures below, which the stage,
the floorplan check and the spare table read.

Kinds. ECO 1's cone was 21 cells: nine AO32x1, six OA222x2, two OA332x1, one
each of OA331x1, OA22x2, AO332x1 and INVx1 (run r027). A full set is one cell
of each kind that covers that cone class and the small control fixes:
AO32x1, OA222x2, OA332x1 (also an OA331 or OA33 with an input tied), AO332x1,
INVx1, NAND2x1, NOR2x1 and BUFx2, with one TIELOx1 that ties every input of
the set and one TIEHIx1 for a constant 1 that a change may need: ten cells,
0.991 um2. A change of ECO 1's size takes the cells of several neighbouring
sets.

Vt. A metal-only change cannot change a cell's Vt, since that is an implant
layer, so each unit's sets have the Vt that its critical paths need. At SS
(10 ps slew, 1.44 fF) AO32x1 takes 24.0 ps in SLVT and 38.3 ps in RVT, so a
cone of four such levels is about 57 ps slower in RVT. ``make unit-slack`` on
release 1.3's routed design lists, for each unit, its setup endpoints within
60 ps of failing at SS: the subspace unit (196, worst +21.4 ps), the
covariance builder (136, +47.3 ps), the stream units (23, +53.0 ps), the
spectrum and peak unit (9, +34.1 ps) and seven lanes (1 to 49, worst +33.8
ps). Those units get SLVT sets. The lanes are one RTL eight times, and which
copy comes near 60 ps depends on its placement, so lane 5, which had none,
gets SLVT too. The report unit and control, with no endpoint within 60 ps, get
RVT.

Flops. The sets hold no flops. Full scan puts every flop of the block in a
chain: a spare flop outside the chains would be one that scan cannot test,
and one inside them would be a live scan cell, changing the chains' balance
(3,870 to 3,871 flops). A spare flop also needs the clock: on the tree it adds
load and skew at every corner, and a flop that no step may touch cannot be
built into the tree. So a change that needs a new register is not metal-only
on this base; ECO 1's class needs none.

Area. The floorplan check held the netlist with its scan twins, the macros
and the spares to 62.5% of the frozen die when the spares were added, and
holds them to 62.8% since release 1.10 (section Floorplan). The netlist
takes 62.01% (33,149.8 um2 of 53,459.5), which leaves 262.4 um2. The sets may
take 90% of that, 236 um2 (238 sets), and the rest (26 um2, 0.05 points)
stays for base-layer changes.

Places. The stage tiles the die with Manhattan squares (diamonds) of radius
r and puts one set in each square that holds registers: for the unit that
owns most of them, at the centre of their bounding diamond, which lies within
r of each, or at the nearest point of the box of that unit's registers, 1 um
in from its sides, so that a lane's sets stand in its slot. A register whose
nearest set centre is then farther than r + 0.5 um gets a set of its own unit,
and strays that lie close together share it: the set goes to the uncovered
register of that unit, within r + 0.5 um of the one that asks for it, that
covers the most uncovered registers. A set's ten cells stand side by side in one row, 3.7 um long, at
the free place nearest its point (macros with their halos, taps and other
sets kept clear). The plan sets r = 11.5 um, the least radius in steps of
0.5 um whose sets fit the budget on release 1.4's placement: at 11.0 um that
placement needed 241 sets (238.9 um2), at 11.5 um 228 sets (226.0 um2: 204 on
the lattice and 24 for coverage). The count follows the placement, and
release 1.9's gives 232 sets at 11.5 um (230.0 um2: 205 on the lattice and 27
for coverage). With one coverage set a stray register, the placement of the
first synthesis of release 1.9 needed 244 sets (241.9 um2), over the budget.
The distance bound is
r + 0.5 um plus half a set's row (1.84 um): every register of the block lies
within 14.0 um (Manhattan, centre to centre) of each cell of its nearest full
set. ECO 1's legalizer put its cells up to 9.5 um from their spot (run r027),
so a change here may take up to 4.5 um more wire a net than ECO 1 did, about
0.8 fF, or 4 ps at an SLVT AO32x1 (4.8 ps/fF at SS). The SLVT sets give back
the 9.5 ps that ECO 1's repair lacked without a Vt change (run r027). These
were estimates from the libraries before ECO 2, the first metal-only change on
this base (run r031).

Insertion. The sets are made after global placement, since the registers'
places are known only then, and before the legalizer: each cell is placed
and locked, every input joins the set's tie net from its TIELOx1, every
other output is left open, and each cell and tie net is dont_touch, so no
repair, buffer removal or legalization moves, sizes or removes one. The
floorplan check holds the placed and the routed design to: the plan's kinds,
one each, in the unit's Vt; the area budget; the ties and open outputs; the
dont_touch flags and locked places; the distance bound; lanes' sets within
their lanes' registers; and, on the routed design, every spare where
placement left it. Figures that count cells say whether spares are in them:
the SLVT share is held with them (the vt check prints it without them too),
the hold buffer count is of the repair's hold buffers only, and the routed
cell count includes the 2,320 spare cells of release 1.9.

Leakage. ``make spare-table`` gives each unit's sets with their leakage at TT
with every input low, as tied: about 5.0 uW for release 1.9's 232 sets (2,260
SLVT cells, 60 RVT), against the block's 2.2 mW of leakage.

Use. A metal-only change follows these rules (ECO 2, run r031):

- The patched RTL is synthesized and the cone finder takes the changed
  registers' fan-in back to nets that release 1.4 already has. Among routed
  nets of one function it takes one whose wires stay on M1 to M4, because
  every net that the change loads is routed again whole.
- Each cone cell becomes a form of the set kinds (an XOR2 is a NAND2x1 and
  an AO32x1, a MAJ an OA222x2, an OR2 an AO32x1 with inputs tied high). Every
  form is proved by truth table against the Liberty function, and the mapped
  cone against the cone on every value of its routed inputs.
- Gates take free cells of the nearest full sets, by the wire length to the
  cells that they read and drive. A path that misses setup takes SLVT sets
  only: on the nearest sets, RVT in the control unit, ECO 2's bit 16 missed
  by 8.3 ps at SS through seven spare gates.
- Unused inputs stay on the set's tie net or go to a new net from the set's
  TIEHIx1. A used cell and a driving TIEHIx1 lose dont_touch and stay locked.
  Every other spare keeps its tie, dont_touch and locked place, and the ECO
  stage sets both flags again on the database that it reads from the DEF.
- A cell of release 1.4 that the change leaves without a load stays, with its
  inputs on their nets. Its output net keeps the wires that reach above M4 and
  loses the rest from the lost pin back, so it ends open. The structure check
  accepts such a cell.
- The distance bound holds for the release's sets. After a change, the
  distance to the sets that stay full is a figure: ECO 2 used three sets, and
  157 registers now lie up to 19.9 um from a full set. A later change near them
  takes the free cells of partly used sets.

The scripts of a metal-only change stay in the flow (``flow/eco_cone.py``,
``flow/eco_spares.py``, ``flow/eco_def.py``, ``flow/eco_metal.tcl``,
``flow/eco_final.tcl`` and the layer comparison ``flow/def_layers.py``, whose
fault cases ``make test-def-layers`` runs on the routed DEF outside CI).
ECO 2's own make rules, patches and sign-off configuration are in release
1.5's commit (doc/releases.rst), from which release 1.5 is rebuilt; a later
change gets rules of its own.

RTL freeze
----------

The RTL was frozen again at commit ``6eea55d``, which set LANES = 8; the RTL
of the earlier freeze at ``538fdf3`` was otherwise unchanged. The outline is
fixed with it: a die of 292.464 x 182.790 um (53,459.5 um2, aspect 1.6000),
sized by the rule above for 62.01% utilization of cells and macros.

RTL freeze moves to the commit that folds ECO 1 into the RTL, the first of
release 1.4. The reason is the locked bench cases: they now hold release
1.3's first-path rule, a peak at or above the threshold (interface, section
Peaks), in the corners case and in a new threshold case, so the bench fails
on RTL without that rule. ECO 1 made the change on release 1.2's routed design
alone (run r027). The fold is ECO 1's RTL, model and test patches applied as
they were, with the threshold case as the twelfth bench run; no other line of
the RTL changed. Any later change to the RTL needs a reason from a report, a
review or a failing test, and the outline stays frozen.

RTL freeze moves again to the commit that folds ECO 2 into the RTL, the first
of release 1.6. The locked bench cases now hold release 1.5's header, with the
peak count in bits [18:16] and the threshold case showing counts 0 to 4, so
every bench run fails on release 1.4's RTL (run r031). The fold is ECO 2's RTL, model and test patches
applied as they were; ECO 2 made the change in metal alone on release 1.4's
routed design (run r031).

RTL freeze moves to commit ``848c2dd``, the first of release 1.7, which mends
three function defects of release 1.6. Each has a test that fails on release
1.6's RTL: the locked bench's two reset runs, which hold the internal reset's
first cycle to TREADY and TVALID low (a beat moved in it); the seed race bench
(``make test-seed-race``), where a packet that completed as a cell's spectrum
started left old seeds in the table at four delays; and the separation case,
two paths 32 and 64 positions apart, whose earlier path the start of columns
0, 8, 16 and 24 lost. The start columns change the reported values of most
cells, so the cases' expected beats were written again from the model; their
inputs are unchanged.

RTL freeze moves to commit ``01a8c19``, the second of the two RTL commits of
release 1.8 (``f1d495c`` and ``01a8c19``). Four clean paths whose start
columns are singular or nearly so (offsets 0, 32, 64 and 96, 0, 16, 32 and
48, or 0, 57, 142 and 199) lost the earliest path, because the column that
Gram-Schmidt dropped stayed zero. A dropped column is now copied again in the
next product, with a drop limit of its own (interface, section Orthogonal
iteration). The failing tests on release 1.7's RTL are the bench
case ``four_paths`` (``make test-four-paths``, first path 41 for 9 in its
first cell) and the subspace unit bench's rank-1 and weak cases. The case's
fourth and fifth cells fail on the RTL with the copy limit at 2^-22 and no check. The expected
beats of every case were written again from the model, and the threshold rows and plateau
channel of the corners and threshold cases were drawn again on the model's start.

RTL freeze moves to commit ``1652d9a``, the second of the two RTL commits of
release 1.9 (``eaec0bf`` and ``1652d9a``). A path that the start dropped came
back only while its copy kept 2^-16 of the copy's energy, so on a singular or
nearly singular start an earliest path more than about 20 dB below the others
was lost, and at N = 36 one 6 dB below. A copy now keeps the start's limit, a
kept copy is checked in the next product, and a copy kept late gets one more
product (interface, section Orthogonal iteration). The failing tests on
release 1.8's RTL are five cells of the bench case ``four_paths`` (first path
d + 57, d + 8 and d + 11 for d at 25 dB below, d + 57 at 22 dB and two
iterations, and 74 for 76 at N = 36), the subspace unit bench's copy, held
and residue cases, and ``make test-start-sweep``. The accumulator takes the
input exponent's bit length from magnitude bits 13 up, the same function, so
that synthesis drops the unused low bits (section Size). Only the
``four_paths`` case's expected beats changed; no other case holds a kept
copy.

RTL freeze moves to commit ``a7e5017``, the RTL commit of release 1.10. Four
clean paths 5 to 8 positions apart at N = 36 lost their fourth path, because
a start column or copy of R16 kept it with only 2^-24 to 2^-29 of its energy,
and the check of a held copy against the largest column could not tell it
from noise. A dropped column is now replaced by a unit vector, and a probe of
what the subspace leaves out decides which of columns 1 to 3 stay (interface,
section Orthogonal iteration). The failing tests on release 1.9's RTL are the
six tight-cluster cells of the bench case ``four_paths`` (first paths 69 for
66, 147 for 148, 197 for 196, 32 for 28, 140 for 142 and 188 for 189), the
model's tests of those cells and the cluster rows of ``make
test-start-sweep``. The probe changes the reported values of most cells, so
every case's expected beats were written again from the model, and the
corners and threshold rows were drawn again by the generator's checks on the
mended arithmetic; their inputs came out unchanged.
