# PLACED NETLIST
# Written from the database for the chain check, the shift simulation and equivalence.
$(BUILD_DIR)/fpe_placed.v: $(BUILD_DIR)/4_placed.odb tests/scan/netlist.tcl
	NETLIST=$@ $(call run,$(LAYOUT_RUN) tests/scan/netlist.tcl,netlist)

# SCAN CHECKS
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim

.PHONY: check-scan test-scan-check scan-sim

check-scan: $(BUILD_DIR)/fpe_placed.v $(BUILD_DIR)/scan_chains.txt
	$(PYTHON) flow/check_scan.py $^

# The check must fail on a chain description that has lost a flop.
test-scan-check: $(BUILD_DIR)/fpe_placed.v $(BUILD_DIR)/scan_chains.txt
	mkdir -p $(BUILD_DIR)/scan_faults
	awk '$$1 != "chain" && !/^#/ && ++flops == 100 { next } { print }' $(BUILD_DIR)/scan_chains.txt > $(BUILD_DIR)/scan_faults/missing_flop.txt
	! $(PYTHON) flow/check_scan.py $(BUILD_DIR)/fpe_placed.v $(BUILD_DIR)/scan_faults/missing_flop.txt > $(BUILD_DIR)/scan_faults/missing_flop.log
	grep -q "is in no chain" $(BUILD_DIR)/scan_faults/missing_flop.log

scan-sim: $(BUILD_DIR)/fpe_placed.v $(BUILD_DIR)/scan_chains.txt
	SIMULATE="$(call FOURSTATE_SIM,scan_tb,)" bash tests/scan/run.sh $^ $(SCAN_SIM_DIR)

# SHIFT POWER
# The routed netlist shifts random bits at 200 MHz, and the dump after the chains have filled
# gives the power at TT.
SHIFT_POWER_DIR := $(BUILD_DIR)/shift_power
.PHONY: power-shift
power-shift: $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/6_final.odb flow/power_shift.tcl | $(LOG_DIR)
	SIMULATE="$(call FOURSTATE_SIM,scan_tb,)" bash tests/scan/power.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(SHIFT_POWER_DIR)
	SHIFT_POWER_DB=$(BUILD_DIR)/6_final.odb SHIFT_VCD=$(SHIFT_POWER_DIR)/shift.vcd SHIFT_POWER_OUT=$(SHIFT_POWER_DIR)/power.txt \
		$(call run,$(LAYOUT_RUN) flow/power_shift.tcl,power_shift)
	cat $(SHIFT_POWER_DIR)/power.txt
