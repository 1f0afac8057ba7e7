# Surgeonfish-FPE

Surgeonfish-FPE is the super-resolution first-path estimator of a handset
modem's PRS positioning chain. It sums the comb channel estimates of each cell
over its repetitions, builds a forward-backward smoothed 32x32 covariance,
finds a four-column signal subspace by orthogonal iteration, scans 256
steering vectors against it and reports the earliest peaks. It is one flat
block, `fpe_top`, in ASAP7 at 1.475 GHz (678 ps at SS), with 15 SRAM macros,
an AXI4-Stream input of 128 bits and a report stream of 64 bits.

![Routed layout](doc/fpe_routed.png)

The picture is the routed design (run r008): the ACC buffer in the north-west,
the COV banks in two columns (the west one against the ACC buffer), the SUB
pair at the foot of the spine and the seed table at the east edge under COV
bank 7. Lanes are green, the subspace unit yellow, the covariance builder
cyan, the spectrum unit magenta, the accumulator and decoder red.

## Status

The design is **not signed off**. The whole sign-off run on the routed layout
(run r009, commit `97480c7`, the layout of run r008 at commit `962b397`)
ended in SIGNOFF OPEN: every check passed except three that stand in
signoff/pending with their figures, `mutants` (23 of 30 against 26), `sdc`
(the locked limits give the shift mode no port budget) and `goals` (cycles a
cell at LANES = 4). Static IR drop, which failed in run r007, passes since
the M8 and M9 mesh was made denser (run r008).

The RTL is frozen at commit `538fdf3`, with the outline that the floorplan
script derives from the synthesized area: a die of 266.652 x 166.590 um
(44,421.6 um2), aspect 1.6006, sized for 62.03% utilization of cells and
macros. The routed design fills 66.3% of the free core (run r008). The
design has one level, so flat timing is the level's own timing.

Closed:

- Specification, interface, review table and integration notes (doc/).
- Bit-exact model; the bench passes every run on the RTL and, in the sign-off
  run, on the synthesized and routed netlists.
- Scan (8 chains), clock tree, routing, fill and GDS with no router or deck
  DRC violation; setup and hold met in both modes at SS, TT and FF.
- Equivalence of the routed netlist to the RTL; coverage.
- Hand-off views (`make views`): LEF, Liberty at SS and FF, SPEF, netlist,
  SDC of both modes, pin order, scan chains.
- Static IR drop with the bump model of the specification: VDD 2.25%, VSS
  1.26% (run r008).

Open (each stands in signoff/pending):

- Shift port budgets, which the locked limits do not give.
- Mutants, 24 of 30 caught at LANES = 8 against a bar of 26 (run r010). No
  input sequence reaches any of the six survivors, by reading of the RTL
  with simulation probes (signoff/pending gives each reason). This is not a
  formal proof, and the command's prover decided none of them.
- Throughput at the chosen lane count.
- The cell count is far above the estimate of about 82,000 at every legal
  lane count, and the locked cell limit of 164,000 is twice the estimate.

Known weaknesses, not failures:

- The placer puts the lane array in the south-west quarter (mean position
  81 x 50 um) and the covariance builder in the north-east, not the lanes
  between the COV columns as the floorplan of the specification draws them.
  Timing is met as placed (run r008).
- Hold slack at FF is +5.3 ps (run r008). Flat timing at the modem top may
  read a few picoseconds worse than the block alone.

## Targets

Figures come from commit `962b397` (run r008) unless a row names another run.
Rows marked "own" come from the project's checks (`make targets`) on the same
build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | >= 0 at 678 ps | +17.8 ps, extracted, both modes pass | r008 |
| Hold at FF | >= 0 | +5.3 ps, extracted, both modes pass | r008 |
| Clock skew | <= 60 ps | 42.8 / 31.9 / 27.3 ps at SS / TT / FF (own) | r008 |
| Port budgets | 270 ps input stream, 340 ps report stream | func passes; shift has no locked budget | r008 |
| SLVT share | <= 28% of cells | 10.54% (own) | r008 |
| Outline | 1.6:1, 62% utilization | 266.7 x 166.6 um, 1.6006, sized 62.03% (own) | r008 |
| Pins | south edge, M4 and M6, pin-order file | pass (own) | r008 |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow, 0 DRC | r008 |
| Static IR drop | <= 3% a rail | VDD 2.25%, VSS 1.26% (bump model) | r008 |
| Scan | 8 balanced chains | 8 chains of 2,987 and 2,988 flops (own); shift simulation passes | r008 |
| Equivalence | routed netlist equal to the RTL | equivalent (scan_en at 0) | r008 |
| Cycles a cell (workload) | <= 17,850 | 27,878 at LANES = 4 (16,166 at LANES = 8) | r008, r002 |
| Cells | about 82,000 placed | 108,721 synthesized, 131,583 routed (LANES = 4) | r008 |
| Bench, bit-exact | every run | 13 of 13 items; gate simulation 20 of 20 | r008 |
| Mutants | 26 of 30 | 24 of 30 at LANES = 8 (open) | r010 |
| Power, workload | | 109.1 mW at TT, macros by the specification's figures (estimate) | r008 |

The lane count is 4, the legal value nearest the cell estimate (run r002).
At 4 lanes the workload misses the cycle goal, which 8 lanes meet; 8 lanes
give 140,999 synthesized cells, beyond what the sign-off command fits on the
build machine.

## Tests

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-units test-lanes fourstate function`, the
  model's tests, the unit benches, the lane counts 4 to 10, the four-state
  simulation after reset and `signoff run --only
  lock,design,bench,coverage,mutants`.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks early`, the flow at full size to GDS, the floorplan and
  chain checks, the shift simulation through every chain, equivalence of the
  routed netlist, the route gate (unconstrained endpoints, unmatched
  constraints, macros, supplies, unrouted nets, DRC and slack against
  signoff/pending), the target checks, each with its fault test, and
  `signoff run --early` on the placed DEF.

`make signoff` rebuilds everything from a clean checkout, writes the views,
runs the project's own checks (route gate, targets, the shift simulation
through every chain and the four-state simulation) and then the whole
sign-off command with `--record`.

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

## Tools

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off) and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
with Verilator, OpenROAD, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts.

## Layout

- `doc/`: specification, interface, review table, integration notes.
- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them.
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit benches.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage.
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: sign-off configuration, locked limits, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
