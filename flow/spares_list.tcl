source flow/setup.tcl
read_db $::env(SPARES_DB)

# SPARE LISTING
# Each spare cell with its master, place, placement status and dont_touch flag, and each set's tie
# net with its flag and pin count. The floorplan check and the spare table read it, because a DEF
# does not carry dont_touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARES_LIST) w]
puts $out "# cell NAME MASTER X_UM Y_UM ORIENT STATUS DONT_TOUCH | net NAME DONT_TOUCH PINS (written by flow/spares_list.tcl)"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "cell %s %s %.3f %.3f %s %s %d" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        puts $out [format "net %s %d %d" [$net getName] [$net isDoNotTouch] [llength [$net getITerms]]]
    }
}
close $out
