source flow/setup_corners.tcl
read_db $build/5_route.odb
source flow/wires.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary $build/eco_summary.txt
set report [open $summary w]
puts $report [format "before setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $report

# REPAIR
# The routed wires are extracted, so the last misses are mended on what sign-off will see. Hold
# is aimed 12 ps past zero, because flat timing at the modem top reads hold at the block's
# registers 4 to 6 ps worse than the block alone, and setup 5 ps past zero.
# The SDC's port delays count from a register at the mean clock arrival. This session finds that
# register at SS, and at FF it reads about 8 ps later than the one that sign-off finds at FF, so
# the hold of input ports reads that much better here. The input ports' minimum delay is therefore
# taken 10 ps earlier for the repair.
set_input_delay {*}$outside -min -10 [all_inputs -no_clocks]

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# Only the nets whose wires the edits cut are routed again.
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_eco.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $summary a]
puts $report [format "after setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $report
report_worst_slack -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
report_checks -path_delay min -scenes ff -format end -group_path_count 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/eco_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/eco_timing.txt
