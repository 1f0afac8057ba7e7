THREADS ?= 4
LANES ?= $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" rtl/fpe_top.sv)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR := build/fpe
IMAGE ?= doc/fpe_floorplan.png
SPARES_USED ?=
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FILE := constraints/fpe_func.sdc

export THREADS LANES PLATFORM_DIR BUILD_DIR RTL_FILES SDC_FILE

include tools/tools.mk

.DEFAULT_GOAL := place

.PHONY: synth die macros pdn pins floorplan scan global-place stitch spares place route_check image check-floorplan test-floorplan-check clean FORCE \
	test-model test-cases test-units test-sram-faults test-seed-race test-stall-reads test-separation test-four-paths test-start-sweep test-lanes bench function early ci lane-paths fourstate equiv signoff

synth: $(BUILD_DIR)/synth.v
die: $(BUILD_DIR)/2_1_floorplan.odb
macros: $(BUILD_DIR)/2_2_macros.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb
pins floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
global-place: $(BUILD_DIR)/3_1_global.odb
stitch: $(BUILD_DIR)/3_2_stitched.odb
spares: $(BUILD_DIR)/3_3_spares.odb
place: $(BUILD_DIR)/placed.def
route_check: $(BUILD_DIR)/route_check.guide
lane-paths: $(BUILD_DIR)/lane_paths.txt
image: $(IMAGE)

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes, not when a date does. The stamp is
# rewritten only if its content differs, so an identical rebuild stops the chain there.
define stamp
$(BUILD_DIR)/$(1).stamp: $(2) FORCE | $(LOG_DIR)
	@{ sha256sum $(2) /dev/null; echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Later stages keep their rules beside their scripts.
include flow/scan.mk
include flow/route.mk
include flow/checks.mk
include flow/views.mk

LAYOUT_COMMON := flow/setup.tcl flow/wires.tcl tools/tools.mk

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE),LANES=$(LANES) PLATFORM_DIR=$(PLATFORM_DIR)))
$(eval $(call stamp,die,$(BUILD_DIR)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON),PLATFORM_DIR=$(PLATFORM_DIR)))
$(eval $(call stamp,macros,$(BUILD_DIR)/2_1_floorplan.odb flow/macros.tcl flow/units.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pdn,$(BUILD_DIR)/2_2_macros.odb flow/pdn.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pins,$(BUILD_DIR)/2_3_pdn.odb flow/pins.tcl flow/fpe.pins $(LAYOUT_COMMON)))
$(eval $(call stamp,scan,$(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,global_place,$(BUILD_DIR)/3_scan.odb flow/place_global.tcl flow/units.tcl $(SDC_FILE) $(LAYOUT_COMMON)))
$(eval $(call stamp,stitch,$(BUILD_DIR)/3_1_global.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,spares,$(BUILD_DIR)/3_2_stitched.odb flow/spares.tcl flow/spares.plan flow/units.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,place,$(BUILD_DIR)/3_3_spares.odb flow/place.tcl $(SDC_FILE) $(LAYOUT_COMMON)))
$(eval $(call stamp,route_check,$(BUILD_DIR)/4_placed.odb flow/route_check.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,lane_paths,$(BUILD_DIR)/4_placed.odb flow/lane_paths.tcl $(SDC_FILE) $(LAYOUT_COMMON)))
$(eval $(call stamp,picture,$(BUILD_DIR)/6_final.odb flow/picture_cells.tcl flow/units.tcl $(SPARES_USED) $(LAYOUT_COMMON)))

$(LOG_DIR):
	mkdir -p $@

# Each stage writes its log and shows the end of it on failure.
run = $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(2).log; exit 1; }

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	OUT_DIR=$(BUILD_DIR) $(call run,$(SYNTH_RUN),synth)

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/die.stamp
	$(call run,$(LAYOUT_RUN) flow/floorplan.tcl,die)

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/macros.stamp
	$(call run,$(LAYOUT_RUN) flow/macros.tcl,macros)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run,$(LAYOUT_RUN) flow/pdn.tcl,pdn)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/pins.stamp
	$(call run,$(LAYOUT_RUN) flow/pins.tcl,pins)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/scan.stamp
	$(call run,$(LAYOUT_RUN) flow/scan.tcl,scan)

