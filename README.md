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

The picture shows the cells of release 1.4's routed design (run r029) by
unit, with the routing left out: lanes 0 to 3 in greens and 4 to 7 in blues,
each in front of its COV bank; the covariance builder cyan, the subspace
unit yellow, the spectrum unit magenta, the report buffer purple, the
accumulator and decoder red, other cells grey, and the 228 spare sets as
black dashes. The ACC buffer is in the north-west, the SUB pair at the foot
of the broadcast spine, the seed table at the east edge, and every signal pin
on the south edge.

## Targets

Figures come from run r029: the whole sign-off run of release 1.4
(`signoff/fpe.toml`) from a clean checkout of commit `0638357`, at two jobs.
Rows marked "own" come from the project's checks (`make targets`,
`make hold-buffers` and the like) on the same build. Where release 1.3 (run
r027) differs, its figure is given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | >= 0 at 678 ps | +16.6 ps (func), extracted, both modes pass; shift +2,130.8 ps (release 1.3 +21.5 and +2,116.8) | r029 |
| Hold at FF | >= 0 | +4.3 ps, extracted, both modes pass (release 1.3 +4.0) | r029 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 33.0 / 26.0 / 25.1 ps at SS / TT / FF, 30.8 ps at SS at the clock tree stage (own; release 1.3 36.7 / 34.2 / 32.4) | r029 |
| Hold buffers | the plan's 3,000 to 4,000; goals of at most 1,000 on scan SI and 1,500 on SRAM inputs | 1,281: 63 on scan SI, 797 on SRAM inputs, 65 on D pins, 356 on input ports (own; release 1.3 1,096); spares are not counted | r029 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes; port skew 14.3 ps (at most 33.9); report stream output setup +105.3 ps at SS, output hold +57.9 ps at FF | r029 |
| SLVT share | <= 28% of cells | 12.09% with the spare cells, 10.80% without (own; release 1.3 10.80%) | r029 |
| Outline | frozen die, at most 53,460 um2 (goal); 1.6:1; netlist with spares at most 62.5% of it | 292.464 x 182.790 um (53,459.5 um2), 1.6000; netlist 62.39% with 226.0 um2 of spares, routed 65.19% (own) | r029 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set; area within 236 um2 | 228 sets, 2,280 cells, 226.0 um2; 13.82 um at most; tied, dont_touch, locked, unmoved since placement (own) | r029 |
| Lanes beside their COV banks | <= 62 um (specification) | 46.5 to 61.6 um (own) | r029 |
| Pins | south edge, M4 and M6, pin-order file | pass (own); the LEF is release 1.3's byte for byte | r029 |
| Signal layers | M1 to M7 | M1 to M7, 0 global route overflow, 0 router and deck DRC (the deck on 114 of 570 windows) | r029 |
| Static IR drop | <= 3% a rail; the block's goal 2.4% | VDD 2.31% (16.1 mV), VSS 1.14% (bump model) | r029 |
| Scan | 8 balanced chains | 8 chains of 3,870 and 3,871 flops, stitched by clock gate (own); shift simulation passes on the placed netlist | r029 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 801 compare points that rest on simulation (below) | r029 |
| Cycles a cell (workload) | <= 17,850 | 16,166 at LANES = 8 | r029 |
| Cells | about 82,000 placed | 141,705 synthesized, 160,384 routed with the 2,280 spare cells and the taps (own) | r029 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs, the threshold case among them); gate simulation 24 of 24 | r029 |
| Mutants | 26 of 30 | 24 of 30 (open); control 18 of 20 | r012, r015, r016, r029 |
| Power, workload | | 120.8 mW at TT, leakage 2.22 mW (4.9 uW of it the spares'), macros by Liberty plus the specification's figures (estimate) | r029 |

Equivalence of release 1.4, on the build of run r029 (all with scan_en held
at 0, so the scan paths are not compared):

- The sign-off command's `rtl` check compares the final netlist with the RTL,
  register by register from matching start states. It proved 67 of 67
  outputs, the next states of 30,160 of the 30,961 registers, every
  register's clock, edge, reset and set, and all 1,339 macro inputs. The next
  states of the other 801 registers were not decided, and rest on 64 random
  runs of 20,000 cycles, which found no difference. By its points list they
  are the products and partial sums of the multipliers: 505 in the subspace
  MACs, 145 in the subspace energy units, 87 in the spectrum energy unit, 54
  in the reciprocal square root, 9 Booth digits of the covariance recursion
  and the first path's `candidate_above`. So this is not a full proof
  (release 1.3: 795 points).
- Its `equiv` check compares the final netlist with the synthesized netlist in
  the same way, and proved every compare point: 67 outputs, 30,961 next
  states, clocks, resets and 1,339 macro inputs.
- The project's `make equiv` (tools/equiv.sh) compares the routed netlist
  without its tap cells against a reference that synthesis builds from the
  RTL, with `scan_out` taken off both sides: EQUIVALENT, by a certificate that
  the equivalence tool's checker accepted, with registers matched freely and
  the 15 macros compared at their pins.
- No spare cell is in a compare point: every spare output is open, which the
  floorplan check holds, so no register, output or macro input reads one.

## Status

The design is **not signed off**. Release 1.4 is the next base: the same
block, outline, pins and pin order as release 1.3, laid out anew from RTL
that carries ECO 1's first-path rule (the earliest peak whose energy is
greater than or equal to the threshold, doc/interface.rst, section Peaks),
with 228 full sets of spare cells so that the next change of function of ECO
1's size can be made in metal alone. Its LEF is release 1.3's byte for byte,
so the modem top keeps its floorplan.

