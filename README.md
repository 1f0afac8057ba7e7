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

The picture shows the cells of release 1.10's routed design by unit, with the
routing left out: lanes 0 to 3 in greens and 4 to 7 in blues, each in front
of its COV bank; the covariance builder cyan, the subspace unit yellow, the
spectrum unit magenta, the report buffer purple, the accumulator and decoder
red, other cells grey, the 230 spare sets as black dashes, and each SRAM's
clock gate with its buffer in orange at the macro's clock pin. The ACC buffer
is in the north-west, the SUB pair at the foot of the broadcast spine, the
seed table at the east edge, and every signal pin on the south edge.

## Targets

Figures come from run r046, the whole sign-off run of release 1.10 from a
clean checkout of commit `3f56ab7` at two jobs (`make signoff`, whose first
step is `signoff run signoff/fpe.toml --record`). Rows marked "own" come from
the project's checks on the same layout (`make targets`, `make hold-buffers`,
`make gate-slack` and the like, on a build of the same RTL whose `final.def`
is byte for byte run r046's). Release 1.9's figure (run r043) is given where
it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload | at most 80.0 mW at TT (goal) | 72.80 mW (69.09); macros 29.41 mW of it, by Liberty plus the specification's figures (estimate); leakage 2.19 mW | r046 |
| Setup at SS, routed | >= 0 at 678 ps | +16.5 ps (func), extracted, both modes pass (+14.6) | r046 |
| Hold at FF | >= 0 | +5.5 ps in both modes, extracted (+7.3) | r046 |
| SRAM clock gates | clock-gating checks at every corner in both modes | pass at sign-off; in func +110.9 ps setup at SS and +98.4 ps hold at FF (own) | r046 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 37.5 / 37.1 / 37.0 ps at SS / TT / FF (own; 29.9 / 23.2 / 22.3), 35.1 ps by the command | r046 |
| Hold buffers | at most release 1.5's 1,281, 797 on SRAM inputs | 1,143, 623 on SRAM inputs, 81 on scan SI (own; 1,105 and 489) | r046 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes | r046 |
| Outline, pins | frozen die; south edge, M4 and M6, pin-order file; LEF of release 1.5 | 292.464 x 182.790 um; the LEF and pin order release 1.5's byte for byte; the netlist with its spares fills 62.58% of the die, bound 62.8% (own; 62.47%) | r046 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set | 230 sets (2,300 cells), every register within 13.88 um (own; 232 sets) | r046 |
| SLVT share | <= 28% of cells | 11.33% with the spare cells (own; 11.40%) | r046 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC (the deck on 114 of 570 windows) | r046 |
| Static IR drop | <= 3% a rail; the block's share 2.4% a rail (goal) | VDD 1.06%, VSS 1.24% (8.7 mV); the goal of 2.4% passes (0.96% and 1.00%) | r046 |
| Scan | 8 balanced chains | 8 chains of 3,882 and 3,883 flops; shift simulation passes (own) | r046 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 800 compare points that rest on simulation (below) | r046 |
| Cycles a cell (workload) | <= 17,850 | 17,460 (15,494); 17,518 for a cell of 8 iterations in which no column drops, the longest (specification, section Cycle budget) | r046, r045 |
| Cells | about 82,000 placed | 142,399 synthesized by the command's count, 161,510 routed with the 2,300 spare cells and the taps | r046 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs); gate simulation 24 of 24; the separation and four-path cases and the seed race bench pass (own) | r046 |
| Mutants | 26 of 30 | 24 of 30 (open) and one proved equivalent; six survivors, one of them new (below) | r012, r015, r016, r046 |
| Wire length | | 946,715 um (951,571) | r046 |

Power by mode at TT: 72.80 mW in `func` on the workload, 862 nJ a cell and
55.2 uJ an occasion of 64 cells (run r046); `make power-shift` was not run on
release 1.10 (40.0 mW in `shift` at 200 MHz on release 1.9). The
integration notes give the breakdown.

Equivalence of release 1.10 (all with scan_en held at 0, so the scan paths
are not compared): the command's `rtl` check passed with 800 of 94,607
compare points undecided, which rest on random simulation (the multipliers'
products and partial sums, as in earlier releases), so it is not a full
proof; its `equiv` check proved every point, and the project's `make equiv`
found the routed netlist EQUIVALENT to a reference synthesized from the RTL.

