set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set corner $::env(PORT_CORNER)
set views $::env(VIEW_DIR)
set sdc $::env(PORT_SDC)

set_thread_count $::env(THREADS)

# PORT TIMING OF THE HAND-OFF VIEWS
# One session a corner and SDC, on the views' own parasitics. With the SDC of the models (no
# driving cell) it gives the clock arrival at the register that the port budgets count from,
# that is, from an ideal edge at the clock pin. With a mode's written SDC it gives each port's
# worst setup and hold slack in flat timing, as the block's own checks read them.
source flow/liberty_corner.tcl
read_db $build/6_final.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/fpe_top_$corner.spef

set out [open $::env(PORT_OUT) w]
puts $out "corner $corner sdc [file tail $sdc]"

# The written SDCs name the reference register of the budgets on every port delay.
set text [read [open $views/fpe_func.sdc]]
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    error "no -reference_pin in $views/fpe_func.sdc"
}
set head "(core_clk ^) r "
with_output_to_variable report [list report_arrival -digits 3 [get_pins $reference]]
set at [string first $head $report]
if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of core_clk at $reference"
}
puts $out [format "reference %s early %.2f late %.2f" $reference $early $late]

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so no check times it. With the models' SDC the
# session frees it, launches it at an ideal edge and reports its buffer tree level by level and
# the arrival range at the pins it drives.
if {[string match *_model.sdc $sdc]} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    set block [ord::get_db_block]
    set level 0
    set nets [list [$block findNet scan_en]]
    set loads {}
    while {[llength $nets] > 0} {
        set next {}
        set masters {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    dict incr masters $master
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {[dict size $masters] > 0} {
            puts $out "scan_en level $level [join [lmap {name count} $masters {format "%d %s" $count $name}] {, }]"
        }
        set nets $next
        incr level
        if {$level > 20} {
            error "scan_en tree has no end"
        }
    }
    set earliest 1e9
    set latest -1e9
    foreach load $loads {
        with_output_to_variable report [list report_arrival -digits 3 [get_pins $load]]
        set at [string first "(core_clk ^) r " $report]
        if {$at < 0 || [scan [string range $report $at+15 end] "%f:%f f %f:%f" rise_early rise_late fall_early fall_late] != 4} {
            error "no arrival of scan_en at $load"
        }
        set earliest [expr {min($earliest, $rise_early, $fall_early)}]
        set latest [expr {max($latest, $rise_late, $fall_late)}]
    }
    puts $out [format "scan_en loads %d earliest %.2f latest %.2f" [llength $loads] $earliest $latest]
}

# Each port's worst path of each kind; a port with no path says so.
proc worst {out kind port delay} {
    set name [get_full_name $port]
    if {$kind eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    }
    if {$path eq ""} {
        puts $out "$kind $name $delay untimed"
    } else {
        puts $out [format "%s %s %s %.2f" $kind $name $delay [get_property $path slack]]
    }
}
foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
        worst $out input $port $delay
    }
}
foreach port [all_outputs] {
    foreach delay {max min} {
        worst $out output $port $delay
    }
}
close $out
