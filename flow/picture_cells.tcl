source flow/setup.tcl
read_db $build/6_final.odb
source flow/units.tcl

# UNITS
# Lanes by number, the other main units by name, spare cells as spares, the SRAM clock gates and
# their buffers apart, everything else untagged.
set units [lane_units]
lappend units covariance {^u_covariance\.} subspace {^u_subspace\.} spectrum {^u_spectrum\.} \
    stream {^u_(accumulator|decoder)\.} report {^u_report\.}
set tag [dict create]
dict for {unit cells} [unit_cones $units] {
    foreach inst $cells {
        dict set tag $inst $unit
    }
}

# USED SPARES
# After a metal-only change, the spares that it uses are drawn apart from the free ones.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set mapping [open $::env(SPARES_USED)]
    while {[gets $mapping line] >= 0} {
        if {[lindex $line 0] eq "use"} {
            lappend used [lindex $line 1]
        }
    }
    close $mapping
    if {[llength $used] == 0} {
        error "picture: no used spare in $::env(SPARES_USED)"
    }
}

# CELLS, MACROS AND PINS
set block [ord::get_db_block]
set out [open $build/picture_cells.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set unit [expr {[dict exists $tag $inst] ? [dict get $tag $inst] : "-"}]
    if {[string match spare_* [$inst getName]]} {
        set unit [expr {[lsearch -exact $used [$inst getName]] >= 0 ? "spare_used" : "spare"}]
    }
    if {[string match *.u_port.u_macro_gate.* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
        set unit sram_clock
    }
    if {$kind eq "macro"} {
        set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    }
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    puts $out [format "pin %s %.3f %.3f %.3f %.3f" [$bterm getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
}
close $out
