# Surgeonfish-FPE

Surgeonfish-FPE is the super-resolution first-path estimator of a handset
modem's PRS positioning chain. It sums the comb channel estimates of each cell
over its repetitions, builds a forward-backward smoothed 32x32 covariance,
finds a four-column signal subspace by orthogonal iteration on eight complex
MAC lanes, scans 256 steering vectors against it and reports the earliest
peaks. It is one flat block, `fpe_top`, in ASAP7 at 1.475 GHz (678 ps at SS),
with 15 SRAM macros, an AXI4-Stream input of 128 bits and a report stream of
64 bits.

![Floorplan of the routed design with ECO 2](doc/fpe_eco2_floorplan.png)

The picture shows the cells of release 1.5's routed design (runs r029 and
r031) by unit, with the routing left out: lanes 0 to 3 in greens and 4 to 7
in blues, each in front of its COV bank; the covariance builder cyan, the
subspace unit yellow, the spectrum unit magenta, the report buffer purple,
the accumulator and decoder red, other cells grey, the 228 spare sets as
black dashes, and the 20 spare cells that ECO 2 wired in orange, in three
sets between SUB 1 and the seed table. The ACC buffer is in the north-west,
the SUB pair at the foot of the broadcast spine, the seed table at the east
edge, and every signal pin on the south edge.

## Targets

Figures come from run r031: the whole sign-off run of ECO 2
(`signoff/fpe_eco2.toml`) on release 1.4's layout, from a clean checkout of
commit `e9a8741`, at two jobs. Rows marked "own" come from the project's
checks (`make eco-targets`, `make eco-layers` and the like) on the same
build. Where release 1.4 (run r029) differs, its figure is given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | >= 0 at 678 ps | +16.6 ps (func), extracted, both modes pass, as release 1.4; the change's paths to `wr_word[18:16]` +101.2 to +124.4 ps | r031 |
| Hold at FF | >= 0 | +4.3 ps, extracted, both modes pass, as release 1.4; the change's paths +41.7 to +58.6 ps | r031 |
| Clock skew | <= 60 ps; the clock tree stage's goal 40 ps | 33.0 / 26.0 / 25.1 ps at SS / TT / FF (own), the tree unchanged since release 1.4 | r031 |
| Hold buffers | goals of at most 1,000 on scan SI and 1,500 on SRAM inputs | 1,281 as release 1.4 (63 on scan SI, 797 on SRAM inputs); the ECO adds no cell | r029 |
| Port budgets | 270 ps input stream, 340 ps report stream, 2.5 ns in shift | pass in both modes; the views' port timing within 0.05 ps of release 1.4's (own) | r031 |
| ECO cells | 0 added, removed, moved and resized | 0 removed, moved and resized; 3 "added", the spare TIEHIx1 cells that the command counts once wired (pending, 'tool:'); 0 components changed (own) | r031 |
| ECO nets rerouted | at most 43, from the mapped cone | 43 | r031 |
| Masks | base layers, pins, outline, clock tree and V4 to M9 unchanged | unchanged; M1, V1, M2, V2, M3, V3 and M4 change (own and the frozen check) | r031 |
| Spare cells | full sets of the specification's kinds; every register within 14 um of a full set of the release | 20 of 2,280 used (17 gates, 3 TIEHIx1, three SLVT sets); the rest tied, dont_touch, locked; 13.82 um on release 1.4's sets, 19.87 um to the sets that stay full (own) | r031 |
| SLVT share | <= 28% of cells | 12.09% with the spare cells, as release 1.4 (own) | r031 |
| Outline, pins | frozen die; south edge, M4 and M6, pin-order file | 292.464 x 182.790 um; the LEF and pin order release 1.4's byte for byte (own) | r031 |
| Signal layers | M1 to M7 | M1 to M7, 0 router and deck DRC (the deck on 114 of 570 windows) | r031 |
| Static IR drop | <= 3% a rail; the block's goal 2.4% | VDD 2.31% (16.1 mV), VSS 1.14% (bump model), as release 1.4 | r031 |
| Scan | 8 balanced chains | 8 chains of 3,870 and 3,871 flops as release 1.4; shift simulation passes on the ECO's routed netlist (own) | r031 |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0, but for 805 compare points that rest on simulation (below) | r031 |
| Cycles a cell (workload) | <= 17,850 | 16,166 | r031 |
| Cells | about 82,000 placed | 141,705 synthesized for release 1.4, 160,384 routed with the 2,280 spare cells and the taps; the patched RTL synthesizes to 141,751 (own) | r031 |
| Bench, bit-exact | every run | 15 of 15 items (12 runs) on the patched RTL; the 12 runs fail on release 1.4's RTL, each first on a header (own); gate simulation 24 of 24 | r031 |
| Mutants | 26 of 30 | 24 of 30 (open); control 18 of 20 | r012, r015, r016, r031 |
| Power, workload | | 120.81 mW at TT, leakage 2.22 mW, as release 1.4 within 0.01 mW; wire length 931,700 um (release 1.4 931,235); macros by Liberty plus the specification's figures (estimate) | r031 |

