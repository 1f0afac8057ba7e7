source flow/setup.tcl
read_db $build/4_placed.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc
estimate_parasitics -placement

# LANE PIPELINE, SPINE AND STALL
# Worst setup slack at SS into each register group of the seven-edge pipeline, so that the split
# tree, the carry-skip adder and the broadcast spine are read apart from the rest of the design.
# The stall groups are the copies of stall_q, each fed from the report unit's next state, and
# the loads of those copies across the die.
set groups {
    spine_digits    {u_lanes*operand_digits* u_lanes*operand_negative*}
    local_operand   {u_lanes*local_operand*}
    tree_front      {u_lanes*stage4_rows* u_lanes*stage4_correction*}
    tree_back       {u_lanes*stage5_sum* u_lanes*stage5_carry*}
    carry_skip      {u_lanes*product_real* u_lanes*product_imag*}
    accumulator     {u_lanes*total*}
    rotator         {u_lanes*u_rotator*}
    stall_copies    {*.stall_q* stall_q*}
}
set report $build/lane_paths.txt
set out [open $report w]
proc register_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -hierarchical $pattern] {
            if {[get_property $cell is_sequential]} {
                lappend pins [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
            }
        }
    }
    return $pins
}
proc write_worst {out name count path} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    puts $out [format "%-14s %5d registers  worst slack %8.2f ps  %s -> %s" $name $count $slack $start $end]
}
foreach {name patterns} $groups {
    set pins [register_pins $patterns]
    if {[llength $pins] == 0} {
        puts $out [format "%-14s no registers matched" $name]
        continue
    }
    write_worst $out $name [llength $pins] [find_timing_paths -to $pins -path_delay max]
}

set copies {}
foreach pattern {*.stall_q* stall_q*} {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        if {[get_property $cell is_sequential]} {
            lappend copies $cell
        }
    }
}
write_worst $out stall_loads [llength $copies] [find_timing_paths -from $copies -path_delay max]
close $out
puts [exec cat $report]