$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/global_place.stamp
	$(call run,$(LAYOUT_RUN) flow/place_global.tcl,global_place)

$(BUILD_DIR)/3_2_stitched.odb: $(BUILD_DIR)/stitch.stamp
	$(call run,$(LAYOUT_RUN) flow/scan_stitch.tcl,stitch)

$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/3_2_stitched.odb

$(BUILD_DIR)/3_3_spares.odb: $(BUILD_DIR)/spares.stamp
	$(call run,$(LAYOUT_RUN) flow/spares.tcl,spares)
	grep '^spares:' $(LOG_DIR)/spares.log

$(BUILD_DIR)/spares.txt: $(BUILD_DIR)/3_3_spares.odb

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/place.stamp
	$(call run,$(LAYOUT_RUN) flow/place.tcl,place)

$(BUILD_DIR)/4_placed.odb: $(BUILD_DIR)/placed.def

$(BUILD_DIR)/route_check.guide: $(BUILD_DIR)/route_check.stamp
	$(call run,$(LAYOUT_RUN) flow/route_check.tcl,route_check)

$(BUILD_DIR)/lane_paths.txt: $(BUILD_DIR)/lane_paths.stamp
	$(call run,$(LAYOUT_RUN) flow/lane_paths.tcl,lane_paths)

# PICTURE
# The cells of the routed design are tagged by unit in the layout tool, and the picture is drawn
# from that list with the routing left out, so that the floorplan can be read. SPARES_USED names
# the mapping of a metal-only change, whose spares are drawn apart.
$(BUILD_DIR)/picture_cells.txt: $(BUILD_DIR)/picture.stamp
	SPARES_USED=$(SPARES_USED) $(call run,$(LAYOUT_RUN) flow/picture_cells.tcl,picture_cells)

$(IMAGE): $(BUILD_DIR)/picture_cells.txt flow/picture.py
	klayout -zz -r flow/picture.py -rd cells=$< -rd image=$(BUILD_DIR)/floorplan_full.png > $(LOG_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/floorplan_full.png -colors 64 $@

# SPARE LISTINGS
# The spare cells of the placed and the routed database, with their dont_touch flags.
$(BUILD_DIR)/spares_placed.txt: $(BUILD_DIR)/4_placed.odb flow/spares_list.tcl
	SPARES_DB=$< SPARES_LIST=$@ $(call run,$(LAYOUT_RUN) flow/spares_list.tcl,spares_placed)

$(BUILD_DIR)/spares_final.txt: $(BUILD_DIR)/6_final.odb flow/spares_list.tcl
	SPARES_DB=$< SPARES_LIST=$@ $(call run,$(LAYOUT_RUN) flow/spares_list.tcl,spares_final)

# SPARE TABLE
# The spares of the routed design by unit, set, kind, Vt, place and tie net, written to the
# committed table; CI writes it into the build folder and compares it with the committed one.
SPARE_TABLE ?= doc/spare_table.csv
.PHONY: spare-table test-spare-table
spare-table: $(BUILD_DIR)/spares_final.txt flow/spare_table.py
	$(PYTHON) flow/spare_table.py $< --out $(SPARE_TABLE) $(if $(SPARES_USED),--used $(SPARES_USED)) \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"

test-spare-table:
	$(MAKE) spare-table SPARE_TABLE=$(BUILD_DIR)/spare_table.csv
	diff doc/spare_table.csv $(BUILD_DIR)/spare_table.csv

# SLACK BY UNIT
# Each unit's worst setup slack at SS on a routed database (UNIT_SLACK_DB), with the count of its
# endpoints within UNIT_SLACK_PS; the spare plan's Vt follows from it.
UNIT_SLACK_DB ?= $(BUILD_DIR)/6_final.odb
UNIT_SLACK_PS ?= 60
.PHONY: unit-slack
unit-slack: $(UNIT_SLACK_DB) flow/unit_slack.tcl
	UNIT_SLACK_DB=$(UNIT_SLACK_DB) UNIT_SLACK_PS=$(UNIT_SLACK_PS) UNIT_SLACK_OUT=$(BUILD_DIR)/unit_slack.txt \
		$(call run,$(LAYOUT_RUN) flow/unit_slack.tcl,unit_slack)
	cat $(BUILD_DIR)/unit_slack.txt

# SRAM ENABLE SLACK AT A CLOCK GATE
# Setup at SS and hold at FF that each SRAM enable would have at a clock gate GATE_LEAD_PS ahead of
# its macro pin, on a routed database. GATE_SLACK_SPEF is a folder with SS.spef and FF.spef;
# left empty, the wires are extracted in the session.
GATE_SLACK_DB ?= $(BUILD_DIR)/6_final.odb
GATE_SLACK_SPEF ?=
GATE_SLACK_MACROS ?= u_*_ram_*.u_macro u_seed_ram.u_macro
GATE_LEAD_PS ?= 70
GATE_MARGIN_PS ?= 10
.PHONY: gate-enable-slack
gate-enable-slack: $(GATE_SLACK_DB) flow/gate_enable_slack.tcl flow/setup_corners.tcl $(SDC_FILE) | $(LOG_DIR)
	GATE_SLACK_DB=$(GATE_SLACK_DB) GATE_SLACK_SPEF=$(GATE_SLACK_SPEF) GATE_SLACK_MACROS="$(GATE_SLACK_MACROS)" \
	GATE_LEAD_PS=$(GATE_LEAD_PS) GATE_MARGIN_PS=$(GATE_MARGIN_PS) GATE_SLACK_OUT=$(BUILD_DIR)/gate_enable_slack.txt \
		$(call run,$(LAYOUT_RUN) flow/gate_enable_slack.tcl,gate_enable_slack)
	cat $(BUILD_DIR)/gate_enable_slack.txt

# SRAM CLOCK GATES
# Setup at SS and hold at FF on each SRAM clock gate's enable, in func, on the routed design.
.PHONY: gate-slack
gate-slack: $(BUILD_DIR)/6_final.odb flow/gate_slack.tcl $(SDC_FILE) | $(LOG_DIR)
	GATE_CHECK_DB=$< GATE_CHECK_OUT=$(BUILD_DIR)/gate_slack.txt $(call run,$(LAYOUT_RUN) flow/gate_slack.tcl,gate_slack)
	cat $(BUILD_DIR)/gate_slack.txt

# POWER
# The breakdown of a sign-off power folder, and each SRAM's enabled cycles on the workload.
POWER_DIR ?= $(SIGNOFF_OUT)/fpe/power
POWER_NETLIST ?= $(BUILD_DIR)/final.v
POWER_OUT ?= build/power
.PHONY: power-breakdown test-power-breakdown power-enables

power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) flow/power_breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) --limits signoff/fpe.limits.toml \
		--out $(POWER_OUT)/breakdown.txt $(POWER_FLAGS)