Equivalence of release 1.5, on the build of run r031 (all with scan_en held
at 0, so the scan paths are not compared):

- The sign-off command's `rtl` check compares the ECO's final netlist with
  the patched RTL, register by register from matching start states. It
  passed, with 805 of 94,289 compare points undecided, which rest on 64
  random runs of 20,000 cycles. By its points list they are the products and
  partial sums of the multipliers: 508 in the subspace MACs, 145 in the
  subspace energy units, 87 in the spectrum energy unit, 54 in the reciprocal
  square root, 10 Booth digits of the covariance recursion and the first
  path's `candidate_above` (release 1.4: 801). The three changed registers
  `wr_word[18:16]` are proved, and no used spare lies in an undecided cone.
  So this is not a full proof.
- Its `equiv` check compares the final netlist with the patched RTL's
  synthesized netlist and proved every compare point (6 of 6 items).
- The project's `make eco-equiv` (tools/equiv.sh) compares the ECO's routed
  netlist without its tap cells against a reference that synthesis builds
  from the patched RTL: EQUIVALENT, by a certificate that the equivalence
  tool's checker accepted.

## Status

The design is **not signed off**. Release 1.5 is release 1.4's routed
design with ECO 2 made in metal alone: header bits [18:16] give the number of
peaks that beats 2 and 3 report as valid (interface, section Report stream).
Every cell, its place and master, the fill, the clock tree, the pins and V4
to M9 are release 1.4's; M1 to M4 and V1 to V3 change, on 43 nets. The LEF
and pin order are release 1.4's byte for byte, so the modem top keeps its
floorplan and takes new masks M1 to M4 and new views.

The whole sign-off run of the ECO from a clean checkout (run r031, commit
`e9a8741`, `signoff/fpe_eco2.toml --record`) ended in SIGNOFF OPEN: 27
checks passed, and the two open items, the mutant score and the goal of 0
cells added, stand in signoff/pending. Its release run (run r032, `signoff
run --release`, beside it on the same build) ended in SIGNOFF FAIL on the
release bars, which allow nothing open: 28 checks passed, the record check
20 of 20 against run r031's rows among them, and the mutant score and that
goal failed. Each run took 3 h 39 min. The commits after `e9a8741` add the
CI order, the records and the documents, and change no stage's result.

Release 1.4's own configuration (`signoff/fpe.toml`) was not run again in
this release: its layout is rebuilt from the same stage inputs as run r029's
and run r029 stands for it. `make signoff` runs it first.

RTL freeze stays at commit `f43d44c`: ECO 2 lives in patches in
`eco/eco2/` that make applies to a copy of the RTL, model and tests, and
release 1.4's files are unchanged, so `make` rebuilds release 1.4's database
as it was. The outline is frozen in the floorplan script: a die of 292.464 x
182.790 um (53,459.5 um2), aspect 1.6000 (specification, section Floorplan).
The design has one level, so flat timing is the level's own timing.

Closed:

- ECO 2 in metal alone: the change's cone (15 cells) mapped onto 17 gates and
  3 TIEHIx1 of three SLVT spare sets, every form and the whole mapping proved
  against the cone, the 40 nets that it loads or drives routed again on M2 to
  M4 with every other net fixed, and the layers from V4 up unchanged, held by
  the project's layer comparison and the command's frozen check (run r031).
- The header field in the bench: every run passes on the patched RTL, and the
  same 12 runs fail on release 1.4's, each first on a header; the patched
  threshold case shows each count 0 to 4 and a partial and a no-seed cell at
  0 (run r031).
- Throughput at eight lanes: 16,166 cycles a cell against 17,850 (runs r010,
  r013, r019, r025, r029, r031).
- Lanes in slots in front of their COV banks, the spine between the lane
  columns and the SUB pair at its foot, held by the floorplan check (run
  r011); the spine gap is 6 um from release 1.4 (run r029).
- Setup and hold in both modes at SS, TT and FF; clock skew; slew,
  capacitance and fanout; port budgets in both modes (run r031).
- Scan (8 chains, shift simulation through every chain on the ECO's routed
  netlist), routing, GDS with no router or deck DRC violation, LVS as the
  command traces it, equivalence as stated above, coverage.
