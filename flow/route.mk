# ROUTE STAGES
GDS_RUN = klayout -zz -r

.PHONY: cts route eco finish gds check-clock

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds

ROUTE_COMMON := flow/setup.tcl flow/setup_corners.tcl flow/wires.tcl tools/tools.mk

$(eval $(call stamp,cts,$(BUILD_DIR)/4_placed.odb flow/cts.tcl flow/sram_clock.tcl $(SDC_FILE) $(ROUTE_COMMON)))
$(eval $(call stamp,route,$(BUILD_DIR)/5_cts.odb flow/route.tcl $(SDC_FILE) $(ROUTE_COMMON)))
$(eval $(call stamp,eco,$(BUILD_DIR)/5_route.odb flow/eco.tcl $(SDC_FILE) $(ROUTE_COMMON)))
$(eval $(call stamp,finish,$(BUILD_DIR)/5_eco.odb flow/finish.tcl $(ROUTE_COMMON)))
$(eval $(call stamp,gds,$(BUILD_DIR)/final.def flow/gds.py,PLATFORM_DIR=$(PLATFORM_DIR)))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run,$(LAYOUT_RUN) flow/cts.tcl,cts)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.stamp
	$(call run,$(LAYOUT_RUN) flow/route.tcl,route)

# The last timing misses are mended on the routed database, with extracted wires.
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run,$(LAYOUT_RUN) flow/eco.tcl,eco)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/finish.stamp
	$(call run,$(LAYOUT_RUN) flow/finish.tcl,finish)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.def

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(call run,$(GDS_RUN) flow/gds.py -rd def_file=$(abspath $(BUILD_DIR))/final.def -rd gds_file=$(abspath $@) -rd platform_dir=$(PLATFORM_DIR),gds)

# CLOCK CHECK
# One corner a run: make check-clock CLOCK_CORNER=ff, with SKEW_LIMIT in ps and CLOCK_DB to check another database.
CLOCK_CORNER ?= ss
SKEW_LIMIT ?= 60
CLOCK_DB ?= $(BUILD_DIR)/6_final.odb
export CLOCK_CORNER SKEW_LIMIT CLOCK_DB

check-clock: $(CLOCK_DB)
	$(call run,$(LAYOUT_RUN) flow/check_clock.tcl,check_clock_$(CLOCK_CORNER))
	cat $(BUILD_DIR)/clock_$(CLOCK_CORNER).txt

# BUMP MODEL
# The feed points under [power] in signoff/fpe_bumps.toml must be those of the current grid.
.PHONY: bumps
bumps: $(BUILD_DIR)/final.def
	$(PYTHON) flow/bumps.py $< > $(BUILD_DIR)/bumps.toml
	sed -n '/^\[power\]/,$$p' signoff/fpe_bumps.toml | tail -n +2 | diff - $(BUILD_DIR)/bumps.toml

# HOLD BUFFERS
# Where the hold buffers of the routed design come from, by class of the endpoint that each one
# serves, with the hold slack that endpoint had without them. The earlier stages' databases credit
# each buffer to its stage. HOLD_DIR reads the databases of another build, and nothing is written there.
HOLD_DIR ?= $(BUILD_DIR)
HOLD_STAGES := 4_placed 5_cts 5_1_grt
export HOLD_DIR

.PHONY: hold-buffers
hold-buffers: $(BUILD_DIR)/hold_buffers.txt

$(eval $(call stamp,hold_buffers,$(HOLD_DIR)/6_final.odb $(HOLD_STAGES:%=$(HOLD_DIR)/%.odb) flow/hold_buffers.tcl \
	flow/hold_names.tcl flow/liberty_corner.tcl flow/wires.tcl constraints/fpe_func.sdc constraints/fpe_shift.sdc tools/tools.mk))

$(BUILD_DIR)/hold_buffers.txt: $(BUILD_DIR)/hold_buffers.stamp
	rm -f $@ $(HOLD_STAGES:%=$(BUILD_DIR)/hold_names_%.txt)
	$(foreach stage,$(HOLD_STAGES),HOLD_NAMES_DB=$(HOLD_DIR)/$(stage).odb HOLD_NAMES=$(BUILD_DIR)/hold_names_$(stage).txt \
		$(call run,$(LAYOUT_RUN) flow/hold_names.tcl,hold_names_$(stage));)
	$(call run,$(LAYOUT_RUN) flow/hold_buffers.tcl,hold_buffers)
	cat $@

# IR DROP ESTIMATE
# A grid change is judged at placement, before the sign-off run can measure it. The estimate
# takes the instance powers of a sign-off run's workload (POWER_TABLE) and the bump model of the
# sign-off configuration, and reads about 7% below the sign-off figure on the same layout.
IR_DB ?= $(BUILD_DIR)/4_placed.odb
POWER_TABLE ?= build/signoff/fpe/power/instances.tsv
IR_OUT ?= $(BUILD_DIR)/ir_estimate
export IR_DB POWER_TABLE IR_OUT

.PHONY: ir-estimate
ir-estimate: $(IR_DB) $(POWER_TABLE)
	mkdir -p $(IR_OUT)
	rm -f $(IR_OUT)/ir_estimate.txt
	$(call run,$(LAYOUT_RUN) flow/ir_estimate.tcl,ir_estimate)
	cat $(IR_OUT)/ir_estimate.txt