## Status

The design is **not signed off**. Release 1.10 mends a function defect of
release 1.9 and is laid out anew in the frozen outline with the same pins and
LEF (RTL freeze at commit `3f56ab7`, specification, section RTL freeze). Four
clean paths 5 to 8 positions apart at N = 36 lost their fourth path, because
a column of R16 holds each path with a weight of its eigenvalue and the
fourth eigenvalue of such a cluster lies 37 to 43 dB below the largest. A
dropped column is now replaced by a unit vector, which the next product
multiplies by R16, and after the last product a probe of what the subspace
leaves out decides which of columns 1 to 3 stay (interface, section
Orthogonal iteration). The interface states the ranges within which every
path reached the subspace in the model's sweep, now also for N of 36 to 47:
four paths 5 to 8 positions apart, the earliest up to 10 dB below, at three
and eight iterations, wherever the float reference stands clear. The six
tight-cluster cells of the bench case `four_paths` fail on release 1.9's RTL
(first paths 69 for 66, 147 for 148, 197 for 196, 32 for 28, 140 for 142 and
188 for 189), and so do the model's tests of them and the cluster rows of
`make test-start-sweep`. In that sweep's 1,000 cells of one to three paths
the first path is wrong where the float reference is right in 8 (release
1.9: 21). An independent review of the mend found four faults; the two
serious ones were mended before the layout (design review, rows 45 to 48).

The probe costs cycles and area. The workload takes 17,460 cycles a cell and
the longest cell of eight iterations 17,518, against the goal of 17,850
(release 1.9: 15,494). The netlist with its spares takes 62.64% of the
frozen die, over the floorplan check's former bound of 62.5%, which rested
on a routed fill of 66.65% that no longer holds; the bound is now 62.8%,
which keeps about 1.5 points to the routed bound of 67% (specification,
section Floorplan).

`make signoff` from a clean checkout of commit `3f56ab7` (run r046) ended
its record run in SIGNOFF OPEN: 27 checks passed, and only the mutant score
is open, at 24 of 30 with one more proved equivalent. Five survivors are
those of every run since r025; the sixth, new to this draw, sets an ACC
port's read flag in reset, which no top-level bench run can see, and the
wrapper's unit bench now catches it (signoff/pending). The record run took
2 h 35 min and wrote its figures to runs/signoff.csv. The release run
(`--release`, run r047) was started by hand on the same build in a folder of
its own, two minutes after the record run, because run after it, as `make
signoff` does, the two take over four hours; `make signoff`'s own release
step was stopped as it began. Run r047 ended in SIGNOFF FAIL on the release
bars, the mutant score alone, with 28 checks passed and the record check 20
of 20.

The outline is frozen in the floorplan script: a die of 292.464 x 182.790 um
(53,459.5 um2), aspect 1.6000. The design has one level, so flat timing is
the level's own timing.

Closed:

- The tight-cluster defect of release 1.9 within the interface's ranges,
  with its failing tests (above); the exceptions that the review and the
  sweep found stay listed below.
- The weak-path defect of release 1.8 within the interface's ranges.
- Setup and hold in both modes at SS, TT and FF, the gates' checks among
  them; clock skew; slew, capacitance and fanout; port budgets; scan; routing,
  GDS with no router or deck DRC violation; LVS as the command traces it;
  static IR drop and the block's 2.4% share of it; coverage; the views with
  the LEF held to release 1.5's (run r046).
- Power: 72.80 mW at TT on the workload against the goal of 80.0 mW.
- Hold buffers: 1,143, 623 on SRAM inputs, within release 1.5's 1,281 and
  797.
- Throughput: 17,460 cycles a cell on the workload and 17,518 for the
  longest cell of eight iterations, against the goal of 17,850, and every
  bench run bit-exact.

Open:

- Mutants, 24 of 30 caught against a bar of 26 and one proved equivalent,
  after three attempts (runs r012, r015, r016) on the five survivors that
  every run since r025 keeps; signoff/pending gives each survivor's invariant
  and assertion, and the sixth survivor's unit test.
