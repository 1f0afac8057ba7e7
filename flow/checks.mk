# TARGET CHECKS
# Targets that the sign-off command does not measure, held by the project's own scripts on the
# routed design.
TARGET_DIR = $(BUILD_DIR)/targets

.PHONY: check-vt test-target-checks targets

check-vt: $(BUILD_DIR)/final.def
	$(PYTHON) flow/check_vt.py $<

# Every check must fail on a faulty copy of the design, the floorplan cases included.
test-target-checks: test-floorplan-check $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/6_final.odb
	PYTHON=$(PYTHON) LAYOUT_RUN="$(LAYOUT_RUN)" sh tests/check_targets_faults.sh $(BUILD_DIR) $(BUILD_DIR)/target-faults

# TARGET LIST
# $(call target_check,NAME,COMMAND) goes on after a failed check, so that the list is whole. Each
# check appends its lines to $(TARGET_DIR)/NAME.txt; one that stops with no FAIL line of its own,
# or writes no line at all, is listed as failed.
target_check = $(2) > $(LOG_DIR)/target_$(1).log 2>&1 || { tail -n 5 $(LOG_DIR)/target_$(1).log; \
	grep -qs " FAIL$$" $(TARGET_DIR)/$(1).txt || echo "$(1) error - FAIL" >> $(TARGET_DIR)/$(1).txt; }; \
	test -s $(TARGET_DIR)/$(1).txt || echo "$(1) no_result - FAIL" >> $(TARGET_DIR)/$(1).txt

TARGET_LISTS = floorplan vt scan clock_ss clock_tt clock_ff

targets: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/6_final.odb \
		$(BUILD_DIR)/spares_final.txt $(BUILD_DIR)/spares_placed.txt | $(LOG_DIR)
	rm -rf $(TARGET_DIR) $(BUILD_DIR)/targets.txt
	mkdir -p $(TARGET_DIR)
	$(call target_check,floorplan,$(PYTHON) flow/check_floorplan.py $(BUILD_DIR)/final.def --routed \
		--size-report $(BUILD_DIR)/floorplan_size.txt --spares $(BUILD_DIR)/spares_final.txt \
		--spares-start $(BUILD_DIR)/spares_placed.txt $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
		--targets $(TARGET_DIR)/floorplan.txt)
	$(call target_check,vt,$(PYTHON) flow/check_vt.py $(BUILD_DIR)/final.def --targets $(TARGET_DIR)/vt.txt)
	$(call target_check,scan,$(PYTHON) flow/check_scan.py $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt \
		--targets $(TARGET_DIR)/scan.txt)
	$(call target_check,clock_ss,CLOCK_CORNER=ss CLOCK_DB=$(BUILD_DIR)/6_final.odb \
		CLOCK_TARGETS=$(TARGET_DIR)/clock_ss.txt $(LAYOUT_RUN) flow/check_clock.tcl)
	$(call target_check,clock_tt,CLOCK_CORNER=tt CLOCK_DB=$(BUILD_DIR)/6_final.odb \
		CLOCK_TARGETS=$(TARGET_DIR)/clock_tt.txt $(LAYOUT_RUN) flow/check_clock.tcl)
	$(call target_check,clock_ff,CLOCK_CORNER=ff CLOCK_DB=$(BUILD_DIR)/6_final.odb \
		CLOCK_TARGETS=$(TARGET_DIR)/clock_ff.txt $(LAYOUT_RUN) flow/check_clock.tcl)
	cat $(TARGET_LISTS:%=$(TARGET_DIR)/%.txt) > $(BUILD_DIR)/targets.txt
	cat $(BUILD_DIR)/targets.txt
	awk 'NF != 4 || $$4 != "PASS" { missed = 1; print "target missed:", $$0 } END { exit missed }' $(BUILD_DIR)/targets.txt
