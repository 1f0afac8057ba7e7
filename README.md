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

The picture shows the cells of release 1.8's routed design by unit, with the
routing left out: lanes 0 to 3 in greens and 4 to 7 in blues, each in front
of its COV bank; the covariance builder cyan, the subspace unit yellow, the
spectrum unit magenta, the report buffer purple, the accumulator and decoder
red, other cells grey, the 227 spare sets as black dashes, and each SRAM's
clock gate with its buffer in orange at the macro's clock pin. The ACC buffer
is in the north-west, the SUB pair at the foot of the broadcast spine, the
seed table at the east edge, and every signal pin on the south edge.

## Targets

Figures come from run r039, the whole sign-off run of release 1.8 from a
clean checkout of commit `2f16aa9` at two jobs (`make signoff`, whose first
step is `signoff run signoff/fpe.toml --record`). Rows marked "own" come from
the project's checks on the same layout (`make targets`, `make hold-buffers`,
`make gate-slack` and the like, on a work-tree build whose `final.def` is byte
for byte run r039's). Release 1.7's figure (run r036) is given where it
differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload | at most 80.0 mW at TT (goal) | 68.41 mW (71.33); macros 27.23 mW of it, by Liberty plus the specification's figures (estimate); leakage 2.21 mW | r039 |
| Setup at SS, routed | >= 0 at 678 ps | +23.4 ps (func), extracted, both modes pass (+23.0) | r039 |
| Hold at FF | >= 0 | +2.9 ps in both modes, extracted (+3.4) | r039 |
| SRAM clock gates | clock-gating checks at every corner in both modes | pass at sign-off; in func +121.6 ps setup at SS and +100.7 ps hold at FF (own) | r039 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 42.2 / 34.3 / 29.8 ps at SS / TT / FF (own; 52.6 ps at SS), 41.3 ps by the command | r039 |
| Hold buffers | at most release 1.5's 1,281, 797 on SRAM inputs | 965, 750 on SRAM inputs, 34 on scan SI (own; 1,028 and 673) | r039 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes | r039 |
| Outline, pins | frozen die; south edge, M4 and M6, pin-order file; LEF of release 1.5 | 292.464 x 182.790 um; the LEF and pin order release 1.5's byte for byte (own) | r039 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set | 227 sets (2,270 cells) placed again by the same rules, every register within 13.66 um (own; 222 sets) | r039 |
| SLVT share | <= 28% of cells | 11.97% with the spare cells (own; 11.14%) | r039 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC (the deck on 114 of 570 windows) | r039 |
| Static IR drop | <= 3% a rail; the block's share 2.4% a rail (goal) | VDD 1.10%, VSS 1.27% (8.9 mV); the goal of 2.4% passes (1.03% and 0.87%) | r039 |
| Scan | 8 balanced chains | 8 chains of 3,871 and 3,872 flops; shift simulation passes (own) | r039 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 796 compare points that rest on simulation (below) | r039 |
| Cycles a cell (workload) | <= 17,850 | 15,494 (16,166) | r039 |
| Cells | about 82,000 placed | 141,388 synthesized by the command's count, 159,994 routed with the 2,270 spare cells and the taps | r039 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs); gate simulation 24 of 24; the separation and four-path cases and the seed race bench pass (own) | r039 |
| Mutants | 26 of 30 | 24 of 30 (open), the same six survivors | r012, r015, r016, r039 |
| Wire length | | 936,980 um (943,939) | r039 |

Power by mode at TT: 68.41 mW in `func` on the workload, 719 nJ a cell and
46.0 uJ an occasion of 64 cells (run r039); 39.9 mW in `shift` at 200 MHz
(`make power-shift`, on the same layout). The integration notes give the
breakdown.

Equivalence of release 1.8 (all with scan_en held at 0, so the scan paths
are not compared): the command's `rtl` check passed with 796 of 94,337
compare points undecided, which rest on random simulation (the multipliers'
products and partial sums, as in earlier releases), so it is not a full
proof; its `equiv` check proved every point, and the project's `make equiv`
found the routed netlist EQUIVALENT to a reference synthesized from the RTL.

## Status

