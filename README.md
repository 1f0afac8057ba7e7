# Surgeonfish-FPE

Surgeonfish-FPE is the super-resolution first-path estimator of a handset
modem's PRS positioning chain. It sums the comb channel estimates of each cell
over its repetitions, builds a forward-backward smoothed 32x32 covariance,
finds a four-column signal subspace by orthogonal iteration on eight complex
MAC lanes, scans 256 steering vectors against it and reports the earliest
peaks. It is one flat block, `fpe_top`, in ASAP7 at 1.475 GHz (678 ps at SS),
with 15 SRAM macros, an AXI4-Stream input of 128 bits and a report stream of
64 bits.

![Floorplan of the routed design](doc/fpe_floorplan.png)

The picture shows the cells of release 1.9's routed design by unit, with the
routing left out: lanes 0 to 3 in greens and 4 to 7 in blues, each in front
of its COV bank; the covariance builder cyan, the subspace unit yellow, the
spectrum unit magenta, the report buffer purple, the accumulator and decoder
red, other cells grey, the 232 spare sets as black dashes, and each SRAM's
clock gate with its buffer in orange at the macro's clock pin. The ACC buffer
is in the north-west, the SUB pair at the foot of the broadcast spine, the
seed table at the east edge, and every signal pin on the south edge.

## Targets

Figures come from run r043, the whole sign-off run of release 1.9 from a
clean checkout of commit `cf6e228` at two jobs (`make signoff`, whose first
step is `signoff run signoff/fpe.toml --record`). Rows marked "own" come from
the project's checks on the same layout (`make targets`, `make hold-buffers`,
`make gate-slack` and the like, on a clean checkout's build whose `final.def`
is byte for byte run r043's). Release 1.8's figure (run r039) is given where
it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload | at most 80.0 mW at TT (goal) | 69.09 mW (68.41); macros 27.23 mW of it, by Liberty plus the specification's figures (estimate); leakage 2.18 mW | r043 |
| Setup at SS, routed | >= 0 at 678 ps | +14.6 ps (func), extracted, both modes pass (+23.4) | r043 |
| Hold at FF | >= 0 | +7.3 ps in both modes, extracted (+2.9) | r043 |
| SRAM clock gates | clock-gating checks at every corner in both modes | pass at sign-off; in func +107.9 ps setup at SS and +112.6 ps hold at FF (own) | r043 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 29.9 / 23.2 / 22.3 ps at SS / TT / FF (own; 42.2 ps at SS), 28.9 ps by the command | r043 |
| Hold buffers | at most release 1.5's 1,281, 797 on SRAM inputs | 1,105, 489 on SRAM inputs, 85 on scan SI (own; 965 and 750) | r043 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes | r043 |
| Outline, pins | frozen die; south edge, M4 and M6, pin-order file; LEF of release 1.5 | 292.464 x 182.790 um; the LEF and pin order release 1.5's byte for byte (own) | r043 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set | 232 sets (2,320 cells) placed again, strays sharing coverage sets, every register within 13.77 um (own; 227 sets) | r043 |
| SLVT share | <= 28% of cells | 11.40% with the spare cells (own; 11.97%) | r043 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC (the deck on 114 of 570 windows) | r043 |
| Static IR drop | <= 3% a rail; the block's share 2.4% a rail (goal) | VDD 0.96%, VSS 1.00% (7.0 mV); the goal of 2.4% passes (1.10% and 1.27%) | r043 |
| Scan | 8 balanced chains | 8 chains of 3,875 and 3,876 flops; shift simulation passes (own) | r043 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 794 compare points that rest on simulation (below) | r043 |
| Cycles a cell (workload) | <= 17,850 | 15,494 (the same); about 16,980 at most for a cell of 8 iterations that takes the extra product (specification, section Cycle budget) | r043 |
| Cells | about 82,000 placed | 141,709 synthesized by the command's count, 160,472 routed with the 2,320 spare cells and the taps | r043 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs); gate simulation 24 of 24; the separation and four-path cases and the seed race bench pass (own) | r043 |
| Mutants | 26 of 30 | 25 of 30 (open) and one proved equivalent; the same five survivors | r012, r015, r016, r043 |
| Wire length | | 951,571 um (936,980) | r043 |

