# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_COMMON := flow/views.tcl flow/liberty_corner.tcl flow/wires.tcl tools/tools.mk

.PHONY: views test-views route-gate test-route-gate

views: $(VIEWS_DIR)/check.txt

$(eval $(call stamp,views_ss,$(BUILD_DIR)/6_final.odb $(SDC_FILE) $(VIEWS_COMMON),PLATFORM_DIR=$(PLATFORM_DIR)))
$(eval $(call stamp,views_ff,$(BUILD_DIR)/6_final.odb $(SDC_FILE) $(VIEWS_COMMON),PLATFORM_DIR=$(PLATFORM_DIR)))

# The timing models are written from a copy of the SDC without set_driving_cell. Some model
# writers count the clock port's driver into every arc, which hides hold at the top.
define view_session
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FILE) > $(VIEWS_DIR)/fpe_func_model.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/fpe_func_model.sdc
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/fpe_func_model.sdc $(call run,$(LAYOUT_RUN) flow/views.tcl,views_$(1))
endef

$(VIEWS_DIR)/fpe_top_ss.lib: $(BUILD_DIR)/views_ss.stamp
	$(call view_session,ss)

$(VIEWS_DIR)/fpe_top_ff.lib: $(BUILD_DIR)/views_ff.stamp
	$(call view_session,ff)

$(BUILD_DIR)/views_abstract.lef $(VIEWS_DIR)/fpe_top_ss.spef $(VIEWS_DIR)/flat_ss.txt: $(VIEWS_DIR)/fpe_top_ss.lib
$(VIEWS_DIR)/fpe_top_ff.spef $(VIEWS_DIR)/flat_ff.txt: $(VIEWS_DIR)/fpe_top_ff.lib

# The abstract writer blocks every layer in use over the whole die, M8 and M9 too, which would
# cover the supply pins. Those two layers carry nothing but the mesh, so they stay open.
$(VIEWS_DIR)/fpe_top.lef: $(BUILD_DIR)/views_abstract.lef flow/views_lef.py
	$(PYTHON) flow/views_lef.py $< $@ --clear M8 M9

$(VIEWS_DIR)/fpe_top.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fpe_top.v: $(BUILD_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fpe_%.sdc: constraints/fpe_%.sdc $(BUILD_DIR)/6_final.odb flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_MODE=$* VIEW_DIR=$(VIEWS_DIR) $(call run,$(LAYOUT_RUN) flow/views_sdc.tcl,views_sdc_$*)
	! grep -q "^source" $@

$(VIEWS_DIR)/fpe.pins: flow/fpe.pins
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fpe_scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,fpe_top.gds fpe_top.lef fpe_top_ss.lib fpe_top_ff.lib fpe_top_ss.spef \
	fpe_top_ff.spef fpe_top.v fpe_func.sdc fpe_shift.sdc fpe.pins fpe_scan_chains.txt flat_ss.txt flat_ff.txt)

# The chain list is traced through the netlist of the views, the same check as for the flow's own.
# The modem top keeps its floorplan from release 1.5 (commit e9a8741, run r031), so the LEF must
# be that release's byte for byte.
RELEASED_LEF_SHA256 := cf3d2f466b4b258177fbf76ab4911ecf478e5d84386b253697fed4bd54a2ae4c

$(VIEWS_DIR)/check.txt: $(VIEW_FILES) $(BUILD_DIR)/final.def flow/views_check.py flow/check_scan.py
	{ $(PYTHON) flow/views_check.py --views $(VIEWS_DIR) --def $(BUILD_DIR)/final.def --pins flow/fpe.pins \
		--times $(VIEWS_DIR)/times_ss.txt $(VIEWS_DIR)/times_ff.txt && \
		$(PYTHON) flow/check_scan.py $(VIEWS_DIR)/fpe_top.v $(VIEWS_DIR)/fpe_scan_chains.txt && \
		echo "$(RELEASED_LEF_SHA256)  $(VIEWS_DIR)/fpe_top.lef" | sha256sum -c; } > $@.new 2>&1 \
		|| { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

test-views: $(VIEWS_DIR)/check.txt
	PYTHON=$(PYTHON) bash flow/views_faults.sh $(VIEWS_DIR) $(BUILD_DIR)/final.def $(BUILD_DIR)/views_faults

# ROUTE GATE
# Each session loads one corner: functional mode at SS also runs the checks of the layout, FF
# adds its own slack, and shift mode is timed at both.
$(eval $(call stamp,route_gate,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/route_drc.rpt constraints/fpe_func.sdc \
	constraints/fpe_shift.sdc flow/route_gate.tcl flow/liberty_corner.tcl flow/wires.tcl tools/tools.mk,PLATFORM_DIR=$(PLATFORM_DIR)))

define gate_session
	GATE_MODE=$(1) GATE_CORNER=$(2) GATE_CHECKS="$(3)" GATE_REPORT=$(BUILD_DIR)/route_gate_$(1)_$(2).txt \
		$(call run,$(LAYOUT_RUN) flow/route_gate.tcl,route_gate_$(1)_$(2))
endef

$(BUILD_DIR)/route_gate.txt: $(BUILD_DIR)/route_gate.stamp
	$(call gate_session,func,ss,sdc unconstrained placement macros supply wiring drc setup hold)
	$(call gate_session,func,ff,setup hold)
	$(call gate_session,shift,ss,setup hold)
	$(call gate_session,shift,ff,sdc unconstrained hold)
	cat $(BUILD_DIR)/route_gate_func_ss.txt $(BUILD_DIR)/route_gate_func_ff.txt $(BUILD_DIR)/route_gate_shift_ss.txt \
		$(BUILD_DIR)/route_gate_shift_ff.txt > $@

# The comparison with the pending list runs on every call, because its rows change apart from the layout.
route-gate: $(BUILD_DIR)/route_gate.txt
	$(PYTHON) flow/route_gate_pending.py $< signoff/pending --out $(BUILD_DIR)/route_gate_verdict.txt

test-route-gate: $(BUILD_DIR)/6_final.odb
	LAYOUT="$(LAYOUT_RUN)" PYTHON=$(PYTHON) bash tests/route_gate_faults.sh $< $(BUILD_DIR)/route_gate_faults

# PORT TABLE
# The port timing of the integration notes, from the views: the models' worst arcs, what each
# port group keeps of its budget from the reference register's arrival, and flat slack with the
# written SDCs. One session a corner and SDC; it reads the views and writes only its report.
PORT_DIR = $(BUILD_DIR)/ports
PORT_SESSIONS := model_ss model_ff func_ss func_ff shift_ss shift_ff

.PHONY: port-table
port-table: $(BUILD_DIR)/port_table.txt

$(PORT_SESSIONS:%=$(PORT_DIR)/%.txt): $(PORT_DIR)/%.txt: $(VIEWS_DIR)/check.txt flow/port_table.tcl flow/liberty_corner.tcl
	mkdir -p $(PORT_DIR)
	PORT_CORNER=$(lastword $(subst _, ,$*)) PORT_SDC=$(VIEWS_DIR)/fpe_$(subst model,func_model,$(firstword $(subst _, ,$*))).sdc \
		PORT_OUT=$@ VIEW_DIR=$(VIEWS_DIR) $(call run,$(LAYOUT_RUN) flow/port_table.tcl,port_$*)

$(BUILD_DIR)/port_table.txt: $(PORT_SESSIONS:%=$(PORT_DIR)/%.txt) flow/port_table.py flow/views_check.py
	$(PYTHON) flow/port_table.py --views $(VIEWS_DIR) --sessions $(PORT_DIR) > $@.new
	mv $@.new $@
	cat $@
