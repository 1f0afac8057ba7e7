# Surgeonfish-FPE

Surgeonfish-FPE is the super-resolution first-path estimator of a handset
modem's PRS positioning chain. It sums the comb channel estimates of each cell
over its repetitions, builds a forward-backward smoothed 32x32 covariance,
finds a four-column signal subspace by orthogonal iteration, scans 256
steering vectors against it and reports the earliest peaks. It is one flat
block, `fpe_top`, in ASAP7 at 1.475 GHz (678 ps at SS), with 15 SRAM macros,
an AXI4-Stream input of 128 bits and a report stream of 64 bits.

![Routed layout](doc/fpe_routed.png)

The picture is the routed design (run r007): the ACC buffer in the north-west,
the COV banks in two columns (the west one against the ACC buffer), the SUB
pair at the foot of the spine and the seed table at the east edge under COV
bank 7. Lanes are green, the subspace unit yellow, the covariance builder
cyan, the spectrum unit magenta, the accumulator and decoder red.

## Status

The design is **not signed off**. The trial netlist is complete: RTL, model,
testbench, constraints and the flow at full size. The flow now also stitches
the scan chains, builds the clock tree, routes and writes the GDS with no
router violation (run r005); the whole sign-off run on that layout comes
next.

Closed:

- Specification, interface and review table (doc/).
- Bit-exact model and generated cases; the bench passes every run bit-exact.
- RTL of every unit at full size; placed timing at SS within 5% of the period
  with scan flops, clock gates, 5% OCV and 20 ps setup uncertainty.
- Constraints for `func` and `shift`; the early sign-off run passes on the
  placed DEF.

Open (each stands in signoff/pending or below):

- Throughput at the chosen lane count (see the table).
- The cell count is far above the estimate of about 82,000 at every legal
  lane count (run r002).
- The whole sign-off run on the routed layout (DRC and LVS decks, IR drop,
  power, gate simulation, extracted slack in both modes) has not been run;
  hold in the shift mode is not repaired yet.

## Targets

Figures come from commit `c44988a` (run r005) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, placed, ideal clock | WNS >= -34 ps at 678 ps | +27.1 ps after repair (-63.0 ps before) | r005 |
| Setup at SS, routed | >= 0 | +18.2 ps, extracted, func mode | r005 |
| Hold at FF | >= 0 | +8.8 ps after routing, extracted, func mode (shift mode not repaired) | r005 |
| Clock skew | <= 60 ps | 40.3 / 29.7 / 26.5 ps at SS / TT / FF (own script) | r005 |
| Port budgets | 270 ps input stream, 340 ps report stream | in the SDC; early sign-off passes | r003 |
| SLVT share | <= 28% of cells | 9.0% placed, 10.7% routed | r005 |
| Outline | 1.6:1, 62% utilization | 266.7 x 166.6 um, 1.601, 62.0% | r005 |
| Pins | south edge, M4 and M6, pin-order file | floorplan check passes | r005 |
| Signal layers | M1 to M7 | routed on M2 to M7, 0 overflow, 0 router violations | r005 |
| Static IR drop | <= 3% a rail | not run | |
| Scan | 8 balanced chains | 8 chains of 2,987 and 2,988 flops; shift simulation passes | r005 |
| Equivalence | placed netlist equal to the RTL | equivalent (scan_en at 0) | r005 |
| Cycles a cell (workload) | <= 17,850 | 27,878 at LANES = 4 (16,166 at LANES = 8) | r002 |
| Cells | about 82,000 placed | 108,736 synthesized, 118,901 placed, 130,495 routed (LANES = 4) | r002, r005 |
| Bench, bit-exact | every run | 10 of 10 runs pass | r004 |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open, see signoff/pending), control 19 of 20 | r004 |

The lane count is 4, the legal value nearest the cell estimate (run r002).
At 4 lanes the workload misses the cycle goal, which 8 lanes meet; 8 lanes
give 140,999 synthesized cells, beyond what the sign-off command fits on the
build machine.

## Tests

The test command is `make ci` (what `.ci/run` calls after installing its
packages). It runs:

- `make test-model`: the model's own tests (pytest).
- `make test-units`: the unit benches (tests/unit/run_all.sh).
- `make test-lanes`: model and RTL at LANES = 4, 6, 8 and 10 on one case each.
- `make function`: `signoff run signoff/fpe.toml --only lock,design,bench,coverage,mutants`.
- `make fourstate`: a four-state simulation of the RTL in which no control
  output is unknown after reset.
- `make place check-floorplan test-floorplan-check route_check lane-paths`:
  the flow at full size through placement with the scan chains stitched, the
  floorplan check and its fault test, pin access and a global route, and the
  lane pipeline's paths.
- `make check-scan test-scan-check scan-sim equiv`: the chain check and its
  fault test, a shift through every chain of the placed netlist, and the
  placed netlist proved equal to the RTL with scan_en at 0.
- `make gds check-clock`: clock tree, routing, fill and the GDS merge, and the
  skew and insertion check at SS.
- `make early`: `signoff run --early` on the placed DEF.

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

- `doc/`: specification, interface, review table.
- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them.
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit benches.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage.
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: sign-off configuration, locked limits, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
