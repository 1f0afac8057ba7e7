source flow/setup.tcl
read_db $build/2_3_pdn.odb
source flow/wires.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# PIN ORDER
# Each line of the file names a port bit, its layer and its group, from west to east.
set order {}
set file [open flow/fpe.pins]
while {[gets $file line] >= 0} {
    if {[llength $line] == 3} {
        lappend order $line
    }
}
close $file
foreach group {west middle east} {
    set members($group) [lsearch -all -inline -index 2 $order $group]
}

# SPANS
# The middle group sits at 1 um pitch around the centre of the south edge, with core_clk at the centre.
# The input stream spreads over the rest of the west half and the report stream over the east half.
set middle_pitch 1.0
set gap 4.0
set clock_index [lsearch -index 0 $members(middle) core_clk]
set middle_start [expr {$die_width / 2 - $clock_index * $middle_pitch}]
set middle_end [expr {$middle_start + ([llength $members(middle)] - 1) * $middle_pitch}]
set span(middle) [list $middle_start $middle_end]
set span(west) [list [expr {$core_left + $gap}] [expr {$middle_start - $gap}]]
set span(east) [list [expr {$middle_end + $gap}] [expr {$core_right - $gap}]]

# Both pin layers run east to west, so each pin is drawn the right way: a bar along the edge,
# 0.288 um (M4) or 0.384 um (M6) long, as wide as the second width of the layer's table (0.12 um on
# M4, 0.16 um on M6), so that its centre line lies on the layer's second track and the router's via
# to it stays inside the die. Pins drawn across the edge broke the width table and the on-grid rule,
# and bars on the first track put the via's enclosure outside the die.
set pin_size(M4) {0.288 0.12}
set pin_size(M6) {0.384 0.16}
set track(M4) {0.012 0.048}
set track(M6) {0.016 0.064}

foreach group {west middle east} {
    lassign $span($group) start end
    set count [llength $members($group)]
    set pitch [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set index 0
    foreach entry $members($group) {
        lassign $entry name layer
        lassign $track($layer) offset step
        set x [expr {$start + $index * $pitch}]
        set x [expr {$offset + round(($x - $offset) / $step) * $step}]
        set height [lindex $pin_size($layer) 1]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$height / 2}]] -pin_size $pin_size($layer)
        incr index
    }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
