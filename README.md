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

The picture shows the cells of release 1.6's routed design by unit, with the
routing left out: lanes 0 to 3 in greens and 4 to 7 in blues, each in front
of its COV bank; the covariance builder cyan, the subspace unit yellow, the
spectrum unit magenta, the report buffer purple, the accumulator and decoder
red, other cells grey, the 226 spare sets as black dashes, and each SRAM's
clock gate with its buffer in orange at the macro's clock pin. The ACC buffer
is in the north-west, the SUB pair at the foot of the broadcast spine, the
seed table at the east edge, and every signal pin on the south edge.

## Targets

Figures come from run r033, the whole sign-off run of release 1.6 from a
clean checkout of commit `8e96994` at two jobs (`signoff run signoff/fpe.toml
--record`). Rows marked "own" come from the project's checks on the same
layout (`make targets`, `make hold-buffers`, `make gate-slack` and the like).
Release 1.5's figure (run r031) is given where it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload | at most 80.0 mW at TT (goal) | 71.08 mW (release 1.5: 120.81); macros 29.86 mW of it, by Liberty plus the specification's figures (estimate); leakage 2.22 mW | r033 |
| Setup at SS, routed | >= 0 at 678 ps | +22.3 ps (func), extracted, both modes pass (+16.6) | r033 |
| Hold at FF | >= 0 | +3.0 ps in both modes, extracted (+4.3) | r033 |
| SRAM clock gates | clock-gating checks at every corner in both modes | pass at sign-off; in func +113.8 ps setup at SS and +78.6 ps hold at FF (own) | r033 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 35.4 / 28.8 / 26.4 ps at SS / TT / FF (own), 36.4 ps by the command | r033 |
| Hold buffers | at most release 1.5's 1,281, 797 on SRAM inputs | 1,213, 794 on SRAM inputs, 56 on scan SI (own) | r033 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes | r033 |
| Outline, pins | frozen die; south edge, M4 and M6, pin-order file; LEF of release 1.5 | 292.464 x 182.790 um; the LEF and pin order release 1.5's byte for byte (own) | r033 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set | 226 sets (2,260 cells) placed again by the same rules, every register within 13.77 um (own) | r033 |
| SLVT share | <= 28% of cells | 12.17% with the spare cells (own) | r033 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC (the deck on 114 of 570 windows) | r033 |
| Static IR drop | <= 3% a rail; the block's goal 2.4% | VDD 1.02% (7.1 mV), VSS 1.19% (8.3 mV) (2.31% and 1.14%) | r033 |
| Scan | 8 balanced chains | 8 chains of 3,870 and 3,871 flops; shift simulation passes (own) | r033 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 793 compare points that rest on simulation (below) | r033 |
| Cycles a cell (workload) | <= 17,850 | 16,166 | r033 |
| Cells | about 82,000 placed | 141,609 synthesized by the command's count, 160,018 routed with the 2,260 spare cells and the taps | r033 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs); gate simulation 24 of 24 | r033 |
| Mutants | 26 of 30 | 24 of 30 (open), the same six survivors | r012, r015, r016, r033 |
| Wire length | | 947,689 um (931,700) | r033 |

Power by mode at TT: 71.08 mW in `func` on the workload, 779 nJ a cell and
49.9 uJ an occasion of 64 cells (run r033); 39.7 mW in `shift` at 200 MHz
(`make power-shift`, on the same layout). The integration notes give the
breakdown.

Equivalence of release 1.6 (all with scan_en held at 0, so the scan paths
are not compared): the command's `rtl` check passed with 793 of 94,304
compare points undecided, which rest on random simulation (the multipliers'
products and partial sums, as in earlier releases), so it is not a full
proof; its `equiv` check proved every point, and the project's `make equiv`
found the routed netlist EQUIVALENT to a reference synthesized from the RTL.

## Status

The design is **not signed off**. Release 1.6 has release 1.5's function,
with ECO 2's peak count now in the RTL, and is laid out anew in the frozen
outline with the same pins and LEF. Each SRAM wrapper gates its macro's clock
on the request, without the stall (specification, section Memories), which
takes the workload from 120.81 to 71.08 mW at TT.

The whole sign-off run from a clean checkout (run r033, commit `8e96994`)
ended in SIGNOFF OPEN: 27 checks passed, and the mutant score, the one open
item, stands in signoff/pending. Its release run (run r034, beside it on the
same build) ended in SIGNOFF FAIL on the mutant score and on its record
check, which compared the power with release 1.5's recorded row because run
r033 had not yet written its own; it was not run again. Each run took
3 h 40 min. The commits after `8e96994` up to the release commit `cb6f766`
add reports, checks, the picture and documents, and change no stage input.

RTL freeze moved to commit `a40757f`, which folds ECO 2's patches into the
RTL, model and tests (specification, section RTL freeze). The outline is
frozen in the floorplan script: a die of 292.464 x 182.790 um (53,459.5 um2),
aspect 1.6000. The design has one level, so flat timing is the level's own
timing.

Closed:

- ECO 2 folded: the bench cases equal the locked ones, and ECO 2's patches,
  rules and sign-off configuration left the build.
