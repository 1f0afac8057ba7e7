source flow/setup_corners.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# FINAL DESIGN
read_def $build/final.def
set block [ord::get_db_block]

# SPARE FLAGS
# The DEF carries neither LOCKED nor dont_touch, so both are set again here. Every spare stays
# locked; the ones that the change uses lose dont_touch, the rest keep it with their tie nets.
set used {}
set mapping [open $::env(ECO_MAPPING)]
while {[gets $mapping line] >= 0} {
    if {[lindex $line 0] eq "use"} {
        lappend used [lindex $line 1]
    }
}
close $mapping
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    if {[lsearch -exact $used $name] < 0} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\w+_\d+_tie$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $used] spares used, $kept kept dont_touch"

# CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring

# TIMING
source flow/wires.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $build/eco_summary.txt w]
puts $summary [format "setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $summary
set changed [get_pins -of_objects [get_cells $used]]
report_checks -path_delay max -scenes ss -through $changed -group_path_count 6 -format full_clock_expanded > $build/eco_timing.txt
report_checks -path_delay min -scenes ff -through $changed -group_path_count 6 -format full_clock_expanded >> $build/eco_timing.txt

write_db $build/6_final.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
