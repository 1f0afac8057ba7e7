set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set design fpe_top

set_thread_count $::env(THREADS)

proc lap {step start} {
    puts $::times [format "%-8s %-6s %7.1f s" $::corner $step [expr {([clock milliseconds] - $start) / 1000.0}]]
    flush $::times
}
set times [open $views/times_$corner.txt w]

# LIBERTY
# Each corner is written in a session of its own, because with both corners loaded the FF model
# took its minimum period from SS.
set start [clock milliseconds]
source flow/liberty_corner.tcl
lap liberty $start

set start [clock milliseconds]
read_db $build/6_final.odb
source flow/wires.tcl
lap read_db $start

# CONSTRAINTS
# The SDC given here has no set_driving_cell, so that no model counts the clock port's driver
# into its arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The full extraction keeps the coupling capacitances for the SPEF, and the timer gets the
# parasitics by reading that file back.
set start [clock milliseconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
lap extract $start

set start [clock milliseconds]
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
lap spef $start

# TIMING MODEL
set start [clock milliseconds]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
lap lib $start

report_worst_slack -max
report_worst_slack -min

# FLAT TIMING AT THE PORTS
# The model counts from the edge at the clock port and leaves the clock uncertainty to the top.
# Once it is written, every port delay is therefore set to 0 from that edge, with no uncertainty.
# A setup requirement is then the period less the worst slack from the input, and a
# clock-to-output the period less the worst slack to the output.
set start [clock milliseconds]
set clock [get_clocks core_clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

set flat [open $views/flat_$corner.txt w]
puts $flat [format "clock core_clk period %.2f slew %.2f" $period [get_property [get_ports core_clk] slew_max]]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path eq ""} {
        puts $flat "input $name untimed"
        continue
    }
    puts $flat [format "input %s setup %.2f slew %.2f to %s" $name [expr {$period - [get_property $path slack]}] \
        [get_property $port slew_max] [get_full_name [get_property $path endpoint]]]
}

# The load of an output is the set_load on its port, as the net report lists it.
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_net $name]
    set load ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq $name && [lrange $words 1 3] eq {output port pin}} {
            set load [lindex $words 4]
        }
    }
    if {![string is double -strict $load]} {
        error "no load on output $name in the net report"
    }
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
        puts $flat "output $name untimed"
        continue
    }
    puts $flat [format "output %s clock_to_output %.2f load %.2f from %s" $name \
        [expr {$period - [get_property $path slack]}] $load [get_full_name [get_property $path startpoint]]]
}
close $flat
lap flat $start

# ABSTRACT
# The abstract does not depend on the corner, so only the SS session writes it. It comes last
# because it adds pins to the database. The grid makes pins of its M9 straps only, so the M8
# straps of VDD and VSS become pins here too.
if {$corner eq "ss"} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        $pin setPlacementStatus FIRM
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
                    odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $build/views_abstract.lef
    lap lef $start
}
close $times
