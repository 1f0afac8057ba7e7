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
# The routed wires are extracted, so the last misses are mended on what sign-off will see. Setup
# is aimed 5 ps past zero. Hold margins go by class of endpoint and are added to the SDC's 8 ps
# uncertainty for this session only:
# - register D and SI pins, 8 ps: sign-off's FF parasitics read their hold up to 2.9 ps worse
#   than this extraction at the 99.9th percentile and up to 5.5 ps on scan SI pins (run r023),
#   and 6.8 ps on one scan SI pin of release 1.9's first layout, which missed by 0.15 ps (run r042),
#   so the margin covers that with 1.2 ps to spare
# - SRAM inputs, 8 ps: on the macros' pins that difference reaches 7.6 ps
# - input ports, 16 ps more: flat timing at the modem top reads port paths 4 to 6 ps worse
#   than the block alone, and this session's port reference register reads about 8 ps later at
#   FF than sign-off's (run r018), so input hold reads that much better here
# - output ports, 6 ps more, for the same flat timing
# Paths inside the block keep their timing at the top, where the tree is the block's own. The
# repair's own margin sits just below zero, so that it buffers endpoints that miss these margins
# and pads none that meet them. It keeps 20 ps of setup slack, because a path from s_axis_tvalid
# lost 18 ps between the repair's view of its new nets and extraction after routing.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 16 [get_clocks core_clk]
set_clock_uncertainty -hold 16 $macro_clocks
set_input_delay {*}$outside -min -16 [all_inputs -no_clocks]
set_output_delay {*}$outside -min -6 [all_outputs]

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.001 -setup_margin 20
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# Only the nets whose wires the edits cut are routed again.
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_eco.odb

# REPORTS
# Reported against the SDC as written.
unset_clock_uncertainty -hold $macro_clocks
read_sdc constraints/fpe_func.sdc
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