Power by mode at TT: 69.09 mW in `func` on the workload, 726 nJ a cell and
46.4 uJ an occasion of 64 cells (run r043); 40.0 mW in `shift` at 200 MHz
(`make power-shift`, on the same layout). The integration notes give the
breakdown.

Equivalence of release 1.9 (all with scan_en held at 0, so the scan paths
are not compared): the command's `rtl` check passed with 794 of 94,436
compare points undecided, which rest on random simulation (the multipliers'
products and partial sums, as in earlier releases), so it is not a full
proof; its `equiv` check proved every point, and the project's `make equiv`
found the routed netlist EQUIVALENT to a reference synthesized from the RTL.

## Status

The design is **not signed off**, and it has an open function defect. Four
clean paths 5 to 8 positions apart at N = 36 can still lose one subspace
column, so another first path is reported where the float reference of the
same sums finds the earliest one (for example 69 for 66 with paths at 66, 73,
78 and 83). The model's tests hold six such cells as listed misses (strict
expected failures), and `make test-start-sweep` counts them: of 200 clusters
a row, release 1.9 misses 1 at N = 36 and 0 dB, 4 at N = 36 and 6 dB and 1
at N = 40 and 6 dB. A model study (run r045) found why: the fourth path
keeps only 2^-24 to 2^-29 of a copied column's energy, and no limit against
the largest column can tell it from noise. Copying a unit vector and judging
each column against a measured noise level mends most cells in the model,
but no rule has yet passed every case, so no RTL change was made. The last
finished layout is therefore release 1.9's, from commit `cf6e228` (run
r043), carrying the RTL of commit `1652d9a`, and the figures above and below
are its.

Release 1.9 mends a function defect of release 1.8 and is laid out anew in
the frozen outline with the same pins and LEF. A path that the start columns left out came back through the copy
of a dropped column only while the copy kept 2^-16 of its energy, so on a
singular or nearly singular start an earliest path more than about 20 dB
below the others was lost, and at N = 36 one only 6 dB below. A copy now
keeps the start's limit of 2^-22; a copy that Gram-Schmidt keeps is checked
in the next product against the largest column energy, which keeps most
copies of residue and noise in cells of fewer than four paths out; and a copy
kept late in a cell gets one more product (interface, section Orthogonal
iteration). The
interface gives the range of power within which every path reached the
subspace in the model's sweep, by N and iterations: 25 dB at three iterations
and 28 dB at four and eight for N of 64 or more, 18 dB for N of 48 to 63. No
range is promised below N = 48 or at two iterations, and a review of the
mend found exceptions, which the interface lists (design review, rows 38 to
43).

Five new cells of the bench case `four_paths` (`make test-four-paths`) fail
on release 1.8's RTL (first path d + 57, d + 8 and d + 11 for an earliest
path 25 dB below, d + 57 at 22 dB and two iterations, 74 for 76 at N = 36),
and so do the subspace unit bench's copy, held and residue cases and the
model's new tests. `make test-start-sweep` now also runs the 415 resolved
nearly singular delay sets and 400 random sets at 22 and 25 dB: none loses a
path at three or eight iterations, against up to 263 of 415 with release
1.8's arithmetic (run r041's record). RTL freeze moved to commit `1652d9a`
(specification, section RTL freeze). Only the four-path case's expected beats
changed.