- Power: 71.08 mW at TT on the workload against the goal of 80.0 mW (run
  r033). Each macro's Liberty power matches its enabled share from
  simulation within 0.02 mW (run r033's record).
- The enable slack at each gate was reported on release 1.5's layout before
  the RTL change (`make gate-enable-slack`, 40.1 ps or more); no local
  register was needed.
- The clock tree puts each gate's buffer on the macro pin and aims the macro
  pin, so hold buffers fell to 1,213 (794 on SRAM inputs) and skew stayed at
  35.4 ps (run r033).
- Setup and hold in both modes at SS, TT and FF, the gates' checks among
  them; clock skew; slew, capacitance and fanout; port budgets; scan; routing,
  GDS with no router or deck DRC violation; LVS as the command traces it;
  static IR drop; coverage; the views with the LEF held to release 1.5's.
- Throughput: 16,166 cycles a cell, and every bench run bit-exact.

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26, the same six survivors since
  run r025, after three attempts (runs r012, r015, r016); signoff/pending
  gives each survivor's invariant and assertion. No mutant was drawn in the
  new gate (run r033).
- `stall_reads`: only the four ACC banks see a stall of two cycles or more
  that begins on a read in the top-level bench. The stall rises only in the
  sequencer's REPORT state, when no COV, SUB or seed request is issued, so no
  bench input can give it for the other eleven. The wrapper's unit bench
  covers the case for all three wrapper types (`make test-sram-faults`).

Known weaknesses, not failures:

- The power saving rests on the kit's fakeram views, which charge the clock
  pin on every edge; the SRAMs have typical views only, so their timing,
  power and IR drop are estimates, and every equivalence check holds scan_en
  at 0.
- The locked models give X only after an edge with the enable low, so a
  gated macro keeps its word. A wrapper that took a stale word with no
  request waiting passes the top-level bench; only the unit bench's strict
  models catch it.
- The flow's timer does not time the SRAM gates in `shift`, where scan_en
  holds them open; only the sign-off does.
- Three macros miss the 4 ps lead at the clock tree stage (`u_sub_ram_1`
  trails its neighbours by 4.1 ps); hold is met by the buffers above.
- No clock gate's enable was narrowed: the lanes, lag chain and subspace MACs
  are clocked only in their phases, and about 1.1 mW of ungated registers
  outside their phases is left (specification, section Power).
- Hold at FF is +3.0 ps at sign-off; the repair no longer pads endpoints that
  meet their margin (run r023). The placement stage's repair put 8 hold
  buffers on decoder inputs, which earlier releases did not have.
- The input ports keep 343 hold buffers, because the tree reaches the
  decoder's input registers by a long branch in the frozen outline (run r022).
- Release 1.4 and 1.5's rule of 228 spare sets gave 226 on the new placement,
  by the same radius; every register is within the bound.
- The deck DRC ran on 114 of the die's 570 windows; the router's check of the
  whole die found no violation.
- The design is 141,609 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant.
- CI took 1,549 s (25 min 49 s) alone on commit `cb6f766`, against an aim of
  30 minutes, with nothing else running; the flow half sets the time.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-cases test-units test-sram-faults test-seed-race
  test-lanes fourstate function`: the model's tests, every case written again
  by the generator and compared with the committed one, the unit benches, the
  SRAM wrapper's bench on seven faulty copies of its port with the kit's
  models and with models whose read data lasts one cycle, the last beat of a
  seed packet swept across the start of a cell's spectrum, the lane counts 4
  to 10, the four-state simulation after reset and `signoff run --only
  lock,design,bench,coverage,mutants`.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks views test-views early test-spare-table test-def-layers
  gate-slack`: the flow at full size to GDS, spare cells included, the
  floorplan and chain checks, the shift simulation through every chain,
  equivalence of the routed netlist, the route gate (unconstrained
  endpoints, unmatched constraints, macros, supplies, unrouted nets, DRC and
  slack against signoff/pending), the target checks, the hand-off views and
  their check (the LEF must be release 1.5's byte for byte), each check with
  its fault test, `signoff run --early` on the placed DEF, the spare table
  written again and compared with `doc/spare_table.csv`, the fault cases of
  the DEF layer comparison, and the enable checks of the SRAM clock gates.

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

Releases are rebuilt from their commits, which doc/releases.rst lists with
their runs: `make signoff` in a checkout of commit `e9a8741` builds release
1.5 (release 1.4's layout with ECO 2, runs r031 and r032), of `c38c047`
release 1.4 (runs r029 and r030), of `2c2aaf0` release 1.2's layout with ECO
1 (release 1.3, runs r027 and r028), and of `bf89541`, `bc9336c` and
`ed6aced` releases 1.2, 1.1 and 1.0. Git tags `release-1.0` to `release-1.6`
name the same commits where a checkout has them.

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
| `+case=threshold +seed=11 +bubble=30 +bp=30` | a peak exactly at the threshold before a higher one, the only peak at the threshold (status bit [54] clears), a peak one LSB below it, threshold 0 and the largest threshold, then the header's peak count 4, 0, 1, 2 and 3 and a partial and a no-seed cell at 0, under bubbles and backpressure |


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
