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

The picture shows the cells of the routed design of run r013 by unit, with
the routing left out: lanes 0 to 3 in greens and 4 to 7 in blues, each in
front of its COV bank; the covariance builder cyan, the subspace unit yellow,
the spectrum unit magenta, the report buffer purple, the accumulator and
decoder red, other cells grey. The ACC buffer is in the north-west, the SUB
pair at the foot of the broadcast spine, the seed table at the east edge, and
every signal pin on the south edge.

## Targets

Figures come from run r013: `make signoff` from a clean checkout of commit
`ed6aced`, with the whole sign-off command at two jobs. Rows marked "own" come
from the project's checks (`make targets`) on the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | >= 0 at 678 ps | +19.3 ps (func), extracted, both modes pass | r013 |
| Hold at FF | >= 0 | +13.5 ps, extracted, both modes pass | r013 |
| Clock skew | <= 60 ps | 34.8 / 27.9 / 25.3 ps at SS / TT / FF (own) | r013 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes | r013 |
| SLVT share | <= 28% of cells | 7.8% (own) | r013 |
| Outline | 1.6:1, 62% utilization | 292.464 x 182.790 um, 1.6000, sized 62.01% (own) | r013 |
| Lanes beside their COV banks | <= 62 um (specification) | 47.2 to 60.7 um (own) | r013 |
| Pins | south edge, M4 and M6, pin-order file | pass (own) | r013 |
| Signal layers | M1 to M7 | M1 to M7, 0 overflow, 0 DRC | r013 |
| Static IR drop | <= 3% a rail | VDD 2.98%, VSS 1.89% (bump model) | r013 |
| Scan | 8 balanced chains | 8 chains of 3,870 and 3,871 flops (own); shift simulation passes | r013 |
| Equivalence | routed netlist equal to the RTL | equivalent (scan_en at 0) | r013 |
| Cycles a cell (workload) | <= 17,850 | 16,166 at LANES = 8 | r013 |
| Cells | about 82,000 placed | 141,632 synthesized, 171,364 routed | r013 |
| Bench, bit-exact | every run | 13 of 13 items; gate simulation 20 of 20 | r013 |
| Mutants | 26 of 30 | 24 of 30 (open) | r012, r013 |
| Power, workload | | 120.8 mW at TT, macros by the specification's figures (estimate) | r013 |

## Status

The design is **not signed off**. The whole sign-off run from a clean
checkout (run r013, commit `ed6aced`) ended in SIGNOFF OPEN: 27 checks
passed, and the one open item is the mutant score, which stands in
signoff/pending with its figure.

Release 1.0 is the layout and views of commit `ed6aced` (git tag
`release-1.0`). Its release run (run r014, `signoff run --release`) ended in
SIGNOFF FAIL on the release bars, which allow nothing open: 28 checks passed
and the mutant score failed. The block is handed off with that item open.

The RTL is frozen at commit `6eea55d` (LANES = 8), with the outline that the
floorplan script derives from the synthesized area: a die of
292.464 x 182.790 um (53,459.5 um2), aspect 1.6000, sized for 62.01%
utilization of cells and macros. The design has one level, so flat timing is
the level's own timing.

Closed:

- Throughput at eight lanes: 16,166 cycles a cell against 17,850. The eight
  lanes fit the sign-off command in one level at two jobs (runs r010, r013).
- Lanes in slots in front of their COV banks, the spine between the lane
  columns and the SUB pair at its foot, held by the floorplan check (run
  r011).
- Setup and hold in both modes at SS, TT and FF, with an ECO stage on the
  routed database; clock skew; slew, capacitance and fanout; port budgets in
  both modes (the shift budgets are now locked).
- Scan (8 chains), routing, fill and GDS with no router or deck DRC
  violation; LVS as the command traces it; equivalence; coverage; static IR
  drop with the bump model of the specification.
- Hand-off views (`make views`) with their check against flat timing, and the
  integration notes (doc/integration.rst).

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26 (run r012). For each of the six
  survivors, reading of the RTL and simulation probes found no sequence at the
  ports that reaches it; this is not a proof, and signoff/pending gives each
  reason.

Known weaknesses, not failures:

- Static IR drop on VDD is 2.98% against 3%, so the top is left 0.02% for
  its own grid. The worst drop is at the east COV banks, farthest from the
  model's VDD bumps; denser M5 and M6 straps over the east lanes were not
  tried.
- The design is 141,632 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size, gives the breakdown by
  unit).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- 14,823 hold buffers, far above the plan's 3,000 to 4,000. Only 3,078 serve
  endpoints that fail hold at FF without them. Most of the rest were put in
  for the hold margins of the three repair stages, 10,499 on scan SI hops
  (run r017, `make hold-buffers`).

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-units test-lanes fourstate function`, the
  model's tests, the unit benches, the lane counts 4 to 10, the four-state
  simulation after reset and `signoff run --only
  lock,design,bench,coverage,mutants`.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks views test-views early`: the flow at full size to GDS
  (ECO included), the floorplan and chain checks, the shift simulation
  through every chain, equivalence of the routed netlist, the route gate
  (unconstrained endpoints, unmatched constraints, macros, supplies, unrouted
  nets, DRC and slack against signoff/pending), the target checks, the
  hand-off views and their check, each check with its fault test, and
  `signoff run --early` on the placed DEF.

`make signoff` rebuilds everything from a clean checkout, writes the views,
runs the project's own checks (route gate, targets, the shift simulation
through every chain and the four-state simulation) and then the whole
sign-off command with `--record` at two jobs (`SIGNOFF_JOBS`), which keeps the
eight-lane design inside the build machine's 48 GB. `make views` writes GDS,
LEF, Liberty at SS and FF, SPEF, the routed netlist, both SDCs, the pin order
and the scan chain list into `build/fpe/views/`. `make image` draws the
picture above. `make hold-buffers` writes `build/fpe/hold_buffers.txt`, the
routed design's hold buffers by stage and by class of the endpoint they serve,
with each class's hold slack at FF before repair.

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

## Tools

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off) and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
with Verilator, OpenROAD, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout

- `doc/`: specification, interface, review table, integration notes.
- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them.
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit benches.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage.
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: sign-off configuration, locked limits, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