- Static IR drop within the block's goal of 2.4% a rail with the bump model.
- Hold buffers within the goals of 1,000 on scan SI pins and 1,500 on SRAM
  inputs, and clock skew within the clock tree stage's 40 ps (runs r021,
  r023, r024, r029; the ECO adds none).
- Spare cells: 228 sets of the specification's kinds, every register within
  14 um of a full set of release 1.4, within the area that the frozen die
  leaves; on the ECO's layout the 20 used cells and every free one held to
  their rules by the floorplan check (runs r029, r031).
- Hand-off views (`make views`, `make eco-views`) with their check against
  flat timing, and the integration notes (doc/integration.rst).

Open (in signoff/pending):

- Mutants, 24 of 30 caught against a bar of 26, after three attempts: a unit
  test at four lanes, the reading of the six survivors at eight lanes with
  simulation probes (run r012), and a directed bench run with report stalls
  at every offset of the handover to the next cell (run r015), with each
  survivor's invariant written as an RTL assertion that every bench run
  checks (run r016). No sequence at the ports reached a survivor, but the
  assertions check simulated runs only and are no proof; signoff/pending
  gives each survivor's invariant and assertion. ECO 2's patched RTL has the
  same six survivors and no mutant in the changed lines (run r031).
- The ECO's goal of 0 cells added reads 3: the command's frozen check counts
  only instances with a connected pin as cells, so the three spare TIEHIx1
  cells, unconnected in release 1.4 and wired by ECO 2, read as added. Its
  own base-layer item finds every cell of release 1.4 in place with its
  master, and the project's layer comparison finds the components unchanged.
  The row starts with 'tool:'.

Known weaknesses, not failures:

- ECO 2 changes seven masks, M1 to M4 and V1 to V3, not the lower three or
  four that short branches would need. Every old net that the change loads
  is routed again whole, because branches from existing pins of those nets
  either found no access to the pin or left cut shorts beside the old vias
  (run r031).
- The three cells of release 1.4 that ECO 2 leaves without a load stay with
  their inputs connected; one of their output nets keeps its wires above M4,
  which end open. The structure check accepts them, and the route gate sets
  those wires aside.
- After ECO 2, 157 registers lie farther than 14 um (up to 19.9 um) from a
  full spare set; the next change near them takes the free cells of the
  three partly used sets.
- The first mapping, on the nearest sets, took RVT cells of the control unit
  and missed setup by 8.3 ps in the flow's timing; the mapping takes SLVT
  sets only, and the mapper weighs no timing itself.
- Hold at FF stays a few ps above zero at sign-off, because the repair no
  longer pads endpoints that meet their margin (run r023).
- The input ports keep 356 hold buffers: the tree reaches the decoder's
  input registers by a long branch in the frozen outline (run r022).
- Hold buffers rose from 1,096 to 1,281 in release 1.4, all from the global
  route stage's setup repair, whose start was 11 ps worse than release 1.2's
  (run r029). Which paths set that start was not looked into.
- The spine gap was widened once, on one netlist, to bring lane 7 back within
  its bound (61.6 um against 62); a later netlist may lean again.
- The deck DRC of runs r031 and r032 ran on 114 of the die's 570 windows, as the
  command draws them; the router's check of the whole die found no violation.
- The SRAMs have typical views only, so their timing, power and IR drop are
  estimates, and every equivalence check holds scan_en at 0.
- The design is 141,705 synthesized cells, 1.7 times the plan's estimate of
  about 82,000 (the specification, section Size, gives the breakdown by
  unit).
- The covariance builder and the subspace unit have no region and spill into
  the south strip beside the stream pins. The port budgets are met as placed.
- The mutants are simulated without the assertions, so an assertion does not
  catch a mutant.
- CI took 28 min 45 s on commit `5e26341` beside both sign-off runs of this
  release and a mutant run, against a limit of 30; it was not timed alone.


## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing its
packages). Two halves run side by side:

- RTL: `make test-model test-cases test-units test-lanes fourstate function
  eco-model eco-fourstate eco-bench eco-bench-old`, the model's tests, every
  case written again by the generator and compared with the committed one,
  the unit benches, the lane counts 4 to 10, the four-state simulation after
  reset and `signoff run --only lock,design,bench,coverage,mutants`; then for
  ECO 2 the same on the patched copy of the RTL, model and tests in
  `build/eco2/src` (model tests, cases written again and compared, unit
  benches, the header counts of the cases, four-state simulation, the
  sign-off bench), and the patched cases on release 1.4's RTL, where every
  run must fail first on a header.
