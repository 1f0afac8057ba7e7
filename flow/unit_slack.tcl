# SETUP SLACK BY UNIT AT SS
# Every setup endpoint within UNIT_SLACK_PS of failing, on a routed database with extracted wires,
# and for each unit of the spare plan its worst slack and its count of such endpoints. The
# specification's spare plan takes each unit's Vt from it.
source flow/setup.tcl
read_db $::env(UNIT_SLACK_DB)
source flow/wires.tcl
source flow/units.tcl
read_sdc constraints/fpe_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set endpoints $::env(UNIT_SLACK_OUT).endpoints
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format end \
    -slack_max $::env(UNIT_SLACK_PS) > $endpoints

set worst [dict create]
set count [dict create]
set file [open $endpoints]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
        continue
    }
    set name [string map {\\ {}} $name]
    foreach {unit pattern} [spare_units] {
        if {[regexp $pattern $name]} {
            break
        }
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    dict incr count $unit
}
close $file
set out [open $::env(UNIT_SLACK_OUT) w]
puts $out "# unit, worst setup slack at SS (ps), endpoints within $::env(UNIT_SLACK_PS) ps (flow/unit_slack.tcl)"
foreach {unit pattern} [spare_units] {
    if {[dict exists $worst $unit]} {
        puts $out [format "%-12s %8.2f %6d" $unit [dict get $worst $unit] [dict get $count $unit]]
    } else {
        puts $out [format "%-12s %8s %6d" $unit - 0]
    }
}
close $out