test-power-breakdown:
	PYTHON=$(PYTHON) bash tests/power/breakdown_faults.sh $(POWER_DIR) $(POWER_NETLIST) $(POWER_OUT)/breakdown-faults

power-enables:
	SIMULATE="$(call FOURSTATE_SIM,power_enables_tb,)" PYTHON=$(PYTHON) bash tests/power/run_enables.sh -o $(POWER_OUT)

# CHECKS
check-floorplan: $(BUILD_DIR)/placed.def $(BUILD_DIR)/spares_placed.txt
	$(PYTHON) flow/check_floorplan.py $< --size-report $(BUILD_DIR)/floorplan_size.txt --spares $(BUILD_DIR)/spares_placed.txt

test-floorplan-check: $(BUILD_DIR)/placed.def $(BUILD_DIR)/spares_placed.txt
	PYTHON=$(PYTHON) sh tests/check_floorplan_faults.sh $< $(BUILD_DIR)/floorplan-faults $(BUILD_DIR)/floorplan_size.txt \
		$(BUILD_DIR)/spares_placed.txt

# LAYER COMPARISON
# The DEF layer comparison of a metal-only change, seen to fail on each of its fault cases. It
# served ECO 2 (commit e9a8741) and stays outside CI, since the present layout has no such change.
.PHONY: test-def-layers
test-def-layers: $(BUILD_DIR)/final.def
	PYTHON=$(PYTHON) bash tests/def_layers_faults.sh $< $(BUILD_DIR)/def-layers-faults

# TESTS
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

test-units:
	PYTHON=$(PYTHON) bash tests/unit/run_all.sh

# Every case written again by the generator from the model must equal the committed one.
CASES_CHECK := build/cases_check

