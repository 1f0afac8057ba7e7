set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build/6_final.odb"}]
set sdc_file [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/fpe_$mode.sdc"}]
set route_drc [expr {[info exists ::env(GATE_ROUTE_DRC)] ? $::env(GATE_ROUTE_DRC) : "$build/route_drc.rpt"}]
set checks [expr {[info exists ::env(GATE_CHECKS)] ? $::env(GATE_CHECKS) : "sdc unconstrained setup hold"}]
set report_file $::env(GATE_REPORT)

set_thread_count $::env(THREADS)

set report [open $report_file w]
proc figure {text} {
    puts $::report "# $text"
    flush $::report
}
proc verdict {name passed value} {
    puts $::report "[expr {$passed ? "PASS" : "FAIL"}] $name $value"
    flush $::report
}
proc wanted {check} {
    expr {$check in $::checks}
}

# LIBERTY
source flow/liberty_corner.tcl

read_db $database
source flow/wires.tcl
set block [ord::get_db_block]
figure "database $database, mode $mode, corner $corner, SDC $sdc_file"

# The fault tests of the gate break the database here, after it is read.
if {[info exists ::env(GATE_FAULT)]} {
    source $::env(GATE_FAULT)
}

# CONSTRAINTS
# Every warning while the SDC is read counts, above all a get_ports or get_pins that finds nothing.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]
if {[wanted sdc]} {
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_log]
    foreach line $warnings {
        figure "sdc: $line"
    }
    verdict ${mode}_sdc [expr {[llength $warnings] == 0}] [llength $warnings]
}

if {[wanted unconstrained]} {
    with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints}
    set unconstrained [expr {[string trim $setup_log] eq "" ? 0 : "unread"}]
    regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_log -> unconstrained
    foreach line [lrange [split [string trim $setup_log] "\n"] 1 10] {
        figure "unconstrained: [string trim $line]"
    }
    verdict ${mode}_unconstrained [expr {$unconstrained == 0}] $unconstrained
}

# PLACEMENT
if {[wanted placement]} {
    set placement_log $build/route_gate_placement.rpt
    file delete $placement_log
    set placement_text ""
    set failed [catch {tee -variable placement_text [list check_placement -verbose -report_file_name $placement_log]}]
    set faults 0
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) DPL-[0-9]+\].*$} $placement_text] {
        figure "placement: $line"
        if {[regexp {failed \(([0-9]+)\)} $line -> count]} {
            incr faults $count
        }
    }
    verdict placement [expr {!$failed && $faults == 0}] [expr {$failed && $faults == 0 ? "unread" : $faults}]
}

# Each SRAM must be placed and fixed, lie inside the core and overlap no other SRAM.
if {[wanted macros]} {
    set core [$block getCoreArea]
    set macros {}
    set bad 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set status [$inst getPlacementStatus]
        set overlaps {}
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend overlaps [$other getName]
            }
        }
        if {!$inside || $status ni {FIRM LOCKED COVER} || [llength $overlaps]} {
            incr bad
            figure "macro: $name status $status inside core $inside overlaps {$overlaps}"
        }
    }
    figure "macros: [llength $macros] placed blocks"
    verdict macros [expr {$bad == 0 && [llength $macros] == 15}] $bad
}

# SUPPLIES
# A supply pin on no net is invisible to the grid check, so every instance is walked first. Each
# power pin must be on a power net and each ground pin on a ground net.
if {[wanted supply]} {
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
                if {$loose <= 10} {
                    set where [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
                    figure "supply: [$inst getName]/[[$iterm getMTerm] getName] is on $where"
                }
            }
        }
    }
    verdict supply_pins [expr {$loose == 0}] $loose

    foreach net {VDD VSS} {
        set grid_log $build/route_gate_grid_$net.rpt
        file delete $grid_log
        set grid_text ""
        set failed [catch {tee -variable grid_text [list check_power_grid -net $net -error_file $grid_log]}]
        set warnings [regexp -all -inline -line {^\[WARNING PSM-[0-9]+\].*$} $grid_text]
        foreach line [lrange $warnings 0 4] {
            figure "grid $net: $line"
        }
        verdict grid_$net [expr {!$failed}] [expr {$failed ? max([llength $warnings], 1) : 0}]
    }
}

# WIRING
# A net with two or more pins and no wire at all is unrouted. check_wiring then looks for opens,
# dead ends and rings in the metal that is there.
if {[wanted wiring]} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                figure "unrouted: [$net getName]"
            }
        }
    }
    verdict routed_nets [expr {$unrouted == 0}] $unrouted

    # A net with one pin carries no signal. A metal-only change leaves such a net on a cell that
    # it no longer loads, with the wires above its free layers, which end open. They are listed
    # and set aside in this session, which writes nothing, before check_wiring.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 || [$net getWire] eq "NULL"} continue
        figure "wires of a net with one pin, set aside: [$net getName]"
        odb::dbWire_destroy [$net getWire]
    }

    set faults [check_wiring]
    verdict wiring [expr {$faults == 0}] $faults
}

# DESIGN RULES
# A report counts as clean only when it is empty. The fresh check is drt::check_drc, because the
# router's own -check_only leaves out faults between supplies and inside cells.
proc drc_verdict {name path} {
    if {![file exists $path]} {
        verdict $name 0 missing
        return
    }
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    set types [regexp -all -inline -line {^\s*violation type.*$} $text]
    set boxes [regexp -all -inline -line {^\s*bbox.*$} $text]
    foreach type [lrange $types 0 4] box [lrange $boxes 0 4] {
        figure "$name: [string trim $type], [string trim $box]"
    }
    verdict $name [expr {$text eq ""}] [expr {$text eq "" ? 0 : max([llength $types], 1)}]
}

if {[wanted drc]} {
    drc_verdict route_drc $route_drc
    set final_drc $build/route_gate_drc.rpt
    file delete $final_drc
    drt::check_drc -output_file $final_drc
    drc_verdict final_drc $final_drc
}

# SLACK
if {[wanted setup] || [wanted hold]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    foreach {check side} {setup max hold min} {
        if {![wanted $check]} continue
        with_output_to_variable text {report_worst_slack -$side -digits 2}
        if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            verdict ${mode}_${check}_$corner 0 "no slack reported"
            continue
        }
        with_output_to_variable text {report_tns -$side -digits 2}
        regexp {tns \S+ (-?[0-9.]+)} $text -> tns
        figure "$mode $check $corner: worst slack $slack ps, tns $tns ps"
        verdict ${mode}_${check}_$corner [expr {$slack >= 0}] $slack
    }
    set paths $build/route_gate_${mode}_$corner.paths
    file delete $paths
    foreach {check side} {setup max hold min} {
        if {[wanted $check]} {
            report_checks -path_delay $side -group_path_count 3 -format end >> $paths
        }
    }
}

close $report