The design is **not signed off**. Release 1.8 mends a function defect of
release 1.7 and is laid out anew in the frozen outline with the same pins
and LEF. Four clean paths whose start columns were singular or nearly so
(paths on a grid of 16 positions, or offsets such as 0, 57, 142 and 199) lost
the earliest path, because the column that Gram-Schmidt dropped stayed zero
for the rest of the cell. A dropped column is now copied again from the
covariance in the next product, and a copy must keep 2^-16 of its energy so
that rounding residue of cells with fewer than four paths stays out
(interface, section Orthogonal iteration). A cell of one iteration keeps its
start. The interface states within which bounds every path reaches the
subspace.

The new bench case `four_paths` (`make test-four-paths`) fails on release
1.7's RTL (first path 41 for 9), and its two cells of two paths fail on the
mended RTL with the copy limit put back to 2^-22. The subspace unit bench and
the model's tests fail on release 1.7's arithmetic too, and `make
test-start-sweep` runs the model on all 528 delay sets whose start is nearly
singular: none loses a path at two or eight iterations, against 193 to 195
with release 1.7's arithmetic (run r038's record). RTL freeze moved to commit
`01a8c19` (specification, section RTL freeze). The corners and threshold
cases' threshold rows and plateau channel were drawn again on the model's
start, and every expected beat was written again from the model.

The flow changed in two places for this layout: the clock tree stage tries
the branches of further leaves when the nearest gives an SRAM pin no lead,
and the lane slots' spine gap is 8 um instead of 6 um, which keeps lane 7
within the floorplan check's bound (run r038's record gives the reasons).

`make signoff` from a clean checkout of commit `2f16aa9` (run r039) ended
its record run in SIGNOFF OPEN: 27 checks passed, and the mutant score is
open at 24 of 30 with the same six survivors, as listed in signoff/pending.
The command's own read of the RTL for the mutants was right, so the `tool:`
row of run r036's failed read left signoff/pending. The record run took
2 h 34 min beside CI and wrote its figures to runs/signoff.csv. The second
step of `make signoff`, the release run with `--release`, was not made for
release 1.8: a start on the same build would have ended after the session
that built it, so it was stopped after ten minutes and its checks up to then
are not counted.

The outline is frozen in the floorplan script: a die of 292.464 x 182.790 um
(53,459.5 um2), aspect 1.6000. The design has one level, so flat timing is
the level's own timing.

Closed:

- The four-path defect, with its failing tests (above).
- The IR-drop share: the sign-off configuration holds the block's worst rail
  to its 2.4% share as a goal (`ir_drop_pct`) beside the locked 3%, and run
  r039 checks it (1.27%).
- Setup and hold in both modes at SS, TT and FF, the gates' checks among
  them; clock skew; slew, capacitance and fanout; port budgets; scan; routing,
  GDS with no router or deck DRC violation; LVS as the command traces it;
  static IR drop; coverage; the views with the LEF held to release 1.5's.
- Power: 68.41 mW at TT on the workload against the goal of 80.0 mW.
- Hold buffers: 965, 750 on SRAM inputs, within release 1.5's 1,281 and 797.
- Throughput: 15,494 cycles a cell against the goal of 17,850, and every
  bench run bit-exact.

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26, the same six survivors since
  run r025, after three attempts (runs r012, r015, r016); signoff/pending
  gives each survivor's invariant and assertion.
- `stall_reads`: only the four ACC banks see a stall of two cycles or more
  that begins on a read in the top-level bench. The stall rises only in the
  sequencer's REPORT state, when no COV, SUB or seed request is issued, so no
  bench input can give it for the other eleven. The wrapper's unit bench
  covers the case for all three wrapper types (`make test-sram-faults`).

Known weaknesses, not failures:

- The copy of a dropped subspace column recovers a path that the start left
  out only within the interface's bounds: two or more iterations, N of 36 or
  more, and power within about 20 dB of the strongest path. A cell of one
  iteration keeps its start, and after one iteration 176 to 179 of the 528
  nearly singular delay sets still lose a path in the model. Four paths 3
  positions apart report the second position, with or without the copy.