- The release bars, which fail on the open mutant score (run r047).
- `stall_reads`: no SRAM sees a stall of two cycles or more that begins on
  a read in the top-level bench on release 1.10's RTL (the four ACC banks did
  in release 1.9's). The stall rises only in the sequencer's REPORT state,
  when no COV, SUB or seed request is issued. The wrapper's unit bench covers
  the case for all three wrapper types (`make test-sram-faults`).

Known weaknesses, not failures:

- The ranges within which every path reaches the subspace are measured in the
  model, not proven (interface, section Orthogonal iteration). At N = 36 and
  15 dB, 3 of 120 tight clusters report another first path where the float
  reference stands clear; near the rounding floor of R16 a weak path and a
  noise column can stand equally far above the probe's reference. A noise
  column can be taken for the rounding floor and keep the small margin
  (design review, row 47). Paths exactly 5 apart can give a first path one
  position late. A cell of one iteration keeps its start, and after one
  iteration 176 to 179 of the 528 nearly singular delay sets still lose a
  path. Four paths 3 positions apart report the second position.
- The spectrum's energy passes 32 + 512 LSB in 138 of the sweep's 1,000
  cells of one to three paths (up to 32.43; release 1.9: 160, up to 32.54).
  A path 30 dB below the main one and half an IFFT bin earlier keeps its
  start column by a small margin (about 2^-21.9 of its energy against the
  limit of 2^-22), and a copy brings it back when it does not.
- The probe's margins (6 bits, and 2 at R16's rounding floor with at most one
  column near), its cap of 3 bits and the 22 bits within which a column is
  kept rest on model cells and the sweeps of run r045, and the RTL holds them
  in the four-path case and the subspace unit bench.
- The hold buffers number 1,143 (release 1.9: 1,105), 623 of them on SRAM
  inputs and 361 on the input ports, within release 1.5's bounds of 1,281
  and 797; the ECO stage put in 1,063 of them, with its 8 ps hold margin on
  register pins.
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
- SRAM clock lead: at the clock tree stage no SRAM trails its neighbours,
  but five COV banks fall short of the 4 ps aimed for (0.0 to 2.3 ps) and
  four SRAMs lead by more than 12 ps. The routed leads were not computed.
- No clock gate's enable was narrowed: the lanes, lag chain and subspace MACs
  are clocked only in their phases, and about 1.1 mW of ungated registers
  outside their phases is left (specification, section Power).
- Hold at FF is +5.5 ps at sign-off, on an ACC data pin; the repair does not
  pad endpoints that meet their margin (run r023). Setup at SS is +16.5 ps
  at sign-off, in the Gram-Schmidt energy sum of the subspace unit.
- The clock skew is 37.5 ps at SS in the routed layout (release 1.9: 29.9),
  within the limit of 60 ps and the tree's goal of 40 ps.
- The spare rule gives 230 sets on this placement by the same radius (232 in
  release 1.9); every register is within the bound (13.88 um against 14.0).
  The netlist with its spares takes 62.58% of the die in the routed layout's
  check against the bound of 62.8%, which moved from 62.5% with release 1.10
  (specification, section Floorplan).
- The deck DRC ran on 114 of the die's 570 windows; the router's check of
  the whole die found no violation.
- The design is 142,414 cells by synthesis's own report, 1.7 times the
  plan's estimate of about 82,000 (the specification, section Size).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant. The sign-off's mutant and gate checks run the twelve bench
  runs only, so they do not see the separation and four-path cases or the
  seed race bench.
- `make power-breakdown` was not run on releases 1.8 to 1.10 (it stopped on
  release 1.7's power folder), so the power is not split by unit, and `make
  power-shift` was not run on releases 1.9 and 1.10.
- CI took 20 min 18 s on commit `d8a2fc3` with no sign-off run beside it
  and 20 min 1 s on commit `b09fc7b` beside the sign-off runs r046 and r047,
  against an aim of 30 minutes (release 1.9: 13 min 25 s on commit
  `b920d33`); the start sweep's new rows and the longer bench runs add to
  the RTL half.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-cases test-units test-sram-faults test-seed-race
  test-separation test-four-paths test-start-sweep test-lanes fourstate
  function`: the model's tests, every case written again by the generator and
  compared with the committed one, the unit benches, the SRAM wrapper's bench
  on eight faulty copies of its port with the kit's models and with models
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
