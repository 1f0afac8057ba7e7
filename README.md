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

The picture shows the cells of release 1.3's routed design (ECO 1 on
release 1.2's layout, run r027) by unit, with the routing left out: lanes 0
to 3 in greens and 4 to 7 in blues, each in front of its COV bank; the
covariance builder cyan, the subspace unit yellow, the spectrum unit magenta,
the report buffer purple, the accumulator and decoder red, other cells grey.
The ACC buffer is in the north-west, the SUB pair at the foot of the
broadcast spine, the seed table at the east edge, and every signal pin on the
south edge. The ECO's 21 cells stand among the peak unit's cells and are too
few to tell apart at this scale.

## Targets

Figures come from run r027: the whole sign-off run of release 1.3 (ECO 1 on
release 1.2's routed database, `signoff/fpe_eco1.toml`) from a clean checkout
of commit `2329365`, at two jobs. Rows marked "own" come from the project's
checks (`make eco-targets` and the like) on the same build. Where release 1.2
(run r025) differs, its figure is given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | >= 0 at 678 ps | +21.5 ps (func), extracted, both modes pass | r027 |
| Hold at FF | >= 0 | +4.0 ps, extracted, both modes pass | r027 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 36.7 / 34.2 / 32.4 ps at SS / TT / FF (own) | r027 |
| Hold buffers | the plan's 3,000 to 4,000; goals of at most 1,000 on scan SI and 1,500 on SRAM inputs | 1,096: 43 on scan SI, 689 on SRAM inputs, 13 on D pins, 351 on input ports (own, release 1.2; the ECO added none) | r025, r027 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes; the ECO's port table within 0.1 ps of release 1.2's | r027 |
| SLVT share | <= 28% of cells | 10.80% (own) | r027 |
| Outline | frozen die, at most 53,460 um2 (goal); 1.6:1; netlist at most 62.5% of it | 292.464 x 182.790 um (53,459.5 um2), 1.6000; netlist 62.01%, routed 64.82% (own) | r027 |
| Lanes beside their COV banks | <= 62 um (specification) | 47.2 to 60.7 um (own) | r027 |
| Pins | south edge, M4 and M6, pin-order file | pass (own); the LEF is release 1.2's byte for byte | r027 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC | r027 |
| Static IR drop | <= 3% a rail; the block's goal 2.4% | VDD 2.30%, VSS 1.17% (bump model) | r027 |
| Scan | 8 balanced chains | 8 chains of 3,870 and 3,871 flops, stitched by clock gate (own); shift simulation passes on the routed netlist | r027 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 795 compare points that rest on simulation (below) | r027 |
| ECO 1, frozen design | ports, pins, pin order, outline, placement, clock tree kept | 7 of 7; 21 cells added, 22 removed, 1 resized, 0 moved, 90 nets rerouted, within the goals of 42, 22, 44, 0 and 180 | r027 |
| Cycles a cell (workload) | <= 17,850 | 16,166 at LANES = 8 | r027 |
| Cells | about 82,000 placed | 141,705 synthesized from the patched RTL (141,632 for release 1.2), 158,223 routed | r025, r027 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs); gate simulation 24 of 24 | r027 |
| Mutants | 26 of 30 | 24 of 30 (open) | r012, r015, r016, r025, r027 |
| Power, workload | | 120.8 mW at TT, leakage 2.2 mW, macros by Liberty plus the specification's figures (estimate) | r027 |

Equivalence of release 1.3, run by run on the ECO's build (all with scan_en
held at 0, so the scan paths are not compared):

- The sign-off command's `rtl` check compares the ECO's final netlist with
  the patched RTL, register by register from matching start states. It
  proved 67 of 67 outputs, the next states of 30,166 of the 30,961
  registers, every register's clock, edge, reset and set, and all 1,339 macro
  inputs. The next states of the other 795 registers, the covariance
  recursion's Booth digits (`u_covariance.u_recursion.digits_q`), were not
  decided: 795 of its 94,289 compare points rest on 64 random runs of 20,000
  cycles, which found no difference. So this is not a full proof (release
  1.2: 797, run r025).
- Its `equiv` check compares the final netlist with the patched RTL's
  synthesized netlist in the same way, and proved every compare point: 67
  outputs, 30,961 next states, clocks, resets and 1,339 macro inputs.
- The project's `make eco-equiv` (tools/equiv.sh) compares the ECO's routed
  netlist without its tap cells against a reference that synthesis builds
  from the patched RTL, with `scan_out` taken off both sides: EQUIVALENT, by
  a certificate that the equivalence tool's checker accepted, with registers
  matched freely and the 15 macros compared at their pins (run r027).
- Against release 1.2, only the first path's comparator may differ. No proof
  compares the two netlists: the cone finder's simulation of both (2,048
  values) found one changed register input, `candidate_above`'s, and the
  frozen check counted no changed start cell but the removed comparator and
  the one resized buffer.

