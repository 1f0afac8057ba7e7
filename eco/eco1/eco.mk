# ECO 1: FIRST PATH AT OR ABOVE THE THRESHOLD
# Release 1.2's RTL, model and tests are copied to build/eco1/src and patched there. The patched
# RTL is synthesized, and its changed cone is brought into release 1.2's routed database.
ECO_DIR := build/eco1

# The stages after the ECO run in a second make with the ECO's build folder, which needs none
# of these rules.
ifneq ($(BUILD_DIR),$(ECO_DIR))
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tests.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BASE := $(BUILD_DIR)

.PHONY: eco-source eco-synth eco-layout eco eco-equiv eco-bench eco-targets eco-route-gate eco-views \
	eco-scan-sim eco-fourstate eco-bumps eco-port-table eco-image eco-function eco-model

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/synth.v
eco-layout: $(ECO_DIR)/5_eco.odb

$(eval $(call stamp,eco1_source,$(ECO_PATCHES) $(shell find rtl model tests -type f -not -name '*.pyc' | sort)))
$(eval $(call stamp,eco1_synth,$(ECO_PATCHES) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE),LANES=$(LANES) PLATFORM_DIR=$(PLATFORM_DIR)))
$(eval $(call stamp,eco1_cone,$(ECO_DIR)/synth.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def flow/eco_cone.py))
$(eval $(call stamp,eco1_layout,$(ECO_DIR)/cone.txt $(ECO_BASE)/6_final.odb flow/eco_function.tcl $(SDC_FILE) $(ROUTE_COMMON)))

$(ECO_SRC)/applied: $(BUILD_DIR)/eco1_source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_DIR)/synth.v: $(BUILD_DIR)/eco1_synth.stamp $(ECO_SRC)/applied
	OUT_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(call run,$(SYNTH_RUN),eco1_synth)

$(ECO_DIR)/cone.txt: $(BUILD_DIR)/eco1_cone.stamp
	$(PYTHON) flow/eco_cone.py --routed $(ECO_BASE)/final.v --placed $(ECO_BASE)/final.def --synth $(ECO_DIR)/synth.v \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*" --prefix eco1_ \
		--skip-port 'scan_out.*' --out $@ > $(LOG_DIR)/eco1_cone.log 2>&1 || { cat $(LOG_DIR)/eco1_cone.log; exit 1; }
	cat $(LOG_DIR)/eco1_cone.log

$(ECO_DIR)/5_eco.odb: $(BUILD_DIR)/eco1_layout.stamp
	BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE)/6_final.odb ECO_CONE=$(ECO_DIR)/cone.txt ECO_PREFIX=eco1_ \
		$(call run,$(LAYOUT_RUN) flow/eco_function.tcl,eco1_layout)
	cat $(ECO_DIR)/eco_summary.txt

# The chains and the die's sizing are the start's own.
$(ECO_DIR)/scan_chains.txt: $(ECO_BASE)/scan_chains.txt
	cp $< $@

$(ECO_DIR)/floorplan_size.txt: $(ECO_BASE)/2_1_floorplan.odb
	cp $(ECO_BASE)/floorplan_size.txt $@

# STAGES AFTER THE ECO
# The release's own rules finish the ECO's database and check it, with the build folder set to
# the ECO's. The databases before the ECO stage belong to the start and are never made there.
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/5_eco.odb -o $(ECO_DIR)/scan_chains.txt

eco: $(ECO_DIR)/5_eco.odb $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/floorplan_size.txt
	$(ECO_MAKE) gds

eco-equiv: eco
	$(ECO_MAKE) RTL_FILES="$(ECO_RTL)" equiv

eco-targets: eco
	$(ECO_MAKE) targets

eco-route-gate: eco
	$(ECO_MAKE) route-gate

eco-views: eco
	$(ECO_MAKE) views

eco-bumps: eco
	$(ECO_MAKE) bumps

eco-port-table: eco-views
	$(ECO_MAKE) port-table

eco-image: eco
	$(ECO_MAKE) image

# The ECO has no placed netlist, so the shift simulation runs on the routed one. Its clock gates
# come in the sizes of the repairs, each modelled by the project's ICGx1 model.
$(ECO_DIR)/clock_gates.sv: $(ECO_DIR)/final.v
	grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $< | sort -u | grep -v '^ICGx1_ASAP7_75t_L$$' | \
		awk '{ print "module " $$1 " (output logic GCLK, input logic CLK, ENA, SE);"; \
		print "  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));"; print "endmodule" }' > $@

eco-scan-sim: eco $(ECO_DIR)/clock_gates.sv
	SIMULATE="$(call FOURSTATE_SIM,scan_tb,$(abspath $(ECO_DIR)/clock_gates.sv))" bash tests/scan/run.sh \
		$(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/scan_sim

eco-fourstate: $(ECO_SRC)/applied
	$(call FOURSTATE_SIM,fourstate_tb,$(ECO_RTL) $(wildcard tb/models/*.sv) tests/fourstate/fourstate_tb.sv)

# The new case on the patched RTL, under bubbles and backpressure.
eco-bench: $(ECO_SRC)/applied
	signoff run signoff/fpe_eco1.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/eco1_bench

eco-function: $(ECO_SRC)/applied
	signoff run signoff/fpe_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/eco1_function

# The patched model's tests; every top-level case written again by the patched generator and
# compared with the patched copy's; the peak unit's bench on the patched RTL, whose data the
# patched generator writes again and which must equal the copy's too. The cases that differ from
# release 1.2's locked set are listed in $(ECO_DIR)/cases_changed.txt.
ECO_CHECK := $(ECO_DIR)/model_check

eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	rm -rf $(ECO_CHECK)
	mkdir -p $(ECO_CHECK)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tests tb $(ECO_CHECK)/
	cd $(ECO_CHECK) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	cd $(ECO_CHECK) && UNITS=spectrum PYTHON=$(PYTHON) bash tests/unit/run_all.sh
	diff -r $(ECO_SRC)/tests/cases $(ECO_CHECK)/tests/cases
	diff -rq tests/cases $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases_changed.txt; test $$? -eq 1
	cat $(ECO_DIR)/cases_changed.txt

endif