The whole sign-off run from a clean checkout (run r029, commit `0638357`)
ended in SIGNOFF OPEN: 27 checks passed, and the one open item is the mutant
score, which stands in signoff/pending. Its release run (run r030, `signoff
run --release`, beside it on the same build) ended in SIGNOFF FAIL on the
release bars, which allow nothing open: 28 checks passed, the record check
20 of 20 against run r029's rows among them, and the mutant score failed.
Git tag `release-1.4` marks the commit that lands release 1.4 with its
records. Runs r029 and r030 built commit `0638357`; the commits after it add
the records, the README, the integration notes, the picture, the pending
row's text, a tool note, the floorplan check's one-pass LEF reader and a
fault case, which change no stage's result.

RTL freeze has moved to commit `f43d44c`, which folds ECO 1 into the RTL:
the locked bench cases now hold release 1.3's rule, so the RTL, model and
tests carry ECO 1's patches as they were, and the threshold case is the
twelfth bench run (specification, section RTL freeze). Any later change to
the RTL needs a reason from a report, a review or a failing test. The outline
is frozen in the floorplan script: a die of 292.464 x 182.790 um (53,459.5
um2), aspect 1.6000, derived once from the synthesized area at 62%
(specification, section Floorplan). The floorplan check fails when the
netlist with its scan twins, the macros and the spare cells would take more
than 62.5% of it. The design has one level, so flat timing is the level's own
timing.

Earlier releases are rebuilt from their tags: `make signoff` in a checkout of
tag `release-1.3` (commit `2c2aaf0`, runs r027 and r028) builds release 1.2's
layout and ECO 1 on it and runs both configurations; tag `release-1.2`
(commit `bf89541`, runs r025 and r026), `release-1.1` (commit `bc9336c`, runs
r019 and r020) and `release-1.0` (commit `ed6aced`, runs r013 and r014) build
their own. Main no longer holds ECO 1's patches, make rules or sign-off
configuration, which apply to release 1.2's RTL; the ECO stage's scripts stay
for the next functional ECO.

Closed:

- Throughput at eight lanes: 16,166 cycles a cell against 17,850. The eight
  lanes fit the sign-off command in one level at two jobs (runs r010, r013,
  r019, r025, r029).
- Lanes in slots in front of their COV banks, the spine between the lane
  columns and the SUB pair at its foot, held by the floorplan check (run
  r011); the spine gap is 6 um from release 1.4 (run r029).
- Setup and hold in both modes at SS, TT and FF, with an ECO stage on the
  routed database; clock skew; slew, capacitance and fanout; port budgets in
  both modes.
- Scan (8 chains), routing, fill and GDS with no router or deck DRC
  violation; LVS as the command traces it; equivalence as stated above;
  coverage.
- Static IR drop within the block's goal of 2.4% a rail with the bump model,
  so at least a fifth of the 3% limit is left to the modem top's grid (run
  r018 for the grid, r029 for the figures).
- Hold buffers within the goals of 1,000 on scan SI pins and 1,500 on SRAM
  inputs, and clock skew within the clock tree stage's 40 ps (runs r021,
  r023, r024, r029).
- The outline of RTL freeze, fixed in the floorplan (the die area goal).
- Spare cells for metal-only changes: 228 sets of the specification's kinds,
  each unit's in the Vt its paths need, every register within 14 um of a full
  set, within the area that the frozen die leaves, held by the floorplan
  check on the placed and the routed design (run r029).
- Hand-off views (`make views`) with their check against flat timing, and the
  integration notes (doc/integration.rst).

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26, after three attempts: a unit
  test at four lanes, the reading of the six survivors at eight lanes with
  simulation probes (run r012), and a directed bench run with report stalls
  at every offset of the handover to the next cell (run r015), with each
  survivor's invariant written as an RTL assertion that every bench run
  checks (run r016). No sequence at the ports reached a survivor, but the
  assertions check simulated runs only and are no proof; signoff/pending
  gives each survivor's invariant and assertion. The folded RTL has the same
  six survivors as releases 1.2 and 1.3 (run r029).

