source flow/setup.tcl
read_db $build/4_placed.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc
estimate_parasitics -placement

# LANE PIPELINE AND SPINE
# Worst setup slack at SS into each register group of the seven-edge pipeline, so that the split
# tree, the carry-skip adder and the broadcast spine are read apart from the rest of the design.
set groups {
    spine_digits    {*operand_digits* *operand_negative*}
    local_operand   {*local_operand*}
    tree_front      {*stage4_rows* *stage4_correction*}
    tree_back       {*stage5_sum* *stage5_carry*}
    carry_skip      {*product_real* *product_imag*}
    accumulator     {*total*}
    rotator         {*u_rotator*}
}
set report $build/lane_paths.txt
set out [open $report w]
foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -hierarchical u_lanes*$pattern] {
            if {[get_property $cell is_sequential]} {
                lappend pins [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
            }
        }
    }
    if {[llength $pins] == 0} {
        puts $out [format "%-14s no registers matched" $name]
        continue
    }
    set path [find_timing_paths -to $pins -path_delay max]
    set slack [get_property $path slack]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    puts $out [format "%-14s %5d registers  worst slack %8.2f ps  %s -> %s" $name [llength $pins] $slack $start $end]
}
close $out
puts [exec cat $report]
