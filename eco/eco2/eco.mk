# ECO 2: NUMBER OF PEAKS IN THE REPORT HEADER
# Release 1.4's RTL, model and tests are copied to build/eco2/src and patched there. The patched
# RTL is synthesized, its changed cone is mapped onto release 1.4's spare cells, and only the
# nets that the mapping touches are routed, on the lower layers, in release 1.4's routed design.
ECO_DIR := build/eco2

# The stages after the ECO run in a second make with the ECO's build folder, which needs none
# of these rules.
ifneq ($(BUILD_DIR),$(ECO_DIR))
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tests.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BASE := $(BUILD_DIR)
ECO_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# METAL LAYERS
# Every net that the change loads or drives is routed again whole, on M2 to M4, and the old nets
# that it reads already lie there. V4 and everything above it must come out as release 1.4 has it.
ECO_ROUTE_LAYERS := M2-M4
ECO_FREE_LAYERS := M1 V1 M2 V2 M3 V3 M4
ECO_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: eco-source eco-synth eco-map eco-layout eco eco-equiv eco-bench eco-targets eco-route-gate eco-views \
	eco-scan-sim eco-fourstate eco-bumps eco-port-table eco-image eco-function eco-model eco-layers \
	eco-spare-table test-eco-layers eco-bench-old

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/synth.v
eco-map: $(ECO_DIR)/spare_map.txt
eco-layout: $(ECO_DIR)/6_final.odb

$(eval $(call stamp,eco2_source,$(ECO_PATCHES) $(shell find rtl model tests -type f -not -name '*.pyc' | sort)))
$(eval $(call stamp,eco2_synth,$(ECO_PATCHES) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE),LANES=$(LANES) PLATFORM_DIR=$(PLATFORM_DIR)))
$(eval $(call stamp,eco2_cone,$(ECO_DIR)/synth.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def flow/eco_cone.py))
$(eval $(call stamp,eco2_map,$(ECO_DIR)/cone.txt $(ECO_BASE)/spares_final.txt $(ECO_BASE)/final.def $(ECO_BASE)/final.v \
	flow/eco_spares.py flow/eco_cone.py))
$(eval $(call stamp,eco2_patch,$(ECO_DIR)/spare_map.txt $(ECO_BASE)/final.def flow/eco_def.py,$(ECO_FREE_LAYERS)))
$(eval $(call stamp,eco2_metal,$(ECO_DIR)/scratch.def flow/eco_metal.tcl $(ROUTE_COMMON),$(ECO_ROUTE_LAYERS)))
$(eval $(call stamp,eco2_final,$(ECO_DIR)/final.def $(ECO_DIR)/spare_map.txt flow/eco_final.tcl $(SDC_FILE) $(ROUTE_COMMON)))

$(ECO_SRC)/applied: $(BUILD_DIR)/eco2_source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_DIR)/synth.v: $(BUILD_DIR)/eco2_synth.stamp $(ECO_SRC)/applied
	OUT_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(call run,$(SYNTH_RUN),eco2_synth)

$(ECO_DIR)/cone.txt: $(BUILD_DIR)/eco2_cone.stamp
	$(PYTHON) flow/eco_cone.py --routed $(ECO_BASE)/final.v --placed $(ECO_BASE)/final.def --synth $(ECO_DIR)/synth.v \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*" --prefix eco2_ \
		--skip-port 'scan_out.*' --top-layer 4 --out $@ > $(LOG_DIR)/eco2_cone.log 2>&1 || { cat $(LOG_DIR)/eco2_cone.log; exit 1; }
	cat $(LOG_DIR)/eco2_cone.log

# SPARE MAPPING
# SLVT sets only: on the nearest sets, RVT in the control unit, the header's bit 16 missed setup
# at SS by 8.3 ps through seven spare gates.
$(ECO_DIR)/spare_map.txt: $(BUILD_DIR)/eco2_map.stamp
	$(PYTHON) flow/eco_spares.py --cone $(ECO_DIR)/cone.txt --spares $(ECO_BASE)/spares_final.txt \
		--def $(ECO_BASE)/final.def --netlist $(ECO_BASE)/final.v --prefix eco2_ --vt SL \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*" \
		--out $@ > $(LOG_DIR)/eco2_map.log 2>&1 || { cat $(LOG_DIR)/eco2_map.log; exit 1; }
	cat $(LOG_DIR)/eco2_map.log

# NEW CONNECTIONS
$(ECO_DIR)/scratch.def $(ECO_DIR)/patched.def: $(BUILD_DIR)/eco2_patch.stamp
	$(PYTHON) flow/eco_def.py patch --start $(ECO_BASE)/final.def --mapping $(ECO_DIR)/spare_map.txt \
		--lef $(ECO_LEF) --free-layers $(ECO_FREE_LAYERS) --prefix eco2_ --patched $(ECO_DIR)/patched.def \
		--scratch $(ECO_DIR)/scratch.def --summary $(ECO_DIR)/eco_nets.txt

# ROUTING IN METAL ALONE
$(ECO_DIR)/scratch_routed.def: $(BUILD_DIR)/eco2_metal.stamp
	BUILD_DIR=$(ECO_DIR) ECO_SCRATCH=$(ECO_DIR)/scratch.def ECO_ROUTED=$@ ECO_LAYERS=$(ECO_ROUTE_LAYERS) \
		$(call run,$(LAYOUT_RUN) flow/eco_metal.tcl,eco2_metal)