test-cases:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)
	cp -r rtl model tests tb $(CASES_CHECK)/
	cd $(CASES_CHECK) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	diff -r tests/cases $(CASES_CHECK)/tests/cases

# The SRAM wrapper's bench on copies of the port with known faults, with the kit's models and with
# models whose read data lasts one cycle, in four states.
test-sram-faults:
	SIM="$(call FOURSTATE_SIM,tb_sram_stall,)" PYTHON=$(PYTHON) bash tests/unit/sram/faults.sh

# The last beat of a seed packet swept across the cycle where a cell's spectrum starts. That cell
# must take the whole new table or no seeds, and every later cell the whole table.
test-seed-race:
	PYTHON=$(PYTHON) JOBS=$(THREADS) bash tests/unit/seeds/run.sh

# Stalls of two cycles or more that begin on a read of each SRAM, on the bench runs. It fails on
# this design (signoff/pending, stall_reads).
test-stall-reads:
	PYTHON=$(PYTHON) bash tests/stall_reads/run.sh

# The separation case runs beside the bench's own runs, which the sign-off holds to twelve.
test-separation:
	PYTHON=$(PYTHON) bash tests/run_bench.sh -o build/bench-separation "+case=separation +seed=12 +bubble=20 +bp=20"

# Every set of four delays whose start columns are nearly singular, in the model at two and eight
# iterations: each path must reach the subspace.
test-start-sweep:
	$(PYTHON) tests/start/sweep.py --jobs 4

# Four clean paths whose start columns are singular or nearly so, beside the bench's runs as well.
test-four-paths:
	PYTHON=$(PYTHON) bash tests/run_bench.sh -o build/bench-four-paths "+case=four_paths +seed=13 +bubble=20 +bp=20"

test-lanes:
	PYTHON=$(PYTHON) bash tests/lanes/run.sh

bench:
	PYTHON=$(PYTHON) bash tests/run_bench.sh -o build/bench

# The sign-off command judges the bench, mutants and the design's description; it reads the lock itself.
function:
	signoff run signoff/fpe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Registers start unknown; no control output may stay unknown once reset has passed.
fourstate:
	$(call FOURSTATE_SIM,fourstate_tb,$(RTL_FILES) $(wildcard tb/models/*.sv) tests/fourstate/fourstate_tb.sv)

# The routed netlist, the last of the flow, against the RTL, with scan_en held at 0 and scan_out taken off.
equiv: $(BUILD_DIR)/final.v
	$(EQUIV_RUN) $< $(BUILD_DIR)/equiv

early: $(BUILD_DIR)/placed.def
	signoff run signoff/fpe.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early

# What CI runs on every landing. The RTL checks and the flow share no files, so they run side by
# side, each in order; the RTL side writes build/ci-function.log.
CI_FUNCTION := test-model test-cases test-units test-sram-faults test-seed-race test-separation test-four-paths test-start-sweep test-lanes fourstate function
CI_FLOW := place check-floorplan route_check lane-paths check-scan test-scan-check scan-sim gds \
	equiv route-gate test-route-gate targets test-target-checks views test-views early test-spare-table gate-slack

ci:
	mkdir -p build
	{ $(MAKE) -j1 $(CI_FUNCTION) > build/ci-function.log 2>&1; echo $$? > build/ci-function.status; } & \
	$(MAKE) -j1 $(CI_FLOW); flow=$$?; \
	wait; \
	cat build/ci-function.log; \
	echo "RTL checks exit $$(cat build/ci-function.status), flow exit $$flow"; \
	test $$flow -eq 0 && test "$$(cat build/ci-function.status)" -eq 0

# SIGN-OFF
# From a clean checkout: the flow to GDS, the hand-off views, the project's own checks
# (equivalence, route gate, targets, shift simulation through every chain, four-state simulation
# after reset, the generator's cases), then a whole sign-off run with its figures recorded and
# the release bars.
# Two jobs keep a whole run of the eight-lane design inside the machine's memory.
SIGNOFF_JOBS ?= 2
SIGNOFF_CHECKS := gds views bumps equiv route-gate targets scan-sim fourstate test-cases

signoff: $(SIGNOFF_CHECKS)
	signoff run signoff/fpe.toml --record -j $(SIGNOFF_JOBS)
	signoff run signoff/fpe.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fpe_release

clean:
	rm -rf $(BUILD_DIR)
