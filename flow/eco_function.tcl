source flow/setup_corners.tcl
read_db $::env(ECO_BASE)
source flow/wires.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changes [open $build/eco_changes.txt w]

# START TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set start_setup [worst_slack -max]
set summary [open $build/eco_summary.txt w]
puts $summary [format "start setup %.2f ps hold %.2f ps" $start_setup [worst_slack -min]]
close $summary

# START CELLS
# Every cell of the start database keeps its place and its master. Only the ECO's own cells
# are legalised, and fill gives way to them.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc lock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

global_route -start_incremental

# NEW CONE
# The cone list names each new cell, its master and its pins' nets. A net marked old is one of
# the start database whose function the new logic needs; a new one is made here.
set cone [open $::env(ECO_CONE)]
set new_cells {}
while {[gets $cone line] >= 0} {
    switch [lindex $line 0] {
        cell {
            make_instance [lindex $line 1] [lindex $line 2]
            lappend new_cells [$block findInst [lindex $line 1]]
        }
        pin {
            lassign $line - cell pin kind name
            if {$kind eq "new" && [$block findNet $name] eq "NULL"} {
                make_net $name
            }
            set net [find_net $name]
            [[$block findInst $cell] findITerm $pin] connect $net
        }
        endpoint {
            lassign $line - cell pin kind name
            lappend endpoints $cell $pin $name
        }
    }
}
close $cone

# ENDPOINTS
# Each changed register input leaves its old net for the new cone.
set dead_candidates {}
foreach {cell pin name} $endpoints {
    set iterm [[$block findInst $cell] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $name]
    puts $changes "endpoint $cell/$pin from [$old_net getName] to $name"
    lappend dead_candidates [$old_net getName]
}

# DEAD LOGIC
# A net that drives nothing after the change goes, with its driver, back through the old cone.
set removed 0
while {[llength $dead_candidates] > 0} {
    set net [$block findNet [lindex $dead_candidates 0]]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master] || [string match fakeram* $master]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal]} {
                lappend dead_candidates [$input_net getName]
            }
        }
        puts $changes "removed [$driver getName] $master"
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts $changes "cells added [llength $new_cells] removed $removed"

# PLACEMENT
# Each new cell starts at the centre of the start cells it connects to. Fill within four microns
# and two rows of that spot is taken out, so that the legaliser finds free sites without moving a start cell.
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [lsearch -exact $::new_cells $peer] < 0} {
                set box [$peer getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set units [$block getDbUnitsPerMicron]
set fill_removed 0
foreach inst $new_cells {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
        error "eco: [$inst getName] connects to no start cell"
    }
    lassign $centre x y
    place_inst -name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set margin [expr {4 * $units}]
    foreach filler [$block getInsts] {
        set master [[$filler getMaster] getName]
        if {![string match FILLER* $master] && ![string match DECAP* $master]} {
            continue
        }
        set box [$filler getBBox]
        if {[$box xMax] > $x - $margin && [$box xMin] < $x + $width + $margin
            && [$box yMax] > $y - 2 * $height && [$box yMin] < $y + 3 * $height} {
            puts $changes "fill removed [$filler getName] $master"
            odb::dbInst_destroy $filler
            incr fill_removed
        }
    }
}
puts $changes "fill removed $fill_removed"

lock_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# ROUTE
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_1_eco_route.odb

# TIMING AFTER THE EDIT
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $build/eco_summary.txt a]
puts $summary [format "after edit setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $summary

# REPAIR
# Setup is first repaired on the ECO's cells alone, with the start cells dont_touch. What is
# left is mended by cells of the same footprint, up to the start database's own worst slack, so
# that no start cell moves and paths that the edit did not touch are left as they were. The
# hold margins are those of the release's routed ECO stage, added to the SDC's uncertainty for
# this session only.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 11 [get_clocks core_clk]
set_clock_uncertainty -hold 16 $macro_clocks
set_input_delay {*}$outside -min -16 [all_inputs -no_clocks]
set_output_delay {*}$outside -min -6 [all_outputs]

global_route -start_incremental
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $::env(ECO_PREFIX)*]
repair_timing -setup -setup_margin 20
unset_dont_touch [get_cells *]
repair_timing -setup -setup_margin [expr {min($start_setup, 20)}] -match_cell_footprint -skip_cell_moves -skip_buffer_removal -skip_remap -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin -0.001 -setup_margin 20 -match_cell_footprint
lock_start_cells
detailed_placement
release_start_cells
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_eco.odb

# REPORTS
unset_clock_uncertainty -hold $macro_clocks
read_sdc constraints/fpe_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $build/eco_summary.txt a]
puts $summary [format "after repair setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $summary
report_worst_slack -max >> $build/eco_summary.txt
report_worst_slack -min >> $build/eco_summary.txt
report_checks -path_delay max -scenes ss -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded > $build/eco_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/eco_timing.txt
close $changes