- Flow: `make place check-floorplan route_check lane-paths check-scan
  test-scan-check scan-sim gds equiv route-gate test-route-gate targets
  test-target-checks views test-views early test-spare-table eco eco-layers
  test-eco-layers eco-targets`: the flow at full size to GDS, spare cells
  included, the floorplan and chain checks (the spare items among them), the
  shift simulation through every chain, equivalence of the routed netlist,
  the route gate (unconstrained endpoints, unmatched constraints, macros,
  supplies, unrouted nets, DRC and slack against signoff/pending), the target
  checks, the hand-off views and their check, each check with its fault test,
  `signoff run --early` on the placed DEF, and the spare table written again
  and compared with `doc/spare_table.csv`; then ECO 2 through its metal-only
  routing to GDS, the layer comparison with release 1.4 (every layer from V4
  up must be unchanged) with its fault test, and the target checks on the
  ECO's layout with the used spares.

`make signoff` rebuilds everything from a clean checkout: release 1.4's flow
to GDS and ECO 2 on it, the views of both, the project's own checks on both
layouts (route gate, targets, masks, equivalence, the shift simulation
through every chain, the four-state simulation and the generator's cases),
then the whole sign-off command with `--record` on `signoff/fpe.toml` and on
`signoff/fpe_eco2.toml`, and `--release` on the ECO's, at two jobs
(`SIGNOFF_JOBS`), which keeps the eight-lane design inside the build
machine's 48 GB. `make eco` builds the ECO alone: the patched RTL's
synthesis, the cone (`flow/eco_cone.py`), the spare mapping
(`flow/eco_spares.py`, `build/eco2/spare_map.txt`), the new connections and
the scratch design (`flow/eco_def.py`), the routing of the changed nets
(`flow/eco_metal.tcl`), the splice and the final database
(`flow/eco_final.tcl`), and the GDS. `make views` and `make eco-views` write
GDS, LEF, Liberty at SS and FF, SPEF, the routed netlist, both SDCs, the pin
order and the scan chain list into `build/fpe/views/` and
`build/eco2/views/`; `make eco-views` fails unless the ECO's LEF and pin
order equal release 1.4's byte for byte. `make image` and `make eco-image`
draw the pictures, and `make spare-table` writes `doc/spare_table.csv`, the
spare cells by unit, set, kind, Vt, place and tie net, with their leakage at
TT by unit; `make eco-spare-table` gives the same for the ECO's layout, with
each spare used or free. `make unit-slack` gives each unit's worst setup
slack at SS on the routed design, from which the spares' Vt is taken. `make
hold-buffers` writes `build/fpe/hold_buffers.txt`, the routed design's hold
buffers by stage and by class of the endpoint they serve, with each class's
hold slack at FF before repair. `make port-table` writes
`build/fpe/port_table.txt`, the port timing of the integration notes.

Releases are rebuilt from their commits, which doc/releases.rst lists with
their runs: `make signoff` in a checkout of commit `e9a8741` builds release
1.5 (runs r031 and r032), of `c38c047` release 1.4 (runs r029 and r030), of
`2c2aaf0` release 1.2's layout with ECO 1 (release 1.3, runs r027 and r028),
and of `bf89541`, `bc9336c` and `ed6aced` releases 1.2, 1.1 and 1.0. Git tags
`release-1.0` to `release-1.5` name the same commits where a checkout has
them.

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
| `+case=threshold +seed=11 +bubble=30 +bp=30` | a peak exactly at the threshold before a higher one, the only peak at the threshold (status bit [54] clears), a peak one LSB below it, threshold 0 and the largest threshold, under bubbles and backpressure; in ECO 2's patched case, then the header's peak count 4, 0, 1, 2 and 3 and a partial and a no-seed cell at 0 |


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
- `model/`: the bit-exact model. `tests/`: case generator, cases, unit benches.
- `tb/`: the top-level bench and the project's SRAM and ICG models.
- `constraints/`: SDC for `func` and `shift`. `flow/`: one script a stage,
  with the spare plan (`flow/spares.plan`), the scripts of a functional ECO
  with new cells (`flow/eco_function.tcl`, `flow/eco_cone.py`) and of a
  metal-only one on the spares (`flow/eco_spares.py`, `flow/eco_def.py`,
  `flow/eco_metal.tcl`, `flow/eco_final.tcl`, `flow/def_layers.py`).
- `eco/eco2/`: ECO 2's RTL, model and test patches, its bench description
  and make rules.
- `tools/`: tool invocations and the synthesis script.
- `signoff/`: the sign-off configurations of release 1.4 (`fpe.toml`) and of
  ECO 2 (`fpe_eco2.toml`), locked limits, the bump model, pending list.
- `runs/`: the table of runs and a record of each run that decided something.