Two changes keep the layout in the frozen die. A first synthesis of the
mended RTL kept 117 dead low bits of the accumulator's magnitude, and its
placement needed 244 spare sets, over their area budget. The accumulator now
takes the input exponent from magnitude bits 13 up, the same function, and
the check of kept copies shares one bit length, so the placed netlist takes
62.47% of the die (bound 62.5%). The spare stage now lets nearby stray
registers share a coverage set: 232 sets (run r041's record).

`make signoff` from a clean checkout of commit `bad409c` (run r042) failed
its record run on hold at FF: one scan SI pin missed by 0.15 ps, where the
flow's extraction read +6.6 ps, more than the ECO's 3 ps margin on register
pins had allowed for. The margin is now 8 ps (1,105 hold buffers). `make
signoff` from a clean checkout of commit `cf6e228` (run r043) then ended its
record run in SIGNOFF OPEN: 27 checks passed, and the mutant score is open at
25 of 30, with one more mutant proved equivalent and the same five survivors
as before, as listed in signoff/pending. The record run took 2 h 6 min and
wrote its figures to runs/signoff.csv. The release run (`--release`, run
r044) was started by hand on the same build in a folder of its own,
alongside the record run, because run after it, as `make signoff` does,
the two take over four hours; `make signoff`'s own release step was stopped
as it began. Run r044 ended in SIGNOFF FAIL on the release bars: the
mutant score, as expected, with 28 checks passed and the record check 20 of
20 against the record run's figures.

The outline is frozen in the floorplan script: a die of 292.464 x 182.790 um
(53,459.5 um2), aspect 1.6000. The design has one level, so flat timing is
the level's own timing.

Closed:

- The weak-path defect of release 1.8 within the interface's ranges, with
  its failing tests (above); the exceptions the review found stay listed
  below.
- The IR-drop share: the sign-off configuration holds the block's worst rail
  to its 2.4% share as a goal (`ir_drop_pct`) beside the locked 3%, and run
  r043 checks it (1.00%).
- Setup and hold in both modes at SS, TT and FF, the gates' checks among
  them; clock skew; slew, capacitance and fanout; port budgets; scan; routing,
  GDS with no router or deck DRC violation; LVS as the command traces it;
  static IR drop; coverage; the views with the LEF held to release 1.5's.
- Power: 69.09 mW at TT on the workload against the goal of 80.0 mW.
- Hold buffers: 1,105, 489 on SRAM inputs, within release 1.5's 1,281 and
  797.
- Throughput: 15,494 cycles a cell against the goal of 17,850, and every
  bench run bit-exact.

Open:

- Function: tight clusters of four paths at N = 36 to 40 (above, and the
  interface, section Orthogonal iteration).

Open (in signoff/pending):

- Mutants, 25 of 30 caught against a bar of 26 and one proved equivalent,
  the same five other survivors since run r025, after three attempts (runs
  r012, r015, r016); signoff/pending gives each survivor's invariant and
  assertion.
- The release bars, which fail on the open mutant score (run r044).
- `stall_reads`: only the four ACC banks see a stall of two cycles or more
  that begins on a read in the top-level bench. The stall rises only in the
  sequencer's REPORT state, when no COV, SUB or seed request is issued, so no
  bench input can give it for the other eleven. The wrapper's unit bench
  covers the case for all three wrapper types (`make test-sram-faults`).

Known weaknesses, not failures:

- The ranges within which every path reaches the subspace are measured in the
  model, not proven (interface, section Orthogonal iteration). Below N = 48
  none holds for every set (the open defect above; up to 33 of 240 tight
  clusters fail at 15 dB at N = 36). At two iterations a weak path's column can
  collapse in the last product (1 of 2,445 cells at 18 dB and N = 64). Paths
  exactly 5 apart can give a first path one position late. A cell of one
  iteration keeps its start, and after one iteration 176 to 179 of the 528
  nearly singular delay sets still lose a path. Four paths 3 positions apart
  report the second position, with or without the copy.
- Copies of noise are not always kept out: the check runs once, one product
  after the copy is kept, and a noise copy can still lie 21 or 22 bits below
  the largest level then. In 21,870 random model cells of one to three paths
  at N = 36 to 64 the copies made 3 first paths wrong and 4 right against
  arithmetic without copies (threshold 8.0), and the extra product acts as
  one more iteration on start columns that hold noise (design review, rows
  38 and 39).
- After a single iteration, a cell of rank two can keep a column of rounding
  residue just above the Gram-Schmidt limit, and its energy then passes 32
  (interface, section Orthogonal iteration): 26 of the cases' 50
  one-iteration cells with a first path report an energy above 32.5 (up to
  55.7). After more iterations it passes 32 + 512 LSB too, in 587 of the
  review's 21,870 random cells, 574 of them without copies as well (up to
  33.94), and in 13 because of the copies (up to 33.64). Every such first path is at its true delay, and no cell of several
  iterations in the cases passes 32.5. Start columns 0, 5, 16 and 27 and 0, 8,
  15 and 23 kept fewer such columns in random cells but were not swept (run
  r036's record).
- A path 30 dB below the main one and half an IFFT bin earlier keeps its
  start column by a small margin: about 2^-21.9 of its energy against the
  limit of 2^-22.
- The check's limit of 22 bits and the extra product rest on model cells and
  the review's sweep, and the RTL holds them in the four-path case's residue
  cells and the subspace unit bench's residue, copy and held cases.
- The input ports took 404 hold buffers (181 in release 1.8), 245 of them in
  the global route stage's repair, and the ECO's hold margin on register
  pins went from 3 to 8 ps after run r042 missed hold on one scan SI pin by
  0.15 ps: 1,105 hold buffers in all against release 1.5's bound of 1,281.
  The input stream keeps 24.8 ps of flat hold at FF (3.1 ps in release 1.8).
- The seed race bench fills the table with the standard seeds and assumes
  unwritten entries read as zero, tests the last beat only at even offsets
  (the block takes a beat every other cycle), and names two internal signals
  for its timing printout.
- The SRAM figures rest on the kit's fakeram views, which charge the clock
  pin on every edge and are typical only, so SRAM timing, power and IR drop
  are estimates, and every equivalence check holds scan_en at 0.
- The locked models give X only after an edge with the enable low, so a
  gated macro keeps its word. A wrapper that took a stale word with no
  request waiting passes the top-level bench; only the unit bench's strict
  models catch it.
- The flow's timer does not time the SRAM gates in `shift`, where scan_en
  holds them open; only the sign-off does.
- SRAM clock lead: at the clock tree stage every SRAM leads its neighbours,
  but five fall short of the 4 ps aimed for (0.6 to 2.2 ps) and one leads by
  more than 12 ps. The routed leads were not computed.
- No clock gate's enable was narrowed: the lanes, lag chain and subspace MACs
  are clocked only in their phases, and about 1.1 mW of ungated registers
  outside their phases is left (specification, section Power).
- Hold at FF is +7.3 ps at sign-off, on an SRAM data pin; the repair does not
  pad endpoints that meet their margin (run r023). Setup at SS is +14.6 ps
  at sign-off (+23.4 in release 1.8), on the covariance builder's ACC read
  address.
- The setup repairs of the clock tree and global route stages run hold
  passes of their own and put 425 of the 1,105 hold buffers in (11 and
  414). The input ports keep 404 hold buffers, because the tree reaches the
  decoder's input registers by a long branch in the frozen outline (run
  r022).
