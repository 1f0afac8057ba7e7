source flow/setup.tcl
read_db $build/3_2_stitched.odb
source flow/units.tcl

# SPARE CELLS
# Full sets of spare cells stand among the registers, so that a later change of function can be
# made in metal alone. The plan (flow/spares.plan) gives the kinds, the lattice, the distance
# bound, the area budget and each unit's Vt; the specification derives them (section Spare cells).
set plan [dict create vt {}]
set file [open flow/spares.plan]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    switch [lindex $words 0] {
        kinds { dict set plan kinds [lrange $words 1 end] }
        vt { dict set plan vt [lindex $words 1] [lindex $words 2] }
        default { dict set plan [lindex $words 0] [lindex $words 1] }
    }
}
close $file
set kinds [dict get $plan kinds]
set radius [dict get $plan radius_um]
set bound [dict get $plan distance_um]
# A register farther than this from every set centre gets a set of its own. The bound keeps the
# rest for the half length of a set's row (1.9 um) and for the moves of later legalization.
set reach [expr {$radius + 0.5}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY UNIT
set units [spare_units]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDFH|DFFHQN)} [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            break
        }
    }
    set box [$inst getBBox]
    lappend registers [list $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "spares: [llength $registers] registers in [expr {[llength $units] / 2}] units"

# OBSTACLES
# Macros with their 2 um halo, and every cell that is already fixed (the taps), in microns.
set obstacles {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
        set halo 2.0
    } elseif {$status in {FIRM LOCKED FIXED COVER}} {
        set halo 0.0
    } else {
        continue
    }
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

proc blocked {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 - 1e-6 && $bx1 < $x2 - 1e-6 && $y1 < $by2 - 1e-6 && $by1 < $y2 - 1e-6} {
            return 1
        }
    }
    return 0
}

# The rows, as origin, site width, site count and orientation.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] ox oy
    set site [$row getSite]
    lappend rows [list [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] \
        [expr {[$site getWidth] / double($dbu)}] [$row getSiteCount] [$row getOrient] \
        [expr {[$site getHeight] / double($dbu)}]]
}

# A set of the plan's kinds in one Vt, its masters and the length of its row.
proc set_masters {vt} {
    set masters {}
    foreach kind $::kinds {
        set master [$::db findMaster ${kind}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "spares: no master ${kind}_ASAP7_75t_$vt"
        }
        lappend masters $master
    }
    return $masters
}

proc set_length {masters} {
    set length 0.0
    foreach master $masters {
        set length [expr {$length + [$master getWidth] / double($::dbu)}]
    }
    return $length
}