- After a single iteration, a cell of rank two can keep a column of rounding
  residue just above the Gram-Schmidt limit, and its energy then passes 32
  (interface, section Orthogonal iteration): 26 of the cases' 50
  one-iteration cells with a first path report an energy above 32.5 (up to
  55.7). Every such first path is at its true delay, and no cell of several
  iterations in the cases passes 32.5. Start columns 0, 5, 16 and 27 and 0, 8,
  15 and 23 kept fewer such columns in random cells but were not swept (run
  r036's record).
- A path 30 dB below the main one and half an IFFT bin earlier keeps its
  start column by a small margin: about 2^-21.9 of its energy against the
  limit of 2^-22.
- The copy limit of 2^-16 rests on model cells: in 4,000 random cells of one
  to three paths no copy changed a first path, and two cells of the
  `four_paths` case hold the limit in the RTL. A copy whose residue passes
  2^-16 would enter the subspace (run r038's record).
- In the block's flat timing at FF the input stream keeps about 3.1 ps of
  hold and `rst_n` 3.3 ps (20.9 and 25.1 ps in release 1.7), below the 4 to
  6 ps that the port margins allow for flat timing at the top, so the top
  must check hold on them flat (integration notes, section Port timing). The
  SDCs' reference register for the port budgets now arrives 23.2 ps earlier
  than release 1.7's (220.8 against 244.0 ps at SS), which moves the input
  data as much earlier against the capturing clock; that this is the whole
  cause was not confirmed.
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
  but five fall short of the 4 ps aimed for (1.6 to 3.7 ps) and six lead by
  more than 12 ps. `u_acc_ram_3` leads by 16.9 ps and is the earliest sink at
  SS, which sets the skew with the covariance builder's latest register
  (42.2 ps at SS). `u_acc_ram_0` arrives 11.2 ps later once routed than at
  the stage, and its routed lead was not computed.
- No clock gate's enable was narrowed: the lanes, lag chain and subspace MACs
  are clocked only in their phases, and about 1.1 mW of ungated registers
  outside their phases is left (specification, section Power).
- Hold at FF is +2.9 ps at sign-off; the repair does not pad endpoints that
  meet their margin (run r023).
- The setup repairs of the clock tree and global route stages run hold
  passes of their own and put 431 of the 965 hold buffers in (66 and 365).
  The input ports keep 181 hold buffers, because the tree reaches the
  decoder's input registers by a long branch in the frozen outline (run
  r022).
- The spare rule gives 227 sets on this placement by the same radius (222 in
  release 1.7, 228 in releases 1.4 and 1.5), none of them on the sequencer's
  registers this time; every register is within the bound.
- The deck DRC ran on 114 of the die's 570 windows; the router's check of
  the whole die found no violation.
- The design is 141,388 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant. The sign-off's mutant and gate checks run the twelve bench
  runs only, so they do not see the separation and four-path cases or the
  seed race bench.
- `make power-breakdown` was not run on release 1.8 (it stopped on release
  1.7's power folder), so the power is not split by unit.
- CI took 13 min 30 s on commit `b314b0a` (16 min 19 s on commit `44b1f9c`
  beside the sign-off run r039), against an aim of 30 minutes; the flow half
  sets the time. Neither run was alone on the machine.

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
their runs. `make signoff` in this checkout builds release 1.8 (runs r038 and
r039), in a checkout of commit `637077a` release 1.7 (runs r035 to r037), of
`cb6f766` release 1.6 (runs r033 and r034), of `e9a8741` release 1.5
(release 1.4's layout with ECO 2, runs r031 and r032), of `c38c047` release
1.4 (runs r029 and r030), of `2c2aaf0` release 1.2's layout with ECO 1
(release 1.3, runs r027 and r028), and of `bf89541`, `bc9336c` and `ed6aced`
releases 1.2, 1.1 and 1.0. Git tags `release-1.0` to `release-1.8` name the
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
`+case=four_paths +seed=13 +bubble=20 +bp=20` (four clean paths, the earliest
6 dB weaker, at offsets 0, 32, 64, 96, at 0, 16, 32, 48 and at 0, 57, 142,
199, and two cells of two paths whose copied columns hold only residue), both
under bubbles and backpressure. The sign-off allows the bench twelve runs, so
they run as tests of their own. `make test-start-sweep` runs the model on the
528 delay sets whose start columns are nearly singular.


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
