# INPUT CAPTURE CLOCKS
# The input ports' delays count from a register at the mean clock arrival, and a port path gets
# no credit for a shared clock path, so the registers that capture input ports meet hold at FF
# only if they are clocked well ahead of that mean. The tree builder does not see this, and it
# put the decoder's input gate 0.4 ps after the mean at FF, where release 1.0 had it 4.8 ps
# ahead (run r022). A clock gate whose registers capture input ports and arrive later than 5 ps
# ahead of the mean is therefore brought forward, if at least half of its registers capture
# ports. Leaf buffers outside such a gate are left as they are, because they also clock
# registers that capture no port. Arrivals are the late ones at SS, where the clock check finds
# the largest skew.
set early_limit 5.0

proc clock_late {pin} {
    get_property $pin arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Registers behind a clock gate, through the buffers of its branch
proc gate_sinks {gate} {
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                incr count
            }
        }
    }
    return $count
}

# CAPTURE REGISTERS
# Found by walking forward from each input port through logic to the first registers. scan_en
# reaches every flop's SE pin and is held by case analysis, so it is left out.
set block [ord::get_db_block]
set captures [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk scan_en}} {
        continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set captures [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# GROUPS
# A group is the registers behind one clock gate, or on one leaf buffer where no gate is in
# the way.
set groups [dict create]
dict for {name inst} $captures {
    set cell [net_driver [[$inst findITerm CLK] getNet]]
    set walker $cell
    while {$walker ne "NULL" && [string match BUF* [[$walker getMaster] getName]]} {
        set above [net_driver [[$walker findITerm A] getNet]]
        if {$above ne "NULL" && [string match ICG* [[$above getMaster] getName]]} {
            set cell $above
            break
        }
        set walker NULL
    }
    if {$cell ne "NULL"} {
        dict lappend groups [$cell getName] $inst
    }
}

set all_clock_pins [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $all_clock_pins {
    set total [expr {$total + [clock_late $pin]}]
}
set mean [expr {$total / [llength $all_clock_pins]}]
puts [format "input clocks: %d capture registers in %d groups, mean register arrival %.1f ps" \
    [dict size $captures] [dict size $groups] $mean]

# MOVES
# Each gate to move tries its own feed and the net ahead of the buffer that drives it, each with
# its branch's buffers at four sizes, and keeps the choice nearest to 5 ps ahead of the mean.
proc group_offset {members mean} {
    set sum 0.0
    foreach inst $members {
        set sum [expr {$sum + [clock_late [sta::db_to_sta_pin [$inst findITerm CLK]]]}]
    }
    expr {$sum / [llength $members] - $mean}
}

proc branch_buffers {gate} {
    set buffers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

dict for {cell_name members} $groups {
    set cell [$block findInst $cell_name]
    set late [group_offset $members $mean]
    if {$late <= -$early_limit || ![string match ICG* [[$cell getMaster] getName]]} {
        continue
    }
    set sinks [gate_sinks $cell]
    if {2 * [llength $members] < $sinks} {
        puts [format "input clocks: %s is at %+.1f ps, but only %d of its %d registers capture ports" \
            $cell_name $late [llength $members] $sinks]
        continue
    }

    set input [$cell findITerm CLK]
    set feeds [list [$input getNet]]
    set feeder [net_driver [$input getNet]]
    if {$feeder ne "NULL" && [string match BUF* [[$feeder getMaster] getName]]} {
        lappend feeds [[$feeder findITerm A] getNet]
    }
    set buffers [branch_buffers $cell]
    set built [lmap buffer $buffers {[$buffer getMaster] getName}]
    set best [list [lindex $feeds 0] "" $late]
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        foreach size {BUFx4f BUFx6f BUFx8 BUFx12f} {
            foreach buffer $buffers {
                replace_cell [$buffer getName] ${size}_ASAP7_75t_L
            }
            estimate_parasitics -placement
            set offset [group_offset $members $mean]
            if {abs($offset + $early_limit) < abs([lindex $best 2] + $early_limit)} {
                set best [list $feed $size $offset]
            }
        }
    }
    lassign $best feed size offset
    $input disconnect
    $input connect $feed
    foreach buffer $buffers master $built {
        replace_cell [$buffer getName] [expr {$size eq "" ? $master : "${size}_ASAP7_75t_L"}]
    }
    puts [format "input clocks: %s (%d registers at %+.1f ps) fed from %s, branch buffers %s, now at %+.1f ps" \
        $cell_name [llength $members] $late [$feed getName] $size $offset]
    set output_net [expr {$feeder eq "NULL" ? "NULL" : [[$feeder findITerm Y] getNet]}]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 1} {
        puts "input clocks: [$feeder getName] drove nothing else and is removed"
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $output_net
    }
}
estimate_parasitics -placement
