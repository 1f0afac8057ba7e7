# SRAM LEAVES
# Each SRAM clock pin is driven by a clock buffer of its own beside the pin, behind its wrapper's
# clock gate. A BUFx6f on the input net of the nearest leaf buffer put the pins 18 to 32 ps after
# the registers around them, because the 25 fF macro pin takes 40 to 47 ps through a BUFx6f
# against 23 to 35 ps for a leaf of registers, and the nearest leaf often lies on a later branch.
# The gate adds its own delay ahead of the buffer. The timer therefore picks the gate's feed, the
# input net of the nearest leaf buffer or a net above it, and the size of the buffer. The pin is
# aimed a little before the median of its neighbours, the registers that launch into its address,
# data and enable pins and those that capture its read data. Leaves behind clock gates are left
# out as feeds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival at SS as the clock check counts it, midway between early and late
proc sram_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising arrival of core_clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# A leaf buffer's input net and up to three nets above it, less those already tried
proc sram_clock_feeds {leaf tried} {
    set feeds {}
    set net [[$leaf findITerm A] getNet]
    while {[llength $feeds] < 4} {
        if {[lsearch -exact $tried $net] < 0} {
            lappend feeds $net
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$output getInst] findITerm A] getNet]
    }
    return $feeds
}

# Leaf buffers of free registers
set leaf_drivers {}
foreach inst $free_registers {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}

foreach iterm $sram_pins gate_clock $sram_gates {
    set macro [[$iterm getInst] getName]
    set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]
    set gate [$gate_clock getInst]

    # Neighbours
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                      [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set neighbours {}
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set neighbours [$inst getName] $cell
        }
    }
    set arrivals {}
    dict for {name cell} $neighbours {
        lappend arrivals [sram_clock_arrival [get_pins -of_objects $cell -filter "is_register_clock==1"]]
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # Gate beside the pin
    # The gate moves to the macro pin, so that its clock output runs a short wire to the buffer.
    lassign [$iterm getAvgXY] -> pin_x pin_y
    $gate setLocation $pin_x $pin_y

    # Feeds
    # The gate and its buffer take about 70 ps at SS, more than a leaf buffer, so the feed may
    # lie up to three levels above the leaf. A gate clock pin loads that net by about 1 fF only.
    set by_distance {}
    dict for {name driver} $leaf_drivers {
        lassign [$driver getLocation] x y
        lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
    }
    set nearest_leaves {}
    foreach entry [lsort -real -index 0 $by_distance] {
        lappend nearest_leaves [lindex $entry 1]
    }

    # Buffer
    set feeds [sram_clock_feeds [lindex $nearest_leaves 0] {}]
    $gate_clock connect [lindex $feeds 0]
    set suffix [string map {. _ [ _ ] _} [lindex [split $macro .] 0]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram_$suffix -net_name clknet_sram_$suffix
    set buffer [[[$iterm getNet] getFirstOutput] getInst]

    # Feed and size
    # A lead helps hold into the macro, whose Liberty asks 50 ps of every input, and costs setup
    # into it, which had 51 ps or more at SS. It is 4 ps, not more, because a feed at the end of a
    # long wire arrives up to 12 ps earlier once routed than here, and with 8 ps u_acc_ram_0
    # became the earliest sink and set the skew at SS to 41 ps.
    # A pin that trails its neighbours costs hold buffers on each of its inputs (241 on
    # u_acc_ram_0 at 6.9 ps behind), so a lead of up to 20 ps, half the stage's skew goal, is
    # taken before any lag. Buffers below BUFx4f give the pin over 80 ps of slew.
    # When the nearest leaf's branch gives no lead, the branches of the next three leaves by
    # distance are tried in turn until one does. On the nearest branch alone the SUB pair trailed
    # by 3 and 11 ps, and its 386 hold buffers were a third of those on SRAM inputs.
    set target [expr {$median - 4}]
    set best_error 1e12
    set best_lead_error 1e12
    set tried {}
    foreach leaf [lrange $nearest_leaves 0 3] {
        if {$leaf ne [lindex $nearest_leaves 0] && $best_lead_error < 1e12} {
            break
        }
        set feeds [sram_clock_feeds $leaf $tried]
        foreach feed $feeds {
            lappend tried $feed
            $gate_clock disconnect
            $gate_clock connect $feed
            foreach cell {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
                replace_cell [$buffer getName] $cell
                estimate_parasitics -placement
                set arrival [sram_clock_arrival $clock_pin]
                set error [expr {abs($arrival - $target)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $feed $cell $arrival]
                }
                set lead [expr {$median - $arrival}]
                if {$lead >= 0 && $lead <= 20 && $error < $best_lead_error} {
                    set best_lead_error $error
                    set best_lead [list $feed $cell $arrival]
                }
            }
        }
    }
    if {$best_lead_error < 1e12} {
        set best $best_lead
    }
    lassign $best feed cell arrival
    $gate_clock disconnect
    $gate_clock connect $feed
    replace_cell [$buffer getName] $cell
    estimate_parasitics -placement
    set gate_arrival [sram_clock_arrival [get_pins [$gate getName]/CLK]]
    puts [format "cts: %s clk gated by %s, fed from %s by %s at %.1f ps (gate at %.1f ps), its %d neighbours' median %.1f ps" \
        $macro [$gate getName] [$feed getName] $cell $arrival $gate_arrival [llength $arrivals] $median]
}
estimate_parasitics -placement
detailed_placement
