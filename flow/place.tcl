source flow/setup.tcl
read_db $build/3_3_spares.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $build/place_before_repair.txt
report_tns >> $build/place_before_repair.txt

# SETUP REPAIR
# Every endpoint is repaired now on ideal clocks, so that the clock tree stage starts from a met
# netlist and the reports show what sizing, Vt swaps and buffering can reach at SS.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS AT SS
estimate_parasitics -placement
set report $build/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/place_endpoints.txt
report_worst_slack -max > $build/place_summary.txt
report_tns >> $build/place_summary.txt
report_design_area >> $build/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $build/place_summary.txt

# VT MIX
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $build/place_summary.txt a]
dict for {vt count} $counts {
    puts $summary [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary

write_db $build/4_placed.odb
write_def $build/placed.def