$(ECO_DIR)/final.def: $(ECO_DIR)/scratch_routed.def $(ECO_DIR)/patched.def flow/eco_def.py
	$(PYTHON) flow/eco_def.py splice --patched $(ECO_DIR)/patched.def --routed $< --out $@

$(ECO_DIR)/6_final.odb: $(BUILD_DIR)/eco2_final.stamp
	BUILD_DIR=$(ECO_DIR) ECO_MAPPING=$(ECO_DIR)/spare_map.txt $(call run,$(LAYOUT_RUN) flow/eco_final.tcl,eco2_final)
	cat $(ECO_DIR)/eco_summary.txt

$(ECO_DIR)/final.v: $(ECO_DIR)/6_final.odb

# The route gate reads the router's DRC report: here that of the final session, which checks
# the whole spliced layout.
$(ECO_DIR)/route_drc.rpt: $(ECO_DIR)/6_final.odb
	cp $(ECO_DIR)/final_drc.rpt $@

# The chains, the die's sizing and the placed spares are the start's own.
$(ECO_DIR)/scan_chains.txt: $(ECO_BASE)/scan_chains.txt
	cp $< $@

$(ECO_DIR)/floorplan_size.txt: $(ECO_BASE)/2_1_floorplan.odb
	cp $(ECO_BASE)/floorplan_size.txt $@

$(ECO_DIR)/spares_placed.txt: $(ECO_BASE)/spares_placed.txt
	cp $< $@

# MASKS
# The start and the ECO's DEF layer by layer: the held layers must be unchanged.
eco-layers: $(ECO_DIR)/final.def flow/def_layers.py
	$(PYTHON) flow/def_layers.py $(ECO_BASE)/final.def $< --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--hold $(ECO_HELD_LAYERS) --report $(ECO_DIR)/layers.txt

test-eco-layers: $(ECO_DIR)/final.def
	PYTHON=$(PYTHON) bash tests/def_layers_faults.sh $< $(ECO_DIR)/layers-faults

# STAGES AFTER THE ECO
# The release's own rules finish the ECO's layout and check it, with the build folder set to the
# ECO's. Its databases come from the ECO's stages and are never made there.
ECO_GIVEN := $(ECO_DIR)/final.def $(ECO_DIR)/6_final.odb $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt \
	$(ECO_DIR)/spares_placed.txt $(ECO_DIR)/floorplan_size.txt $(ECO_DIR)/route_drc.rpt
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) $(ECO_GIVEN:%=-o %)

eco: $(ECO_GIVEN)
	$(ECO_MAKE) gds

eco-equiv: eco
	$(ECO_MAKE) RTL_FILES="$(ECO_RTL)" equiv

eco-targets: eco
	$(ECO_MAKE) SPARES_USED=$(ECO_DIR)/spare_map.txt targets

eco-route-gate: eco
	$(ECO_MAKE) route-gate

# The ECO changes no pin or outline, so its LEF must be release 1.4's byte for byte.
eco-views: eco views
	$(ECO_MAKE) views
	cmp $(ECO_DIR)/views/fpe_top.lef $(BUILD_DIR)/views/fpe_top.lef
	cmp $(ECO_DIR)/views/fpe.pins $(BUILD_DIR)/views/fpe.pins

eco-bumps: eco
	$(ECO_MAKE) bumps

eco-port-table: eco-views
	$(ECO_MAKE) port-table

eco-image: eco
	$(ECO_MAKE) SPARES_USED=$(ECO_DIR)/spare_map.txt IMAGE=doc/fpe_eco2_floorplan.png image

eco-spare-table: eco
	$(ECO_MAKE) SPARES_USED=$(ECO_DIR)/spare_map.txt SPARE_TABLE=$(ECO_DIR)/spare_table.csv spare-table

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

eco-bench: $(ECO_SRC)/applied
	signoff run signoff/fpe_eco2.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/eco2_bench

# The same runs on release 1.4's RTL must fail, each first on a header.
eco-bench-old: $(ECO_SRC)/applied
	PYTHON=$(PYTHON) bash eco/eco2/bench_old.sh $(ECO_DIR)/bench_old

eco-function: $(ECO_SRC)/applied
	signoff run signoff/fpe_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/eco2_function

# The patched model's tests; every top-level case written again by the patched generator and
# compared with the patched copy's; every unit bench on the patched sources; the header counts
# that the patched cases show. The cases that differ from release 1.4's are listed in
# $(ECO_DIR)/cases_changed.txt.
ECO_CHECK := $(ECO_DIR)/model_check

eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	rm -rf $(ECO_CHECK)
	mkdir -p $(ECO_CHECK)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tests tb $(ECO_CHECK)/
	cd $(ECO_CHECK) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	diff -r $(ECO_SRC)/tests/cases $(ECO_CHECK)/tests/cases
	cd $(ECO_CHECK) && PYTHON=$(PYTHON) bash tests/unit/run_all.sh
	diff -rq tests/cases $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases_changed.txt; test $$? -eq 1
	cat $(ECO_DIR)/cases_changed.txt
	$(PYTHON) eco/eco2/peak_counts.py $(ECO_SRC)/tests/cases

endif