- The spare rule gives 232 sets on this placement by the same radius (227 in
  release 1.8, 228 in releases 1.4 and 1.5), with strays sharing coverage
  sets; every register is within the bound (13.77 um against 14.0). The
  placed netlist with its spares takes 62.47% of the die against a bound of
  62.5%, so little room is left for a change that adds logic.
- The deck DRC ran on 114 of the die's 570 windows; the router's check of
  the whole die found no violation.
- The design is 141,709 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant. The sign-off's mutant and gate checks run the twelve bench
  runs only, so they do not see the separation and four-path cases or the
  seed race bench.
- `make power-breakdown` was not run on releases 1.8 and 1.9 (it stopped on
  release 1.7's power folder), so the power is not split by unit, and `make
  power-shift` was not run on release 1.9.
- CI took 13 min 25 s on commit `b920d33` with no sign-off run beside it,
  14 min 45 s on commit `0574ebb` beside the sign-off runs r043 and r044, and
  19 min 15 s on commit `d33cb28` beside run r042, against an aim of 30
  minutes; the flow half sets the time.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-cases test-units test-sram-faults test-seed-race
  test-separation test-four-paths test-start-sweep test-lanes fourstate
  function`: the model's tests, every case written again by the generator and
  compared with the committed one, the unit benches, the SRAM wrapper's bench
  on seven faulty copies of its port with the kit's models and with models
  whose read data lasts one cycle, the last beat of a seed packet swept
  across the start of a cell's spectrum, the separation and four-path cases
  on the top-level bench, the model on every nearly singular start, the lane
  counts 4 to 10, the four-state simulation after reset and `signoff run
  --only lock,design,bench,coverage,mutants`.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks views test-views early test-spare-table gate-slack`:
  the flow at full size to GDS, spare cells included, the
  floorplan and chain checks, the shift simulation through every chain,
  equivalence of the routed netlist, the route gate (unconstrained
  endpoints, unmatched constraints, macros, supplies, unrouted nets, DRC and
  slack against signoff/pending), the target checks, the hand-off views and
  their check (the LEF must be release 1.5's byte for byte), each check with
  its fault test, `signoff run --early` on the placed DEF, the spare table
  written again and compared with `doc/spare_table.csv`, and the enable
  checks of the SRAM clock gates.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS,
the views, the project's own checks (route gate, targets, equivalence, the
shift simulation through every chain, the four-state simulation and the
generator's cases), then the whole sign-off command with `--record` and with
`--release` on `signoff/fpe.toml`, at two jobs (`SIGNOFF_JOBS`), which keeps
the eight-lane design inside the build machine's 48 GB. `make views` writes
GDS, LEF, Liberty at SS and FF, SPEF, the routed netlist, both SDCs, the pin
order and the scan chain list into `build/fpe/views/`. Other reports:

| Target | What it gives |
|---|---|
| `make image` | the layout picture, `doc/fpe_floorplan.png` |
| `make spare-table` | `doc/spare_table.csv`, the spare cells by unit, set, kind, Vt, place and tie net, with their leakage at TT |
| `make unit-slack` | each unit's worst setup slack at SS on the routed design, from which the spares' Vt is taken |
| `make hold-buffers` | the routed design's hold buffers by stage and by class of endpoint, with each class's hold slack at FF before repair |
| `make port-table` | the port timing of the integration notes |
| `make gate-slack` | setup at SS and hold at FF on the enable of each SRAM clock gate |
| `make gate-enable-slack` | on a layout without the gates (`GATE_SLACK_DB`), the slack each SRAM enable would have at a gate ahead of the macro pin |
| `make power-breakdown` | a sign-off power folder (`POWER_DIR`) by group, macro, kind of cell and unit; `make test-power-breakdown` runs its four fault cases |
| `make power-enables` | each SRAM's enabled cycles, writes and reads on the workload, and the clock-pin power that gating gives |
| `make power-shift` | the power at TT while the chains shift at 200 MHz, from a dump of the routed netlist's shift |
| `make test-stall-reads` | stalls of two cycles or more that begin on a read of each SRAM in the bench runs (fails, listed as pending) |
| `make test-def-layers` | the fault cases of the DEF layer comparison of a metal-only change (ECO 2), outside CI |

Releases are rebuilt from their commits, which doc/releases.rst lists with
their runs. `make signoff` in this checkout builds release 1.9 (runs r041 to
r044), in a checkout of commit `27446ac` release 1.8 (runs r038 and r039), of
`637077a` release 1.7 (runs r035 to r037), of
`cb6f766` release 1.6 (runs r033 and r034), of `e9a8741` release 1.5
(release 1.4's layout with ECO 2, runs r031 and r032), of `c38c047` release
1.4 (runs r029 and r030), of `2c2aaf0` release 1.2's layout with ECO 1
(release 1.3, runs r027 and r028), and of `bf89541`, `bc9336c` and `ed6aced`
releases 1.2, 1.1 and 1.0. Git tags `release-1.0` to `release-1.9` name the
same commits where a checkout has them. The scripts of the two ECOs stay in
`flow/` outside the build and CI and run at their releases' commits: ECO 1's
(`flow/eco_function.tcl`, `flow/eco_cone.py`) at `2c2aaf0`, ECO 2's
(`flow/eco_spares.py`, `flow/eco_def.py`, `flow/eco_metal.tcl`,
`flow/eco_final.tcl`, `flow/def_layers.py`) at `e9a8741`.

The bench (tb/fpe_tb.sv) has these runs, from design.json:

| Run | What it covers |
|---|---|
| `+case=workload` | two back-to-back cells of 8 repetitions at N = 1,024; prints `FIGURE cycles_per_cell` |
| `+case=multipath +seed=1 +bubble=30 +bp=30` | one to three paths, weak first path, rank-1 path, window wrap; random bubbles and backpressure |
| `+case=multipath +seed=7 +bubble=20 +bp_hold=400` | the same with report stalls of one cycle and of hundreds |
| `+case=corners +seed=2 +bp_toggle` | N = 32 and 1,024, 1 and 32 repetitions, full scale, all zero, threshold, window edges, plateau; TREADY toggling |
| `+case=corners +seed=8 +bubble=10 +bp_toggle +bp_hold=300` | the same with long and one-cycle holds |
| `+case=framing +seed=3 +bubble=50 +bp_hold=1 +sink_wait=2` | malformed beats, framing errors, configuration and seed changes, seeds between repetitions, no seeds |
| `+case=framing +seed=9 +bubble=25 +bp=60` | the same under heavy backpressure |
| `+case=reset +seed=4 +bp_hold=300` | reset in mid-cell and mid-report, an access in the first cycle after reset |
| `+case=reset +seed=10 +bubble=30 +bp=40` | the same with bubbles |
| `+case=stall +sink_wait=4` | a report written while a long cell sums, so the stall begins in the cycle after an ACC read |
| `+case=handover +bp_sweep=300` | 29 short cells back to back, TREADY dropped for one cycle and for 300 at every offset from a report's header to ten cycles after its last beat |
| `+case=threshold +seed=11 +bubble=30 +bp=30` | thresholds just below a peak before a higher one, the only peak exactly at the threshold (status bit [54] clears), threshold 0 and the largest threshold, then the header's peak count 4, 0, 1, 2 and 3 and a partial and a no-seed cell at 0, under bubbles and backpressure |

Beside them, `make test-separation` runs the case `+case=separation +seed=12
+bubble=20 +bp=20` on the same bench (two clean paths 32 and 64 positions
apart, the earlier one weaker), and `make test-four-paths` runs
`+case=four_paths +seed=13 +bubble=20 +bp=20` (four paths whose start columns
are singular or nearly so, the earliest 6 to 28 dB weaker, among them 25 dB
at offsets 0, 57, 142, 199, at 0, 8, 24, 32 and at 0, 11, 42, 62, 22 dB at two
iterations, and four paths at N = 36; and two cells of two paths whose copied
columns hold only residue), both under bubbles and backpressure. The sign-off
allows the bench twelve runs, so they run as tests of their own. `make
test-start-sweep` runs the model on the 528 delay sets whose start columns are
nearly singular, at 22 and 25 dB on the 415 of them whose paths are resolved
and on 400 random sets, on 200 tight clusters a row at N = 36, 40 and 44
against the float reference (release 1.9's misses listed), and on 1,000 cells
of one to three paths, where the count of wrong first paths against the
float reference may not rise above release 1.9's 21.


## Tools

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off) and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
with Verilator, OpenROAD, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout

- `doc/`: specification, interface, review table, integration notes, spare
  table, table of releases.
- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them.
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit
  benches, the power and stall monitors.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage,
  with the spare plan (`flow/spares.plan`), the reports, the scripts of a
  functional ECO with new cells (`flow/eco_function.tcl`, `flow/eco_cone.py`)
  and of a metal-only one on the spares (`flow/eco_spares.py`,
  `flow/eco_def.py`, `flow/eco_metal.tcl`, `flow/eco_final.tcl`,
  `flow/def_layers.py`).
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: the sign-off configuration (`fpe.toml`), locked limits, the
  bump model, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