Known weaknesses, not failures:

- Hold at FF stays a few ps above zero at sign-off, because the repair no
  longer pads endpoints that meet their margin. The margins rest on the
  difference between the flow's extraction and sign-off's, measured on the
  release 1.1 layout (run r023).
- The input ports keep 356 hold buffers: the tree reaches the decoder's
  input registers by a long branch in the frozen outline (run r022). Three
  attempts on the tree did not hold, and the one that fixed the port paths
  lifted the skew at SS to 43.4 ps.
- Hold buffers rose from 1,096 to 1,281, all from the global route stage's
  setup repair, whose start was 11 ps worse than release 1.2's (run r029).
  Which paths set that start was not looked into.
- A change of ECO 1's full size takes the cells of five sets, the farthest
  22.5 um from the changed register, farther than the 9.5 um at which ECO 1's
  cells stood; the timing of such a change rests on the library estimate in
  the specification, and no metal-only change has been made on this base
  (run r029). The spare cells' dont_touch flags live in the database, not in
  the views, and the ECO stage's script clears every dont_touch flag when it
  ends, so a later ECO must set the spares' flags again.
- The spine gap was widened once, on one netlist, to bring lane 7 back within
  its bound (61.6 um against 62); a later netlist may lean again.
- The SLVT share rose from 7.47% to 10.80% in release 1.2 (cause in run
  r027); with the spares' 2,240 SLVT cells it is 12.09%.
- The deck DRC of runs r029 and r030 ran on 114 of the die's 570 windows, as the command draws them, and which windows were drawn was not read. The router reported no violation on the whole die.
- The design is 141,705 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size, gives the breakdown by
  unit).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-cases test-units test-lanes fourstate
  function`, the model's tests, every case written again by the generator
  and compared with the committed one, the unit benches, the lane counts 4
  to 10, the four-state simulation after reset and `signoff run --only
  lock,design,bench,coverage,mutants`.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks views test-views early test-spare-table`: the flow at
  full size to GDS, spare cells included, the floorplan and chain checks
  (the spare items among them), the shift simulation through every chain,
  equivalence of the routed netlist, the route gate (unconstrained
  endpoints, unmatched constraints, macros, supplies, unrouted nets, DRC and
  slack against signoff/pending), the target checks, the hand-off views and
  their check, each check with its fault test, `signoff run --early` on the
  placed DEF, and the spare table written again and compared with
  `doc/spare_table.csv`.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS,
the views, the project's own checks on the layout (route gate, targets,
equivalence, the shift simulation through every chain, the four-state
simulation and the generator's cases), then the whole sign-off command with
`--record` and after it with `--release`, at two jobs (`SIGNOFF_JOBS`),
which keeps the eight-lane design inside the build machine's 48 GB. In runs
r029 and r030 the release run was started by hand beside the recorded run,
on the same build, once that run had begun. `make views` writes GDS, LEF,
Liberty at SS and FF, SPEF, the routed netlist, both SDCs, the pin order and
the scan chain list into `build/fpe/views/`. `make image` draws the picture
above, and `make spare-table` writes `doc/spare_table.csv`, the spare cells
by unit, set, kind, Vt, place and tie net, with their leakage at TT by unit.
`make unit-slack` gives each unit's worst setup slack at SS on the routed
design, from which the spares' Vt is taken. `make hold-buffers` writes
`build/fpe/hold_buffers.txt`, the routed design's hold buffers by stage and by
class of the endpoint they serve, with each class's hold slack at FF before
repair. `make port-table` writes `build/fpe/port_table.txt`, the port timing
of the integration notes: each port group's worst model arc, what it keeps
of its budget and its flat slack, and the scan_en tree.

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
| `+case=threshold +seed=11 +bubble=30 +bp=30` | a peak exactly at the threshold before a higher one, the only peak at the threshold (status bit [54] clears), a peak one LSB below it, threshold 0 and the largest threshold, under bubbles and backpressure |


## Tools

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off) and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
with Verilator, OpenROAD, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout

- `doc/`: specification, interface, review table, integration notes, spare table.
- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them.
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit benches.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage,
  with the spare plan (`flow/spares.plan`) and the ECO stage's scripts for the
  next functional ECO (`flow/eco_function.tcl`, `flow/eco_cone.py`).
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: the sign-off configuration, locked limits, the bump model,
  pending list.
- `runs/`: the table of runs and a record of each run that decided something.