## Status

The design is **not signed off**. Release 1.3 is release 1.2 with ECO 1:
the first path is the earliest peak whose energy is greater than or equal to
the threshold, and status bit [54] follows (doc/interface.rst, section
Peaks); release 1.2 took only a peak strictly above it. The change was made
as a functional ECO on release 1.2's routed database (run r027): the patched
RTL was synthesized, its changed cone of 21 cells brought into the database,
the old comparator's 22 cells removed, one buffer swapped to another Vt of
the same footprint, no start cell moved and 90 nets rerouted. The LEF, both
SDCs, the pin order and the chains are release 1.2's.

The whole sign-off run of the ECO's configuration from a clean checkout (run
r027, commit `2329365`) ended in SIGNOFF OPEN: 28 checks passed, the frozen
check and the ECO's goals among them. Its release run (run r028, `signoff
run --release`) ended in SIGNOFF FAIL on the release bars, which allow
nothing open: 29 checks passed and the mutant score failed. The open item is
the mutant score, which stands in signoff/pending under both configurations'
names. Git tag `release-1.3` marks the commit that lands release 1.3 with
its records. Runs r027 and r028 built commit `2329365`; the commits after it
add `make eco-model`, documents and run records, which change no stage's
result.

Release 1.2 (tag `release-1.2`, commit `bf89541`, runs r025 and r026) is the
start of the ECO and stays buildable byte for byte: `make` on this checkout
writes the same final DEF and routed netlist as run r025 (run r027), and the
RTL, bench, cases and scripts of release 1.2 are unchanged. Its whole run
ended in SIGNOFF OPEN on the mutant score (27 checks passed) and its release
run in SIGNOFF FAIL on that item (28 passed). It clocks the SRAMs with their
neighbouring registers (run r021), repairs hold once on extracted wires with
a margin for each class of endpoint (run r023) and stitches each clock gate's
flops in a row (run r024). Release 1.1 (tag `release-1.1`, commit `bc9336c`,
runs r019 and r020) and release 1.0 (tag `release-1.0`, commit `ed6aced`,
runs r013 and r014) stay buildable from their tags. The whole run of release
1.2's configuration was not repeated for release 1.3, since its build is byte
for byte run r025's; only its timing checks ran again on that build, for the
ECO's before-and-after table (run r027).

RTL freeze has moved to the commit that folds ECO 1 into the RTL (its
message says so): the locked bench cases now hold release 1.3's first-path
rule, so the RTL, model and tests carry ECO 1's patches as they were, and the
threshold case is the twelfth bench run (specification, section RTL freeze).
Release 1.2's RTL was frozen at commit `6eea55d` (LANES = 8). Release 1.3
(tag `release-1.3`) and release 1.2 (tag `release-1.2`) are rebuilt from their
tags: `make signoff` in a checkout of the tag makes each one's layout and runs
its own configurations; main no longer holds ECO 1's patches, make rules or
sign-off configuration, which apply to release 1.2's RTL. The outline is frozen in
the floorplan script: a die of 292.464 x 182.790 um (53,459.5 um2), aspect
1.6000, derived once from the synthesized area at 62% (specification,
section Floorplan). The floorplan check fails when the netlist with its scan
twins and the macros would take more than 62.5% of it. The design has one
level, so flat timing is the level's own timing.

Closed:

- Throughput at eight lanes: 16,166 cycles a cell against 17,850. The eight
  lanes fit the sign-off command in one level at two jobs (runs r010, r013,
  r019, r025).
- Lanes in slots in front of their COV banks, the spine between the lane
  columns and the SUB pair at its foot, held by the floorplan check (run
  r011).
- Setup and hold in both modes at SS, TT and FF, with an ECO stage on the
  routed database; clock skew; slew, capacitance and fanout; port budgets in
  both modes.
- Scan (8 chains), routing, fill and GDS with no router or deck DRC
  violation; LVS as the command traces it; equivalence as stated above;
  coverage.
- Static IR drop at 2.30% on VDD and 1.17% on VSS with the bump model,
  within the block's goal of 2.4% a rail, so at least a fifth of the 3% limit
  is left to the modem top's grid (run r018 for the grid, r025 for the
  figures).
- Hold buffers at 1,096 (43 on scan SI pins, 689 on SRAM inputs), within
  the plan's 3,000 to 4,000 and the goals of 1,000 and 1,500, and clock skew
  of 36.7, 34.2 and 32.4 ps at SS, TT and FF, within the clock tree stage's
  40 ps (runs r021, r023, r024, r025).
- The outline of RTL freeze, fixed in the floorplan (the die area goal).
- Hand-off views (`make views`) with their check against flat timing, and the
  integration notes (doc/integration.rst).
- ECO 1 (release 1.3): the frozen check keeps ports, pins, pin order,
  outline, placement and clock tree of release 1.2, with the old comparator's
  22 cells its only exception, and the ECO's goals on its figures pass;
  equivalence to the patched RTL (below); the new case passes on the patched
  RTL and fails on release 1.2's; the LEF is release 1.2's byte for byte
  (run r027).

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26, after three attempts: a unit
  test at four lanes, the reading of the six survivors at eight lanes with
  simulation probes (run r012), and a directed bench run with report stalls
  at every offset of the handover to the next cell (run r015), with each
  survivor's invariant written as an RTL assertion that every bench run
  checks (run r016). No sequence at the ports reached a survivor, but the
  assertions check simulated runs only and are no proof; signoff/pending
  gives each survivor's invariant and assertion. ECO 1 keeps the score (24
  of 30, the same six survivors, in run r027), and its configuration has the
  same row under its own name.

Known weaknesses, not failures:

- Hold at FF is +4.0 ps at sign-off (+14.2 ps in release 1.1), because the
  repair no longer pads endpoints that meet their margin. The margins rest on
  the difference between the flow's extraction and sign-off's, measured on
  the release 1.1 layout (run r023).
- The input ports keep 351 hold buffers: the tree reaches the decoder's
  input registers by a long branch in the frozen outline (run r022). Three
  attempts on the tree did not hold, and the one that fixed the port paths
  lifted the skew at SS to 43.4 ps.
- The SLVT share rose from 7.47% to 10.80% and the workload power from
  120.71 to 120.84 mW in release 1.2 (run r025). Run r027 gives the cause of
  the SLVT share from the setup repairs by stage: the scan order by clock gate
  and the end of hold repair at the clock tree stage, together. The added
  leakage explains little of the power; the rest, switching and clock power, was not
  looked into.
- That ECO 1 changed no register's function outside the first path's
  comparator, against release 1.2, rests on the cone finder's simulation of
  both netlists (2,048 values at 30,961 registers, 1,339 macro inputs and 67
  outputs) and on the frozen check; the proofs compare the ECO's netlist
  with the patched RTL, not with release 1.2 (run r027).
- The deck DRC of runs r027 and r028 ran on 114 of the die's 570 windows,
  as the command draws them, and which windows were drawn was not read, so
  the ECO's area may lie outside the sample. The router reported no
  violation after the ECO's routes.
- Sign-off's port slacks moved by up to 0.33 ps between release 1.2 and the
  ECO, on paths far from the ECO, and why was not looked into (run r027).
- Release 1.2 has no spare cells, so ECO 1 changed base layers (21 new cells
  and an implant swap). Run r027 gives the spare set a metal-only ECO would
  have needed, as a plan for the next base.
- The design is 141,632 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size, gives the breakdown by
  unit).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant.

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
  `signoff run --early` on the placed DEF. Then ECO 1 (`make eco eco-equiv
  eco-bench eco-model`): the patches applied to a copy, the patched RTL
  synthesized, the ECO stage on the routed database, its equivalence, the
  patched bench with the new case, and the patched model's tests and cases.

`make signoff` rebuilds everything from a clean checkout: release 1.2's
flow to GDS and ECO 1 on its routed database, the views of both, the
project's own checks on both layouts (route gate, targets, equivalence, the
shift simulation through every chain and the four-state simulation) and the
patched model's checks, then the whole sign-off command with `--record` on
each configuration (`signoff/fpe.toml` for release 1.2,
`signoff/fpe_eco1.toml` for the ECO) and `--release` on the ECO's, one after
the other at two jobs (`SIGNOFF_JOBS`), which keeps the eight-lane design
inside the build machine's 48 GB.
`make views` writes GDS,
LEF, Liberty at SS and FF, SPEF, the routed netlist, both SDCs, the pin order
and the scan chain list into `build/fpe/views/`; `make eco-views` writes the
same for the ECO into `build/eco1/views/`, and `make eco-port-table` its
port table. `make eco-image` draws the
picture above (`make image` draws release 1.2's). `make hold-buffers` writes `build/fpe/hold_buffers.txt`, the
routed design's hold buffers by stage and by class of the endpoint they serve,
with each class's hold slack at FF before repair. `make port-table` writes
`build/fpe/port_table.txt`, the port timing of the integration notes: each
port group's worst model arc, what it keeps of its budget and its flat
slack, and the scan_en tree.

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

ECO 1's bench (`eco/eco1/design.json`) has the same eleven runs on the patched
copy's cases and a twelfth, `+case=threshold +seed=11 +bubble=30 +bp=30`:
a peak exactly at the threshold before a higher one, the only peak at the
threshold (status bit [54] clears), a peak one LSB below it, threshold 0 and
the largest threshold, under bubbles and backpressure.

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
- `eco/`: functional ECOs on a release's routed database, one folder each:
  the RTL, model and test patches, the ECO's bench runs and its make rules.
- `signoff/`: sign-off configurations (release 1.2 and ECO 1), locked
  limits, the bump model, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