# The free place nearest (x, y) for a row of the given length, in the rows within 8 um, sites
# outwards from the centre.
proc free_place {x y length} {
    set near {}
    foreach box $::obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 > $x - 30 && $bx1 < $x + 30 && $by2 > $y - 9 && $by1 < $y + 9} {
            lappend near $box
        }
    }
    set best {}
    foreach row $::rows {
        lassign $row ox oy site count orient height
        set dy [expr {abs($oy + $height / 2 - $y)}]
        if {$dy > 8.0 || ($best ne "" && $dy >= [lindex $best 0])} {
            continue
        }
        set start [expr {round(($x - $length / 2 - $ox) / $site)}]
        set sites [expr {int(ceil($length / $site - 1e-6))}]
        set start [expr {max(0, min($start, $count - $sites))}]
        for {set step 0} {$step < 300} {incr step} {
            if {$best ne "" && $step * $site + $dy >= [lindex $best 0]} {
                break
            }
            foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
                if {$index < 0 || $index + $sites > $count} {
                    continue
                }
                set x1 [expr {$ox + $index * $site}]
                set cost [expr {abs($x1 + $length / 2 - $x) + $dy}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                if {![blocked $near $x1 $oy [expr {$x1 + $length}] [expr {$oy + $height}]]} {
                    set best [list $cost $x1 $oy $orient $height]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free row near ($x, $y)"
    }
    return [lrange $best 1 end]
}

# One full set for a unit, centred as near (x, y) as the rows allow. Its cells stand side by side,
# locked and dont_touch; every input is tied to the set's tie-low cell and every output stays open.
set sets {}
proc place_set {unit x y} {
    set vt [dict get $::plan vt $unit]
    set masters [set_masters $vt]
    set length [set_length $masters]
    lassign [free_place $x $y $length] x1 y1 orient height
    set index [llength $::sets]
    set prefix [format "spare_%s_%03d" $unit $index]
    set tie_net [odb::dbNet_create $::block ${prefix}_tie]
    set left $x1
    set cells {}
    foreach master $masters kind $::kinds {
        set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation [expr {round($left * $::dbu)}] [expr {round($y1 * $::dbu)}]
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "TIELOx1" && [$iterm isOutputSignal]} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        set left [expr {$left + [$master getWidth] / double($::dbu)}]
        lappend cells $inst
    }
    $tie_net setDoNotTouch 1
    lappend ::obstacles [list $x1 $y1 $left [expr {$y1 + $height}]]
    set cx [expr {($x1 + $left) / 2}]
    set cy [expr {$y1 + $height / 2}]
    lappend ::sets [list $unit $cx $cy $prefix]
    return [list $cx $cy]
}

# LATTICE
# Manhattan squares (diamonds) of the plan's radius tile the die. Each square that holds registers
# gets one set, for the unit that owns most of them, at the point nearest to all of them: the centre
# of their bounding square, at most the radius from each, or the nearest point of the owner's box.
# A set stays inside the box of its own unit's registers, 1 um in from each side, so that a lane's
# sets stand in its slot.
set unit_boxes [dict create]
foreach register $registers {
    lassign $register unit x y
    if {![dict exists $unit_boxes $unit]} {
        dict set unit_boxes $unit [list $x $y $x $y]
    }
    lassign [dict get $unit_boxes $unit] x1 y1 x2 y2
    dict set unit_boxes $unit [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}
dict for {unit box} $unit_boxes {
    lassign $box x1 y1 x2 y2
    dict set unit_boxes $unit [list [expr {$x1 + 1}] [expr {$y1 + 1}] [expr {$x2 - 1}] [expr {$y2 - 1}]]
}
set squares [dict create]
foreach register $registers {
    lassign $register unit x y
    set key [list [expr {int(floor(($x + $y) / (2 * $radius)))}] [expr {int(floor(($x - $y) / (2 * $radius)))}]]
    dict lappend squares $key $register
}
dict for {key members} $squares {
    set count [dict create]
    set u_low 1e9
    set u_high -1e9
    set v_low 1e9
    set v_high -1e9
    foreach member $members {
        lassign $member unit x y
        dict incr count $unit
        set u_low [expr {min($u_low, $x + $y)}]
        set u_high [expr {max($u_high, $x + $y)}]
        set v_low [expr {min($v_low, $x - $y)}]
        set v_high [expr {max($v_high, $x - $y)}]
    }
    set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set u [expr {($u_low + $u_high) / 2}]
    set v [expr {($v_low + $v_high) / 2}]
    lassign [dict get $unit_boxes $owner] x1 y1 x2 y2
    set x [expr {min(max(($u + $v) / 2, $x1), $x2)}]
    set y [expr {min(max(($u - $v) / 2, $y1), $y2)}]
    place_set $owner $x $y
}
set lattice_sets [llength $sets]

# COVERAGE
# A register whose nearest set centre lies farther than the reach gets a set of its own unit. The
# set goes to the place, among that unit's uncovered registers within the reach of it, that covers
# the most uncovered registers, so that a cluster of strays shares one set.
proc nearest_set {x y} {
    set best 1e9
    foreach set_ $::sets {
        lassign $set_ - sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
set uncovered {}
foreach register $registers {
    lassign $register unit x y
    if {[nearest_set $x $y] > $reach} {
        lappend uncovered $register
    }
}
while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] unit x y
    set best_count 0
    set best_point [list $x $y]
    foreach candidate $uncovered {
        lassign $candidate cunit cx cy
        if {$cunit ne $unit || abs($cx - $x) + abs($cy - $y) > $reach} {
            continue
        }
        set count 0
        foreach other $uncovered {
            lassign $other - ox oy
            if {abs($ox - $cx) + abs($oy - $cy) <= $reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best_point [list $cx $cy]
        }
    }
    place_set $unit {*}$best_point

    # The rows may push a set off its point, so the register that asked for it is done either way.
    set remaining {}
    foreach register [lrange $uncovered 1 end] {
        lassign $register - rx ry
        if {[nearest_set $rx $ry] > $reach} {
            lappend remaining $register
        }
    }
    set uncovered $remaining
}
set worst 0.0
foreach register $registers {
    lassign $register unit x y
    set worst [expr {max($worst, [nearest_set $x $y])}]
}

# BUDGET AND REPORT
set area 0.0
set out [open $build/spares.txt w]
puts $out "# unit set kind master x_um y_um tie_net (written by flow/spares.tcl)"
foreach set_ $sets {
    lassign $set_ unit - - prefix
    foreach kind $kinds {
        set inst [$block findInst ${prefix}_$kind]
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %s %s %.3f %.3f %s_tie" $unit $prefix $kind [$master getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $prefix]
    }
}
close $out
puts [format "spares: %d sets (%d on the lattice, %d for coverage), %d cells, %.1f um2, farthest register %.2f um from a set centre" \
    [llength $sets] $lattice_sets [expr {[llength $sets] - $lattice_sets}] [expr {[llength $sets] * [llength $kinds]}] $area $worst]
if {$area > [dict get $plan area_budget_um2]} {
    error [format "spares: %.1f um2 over the budget of %s um2" $area [dict get $plan area_budget_um2]]
}

global_connect
write_db $build/3_3_spares.odb
