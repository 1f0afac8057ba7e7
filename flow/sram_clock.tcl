# SRAM LEAVES
# Sourced by cts.tcl after the register tree is built, with the SRAM clock pins ($sram_pins) off
# the clock net and the registers on core_clk itself ($free_registers) at hand.
#
# Each SRAM gets a clock buffer of its own beside its clock pin. A BUFx6f fed from the input net of
# the nearest leaf buffer of free registers put the pins 18 to 32 ps after the registers around
# them at this stage: the macro's clock pin is 25 fF, which a BUFx6f drives in 40 to 47 ps where a
# leaf buffer drives its registers in 23 to 35 ps, and the nearest leaf often lies on a later
# branch than those registers. The feed and the size of the buffer are therefore chosen by the
# timer. The candidates are the input net of the nearest leaf buffer and the two nets above it, each
# with BUFx4f, BUFx6f, BUFx8 and BUFx12f, and the one whose pin arrival comes nearest to its
# neighbours' median less sram_clock_lead wins. The neighbours are the registers that launch into
# the SRAM's address, data and enable pins and those that capture its read data. Leaves behind
# clock gates are left out, since the SRAMs must see every edge.
#
# The lead of 5 ps helps hold into the macro, whose Liberty asks a flat 50 ps of every input, and
# costs setup into it, which had 51 ps or more at SS after the ECO stage.
set sram_clock_lead 5
set sram_clock_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock arrival of a pin at SS as the clock check counts it: the midpoint of its early and late
# rising arrival.
proc sram_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising arrival of core_clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set leaf_drivers {}
foreach inst $free_registers {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}

foreach iterm $sram_pins {
    set macro_inst [$iterm getInst]
    set macro [$macro_inst getName]
    set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]

    # Neighbours and their median clock arrival.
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
    set target [expr {$median - $sram_clock_lead}]

    # The nearest leaf buffer of free registers and the nets above it.
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    dict for {name driver} $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $driver
        }
    }
    set feeds {}
    set net [[$nearest findITerm A] getNet]
    while {[llength $feeds] < 3} {
        lappend feeds $net
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$output getInst] findITerm A] getNet]
    }

    # The buffer, then each feed and size in turn.
    $iterm connect [lindex $feeds 0]
    set suffix [string map {. _ [ _ ] _} [lindex [split $macro .] 0]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram_$suffix -net_name clknet_sram_$suffix
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set best_error 1e12
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach cell $sram_clock_cells {
            replace_cell [$buffer getName] $cell
            estimate_parasitics -placement
            set arrival [sram_clock_arrival $clock_pin]
            if {abs($arrival - $target) < $best_error} {
                set best_error [expr {abs($arrival - $target)}]
                set best [list $feed $cell $arrival]
            }
        }
    }
    lassign $best feed cell arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    replace_cell [$buffer getName] $cell
    puts [format "cts: %s clk fed from %s by %s, %.1f ps against %.1f ps, the median of its %d neighbours" \
        $macro [$feed getName] $cell $arrival $median [llength $arrivals]]
}
estimate_parasitics -placement
detailed_placement
