# UNIT CONES
# Only registers keep their unit's name after synthesis. A unit's cells are its registers and the
# logic in their fan-in cones, up to other registers, macros and ports. Logic that the cones of
# two units reach (the broadcast spine, shared decoders) belongs to neither.
proc unit_cones {units} {
    set block [ord::get_db_block]
    set owner [dict create]
    set registers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach {unit pattern} $units {
            if {[regexp $pattern $name]} {
                dict set owner $inst $unit
                dict lappend registers $unit $inst
                break
            }
        }
    }

    foreach {unit pattern} $units {
        if {![dict exists $registers $unit]} {
            error "unit $unit: no register matches $pattern"
        }
        set nets {}
        foreach inst [dict get $registers $unit] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lreplace $nets end end]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                if {[dict exists $owner $driver]} {
                    if {[dict get $owner $driver] ne $unit} {
                        dict set owner $driver ""
                    }
                    continue
                }
                dict set owner $driver $unit
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }

    set cells [dict create]
    dict for {inst unit} $owner {
        if {$unit ne ""} {
            dict lappend cells $unit $inst
        }
    }
    return $cells
}

# Area in um2 with the placement padding of one site each side. A flop counts at the width of its
# scan twin, so that the figure is the same before and after the scan swap.
proc padded_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * 0.054}]
        set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# The floorplan is drawn for eight lanes, lane l beside COV bank l. A lane takes the wrapper of its
# bank with it, so that the bank's output register stands in front of the pins.
proc lane_units {} {
    if {$::env(LANES) != 8} {
        error "the lane slots are drawn for 8 lanes, not $::env(LANES)"
    }
    set units {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend units $lane "^(u_lanes\\.g_lane\\\[$lane\\\]|u_cov_ram_$lane)\\."
    }
    return $units
}

# The units that hold spare cells, by register name. A register that matches none belongs to the
# last unit, control (the sequencer, the stall, the reset registers and the lane array's spine).
proc spare_units {} {
    set units {}
    foreach {lane pattern} [lane_units] {
        lappend units lane$lane $pattern
    }
    lappend units covariance {^u_covariance\.} subspace {^u_(subspace|sub_ram_[01])\.} \
        spectrum {^u_(spectrum|seed_ram)\.} stream {^u_(accumulator|decoder|acc_ram_[0-3])\.} \
        report {^u_report\.} control {.}
    return $units
}
