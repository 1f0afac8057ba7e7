source flow/setup_corners.tcl
read_db $build/5_cts.odb
source flow/wires.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals keep to M2 to M7 (flow/wires.tcl), and the route stops with an error on overflow.
global_route -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# A margin of 5 ps for setup covers the step from global routes to extraction. Hold is left to
# the ECO stage, as in the clock tree stage.
estimate_parasitics -global_routing
report_worst_slack -max > $build/route_grt_before_repair.txt
report_worst_slack -min >> $build/route_grt_before_repair.txt
global_route -start_incremental
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental
write_db $build/5_1_grt.odb

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode cell, so repair_antennas has
# no cell to place. The check still runs, so that rules added to the LEF would show here.
check_antennas -report_file $build/route_antennas.rpt
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_route.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary $build/route_summary.txt
report_clock_skew > $summary
report_clock_latency >> $summary
report_worst_slack -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
report_checks -path_delay min -scenes ff -format end -group_path_count 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/route_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/route_timing.txt
