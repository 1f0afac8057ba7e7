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
