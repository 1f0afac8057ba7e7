set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set source_dir [expr {[info exists ::env(HOLD_DIR)] ? $::env(HOLD_DIR) : $build}]
set database $source_dir/6_final.odb
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
set report_file $build/[expr {$corner eq "ff" ? "hold_buffers.txt" : "hold_buffers_$corner.txt"}]

set_thread_count $::env(THREADS)

# LIBERTY
# FF unless HOLD_CORNER names another. The clock tree stage repaired hold at SS as well, and
# HOLD_CORNER=ss gives that corner's view.
source flow/liberty_corner.tcl

read_db $database
source flow/wires.tcl
set block [ord::get_db_block]

# MODES
# Scan SI pins are timed in shift mode and every other endpoint in functional mode, each mode in
# a scene of its own with the one corner's libraries.
set libraries [lmap library [get_libs *] {get_name $library}]
set_mode func
define_scene func_$corner -mode func -liberty $libraries
set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/fpe_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# STAGE OF EACH BUFFER
# The names that each earlier stage's database held (flow/hold_names.tcl) credit a buffer to the
# stage that inserted it. Names that none of them held came from the ECO.
set stages {placed 4_placed cts 5_cts grt 5_1_grt}
set stage_of [dict create]
foreach {stage file} $stages {
    set channel [open $build/hold_names_$file.txt]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne "" && ![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    close $channel
}

# HOLD BUFFERS
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
        }
        lappend holds $inst
    }
}
if {[llength $holds] == 0} {
    error "no hold buffers in $database"
}
set stage_count [dict create placed 0 cts 0 grt 0 eco 0]
foreach inst $holds {
    set name [$inst getName]
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco"}]
    dict set stage_of $name $stage
    dict incr stage_count $stage
}
puts "hold buffers: [llength $holds] ($stage_count)"

# ENDPOINTS
# A buffer serves the endpoints downstream of it, through further hold buffers and through any
# logic between it and a register, SRAM or output port.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc downstream {inst} {
    set found {}
    set seen [dict create]
    set nets [output_nets $inst]
    set through_logic 0
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend found [list sram [get_full_name [sta::db_to_sta_pin $iterm]] [$iterm getMTerm]]
            } elseif {[$master isSequential]} {
                lappend found [list register [get_full_name [sta::db_to_sta_pin $iterm]] [$iterm getMTerm]]
            } else {
                if {![regexp {^hold[0-9]+$} [$load getName]]} {
                    set through_logic 1
                }
                lappend nets {*}[output_nets $load]
            }
        }
    }
    return [list $found $through_logic]
}

set serves [dict create]
set endpoint_kind [dict create]
set through_logic 0
foreach inst $holds {
    lassign [downstream $inst] found logic
    incr through_logic $logic
    set keys {}
    foreach item $found {
        lassign $item kind key mterm
        set pin [expr {$mterm eq "" ? "" : [$mterm getName]}]
        dict set endpoint_kind $key [list $kind $pin]
        lappend keys $key
    }
    dict set serves [$inst getName] [lsort -unique $keys]
}
puts "endpoints: [dict size $endpoint_kind], buffers reaching them through other logic: $through_logic"

# Scan SI pins are timed in shift mode, all others in functional mode.
set scene_pins [dict create func_$corner {} shift_$corner {}]
dict for {key kind} $endpoint_kind {
    lassign $kind type pin
    if {$type eq "port"} {
        dict lappend scene_pins func_$corner [get_ports $key]
    } elseif {$type eq "register" && $pin eq "SI"} {
        dict lappend scene_pins shift_$corner [get_pins $key]
    } else {
        dict lappend scene_pins func_$corner [get_pins $key]
    }
}

# WORST HOLD PATHS
# For every endpoint: slack, the launching pin and the capture clock pin of its worst hold path.
# An endpoint with no hold path stops the run, because its class would be left short.
proc worst_hold {scene_pins} {
    set result [dict create]
    dict for {scene pins} $scene_pins {
        if {[llength $pins] == 0} {
            continue
        }
        set ends [find_timing_paths -to $pins -path_delay min -scenes $scene \
            -endpoint_path_count 1 -group_path_count [expr {[llength $pins] + 1}]]
        foreach end $ends {
            set key [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {[dict exists $result $key] && [lindex [dict get $result $key] 0] <= $slack} {
                continue
            }
            if {[catch {get_property $end endpoint_clock_pin} capture] || $capture eq ""} {
                set capture ""
            } else {
                set capture [get_full_name $capture]
            }
            dict set result $key [list $slack [get_property $end startpoint] $capture]
        }
        foreach pin $pins {
            if {![dict exists $result [get_full_name $pin]]} {
                error "no hold path to [get_full_name $pin] in $scene"
            }
        }
    }
    return $result
}

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed [worst_hold $scene_pins]
puts [format "routed: worst hold slack %.2f ps over the endpoints" \
    [tcl::mathfunc::min {*}[lmap {key value} $routed {lindex $value 0}]]]

# BEFORE REPAIR
# The hold buffers come out of the routed database and the nets that they split are joined again.
# Those joined nets are estimated from placement, and every other net, the clock tree included,
# keeps its extracted wires, which are carried across the removal in a SPEF of those nets alone.
set touched [dict create]
foreach inst $holds {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set kept {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        lappend kept [sta::db_to_sta_net $net]
    }
}
set spef $build/hold_buffers_kept.spef
write_spef -nets $kept $spef

set hold_names [lmap inst $holds {$inst getName}]
remove_buffers [get_cells $hold_names]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        error "hold buffer [$inst getName] was not removed"
    }
}
estimate_parasitics -placement
read_spef $spef
file delete $spef
set before [worst_hold $scene_pins]

# CLOCK ARRIVALS
# Each clock pin counts at the midpoint of its early and late rising arrival, as in the clock
# check, so the derates and CRPR stay out of the difference.
set arrival_of [dict create]
proc clock_arrival {pin} {
    global arrival_of
    if {![dict exists $arrival_of $pin]} {
        set object [get_pins $pin]
        dict set arrival_of $pin [expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2}]
    }
    return [dict get $arrival_of $pin]
}

# A unit is an instance at the top of the RTL, and each lane of the lane array counts as one.
proc unit_of {cell} {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^(u_lanes\.g_lane\[[0-9]+\])\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc is_port {object} {
    expr {[string first / [get_full_name $object]] < 0}
}

# CLASSES
proc endpoint_class {key kind start} {
    lassign $kind type pin
    if {$type eq "port"} {
        return port_out
    }
    if {$type eq "sram"} {
        switch -glob -- $pin {
            wd_in*   { return sram_data }
            addr_in* { return sram_address }
            ce_in - we_in - w_mask_in* { return sram_enable }
            default  { return sram_other }
        }
    }
    set cell [get_cells -of_objects [get_pins $key]]
    if {$pin eq "SI"} {
        return scan_si
    }
    if {[get_property $cell is_clock_gate]} {
        return clock_gate_enable
    }
    if {$pin ne "D"} {
        return other_$pin
    }
    if {[is_port $start]} {
        return d_from_port
    }
    set launch [get_cells -of_objects $start]
    if {[get_property $launch is_macro]} {
        return d_from_sram
    }
    if {[unit_of $launch] eq [unit_of $cell]} {
        return d_same_unit
    }
    return d_between_units
}

set class_of [dict create]
set skew_of [dict create]
dict for {key kind} $endpoint_kind {
    lassign [dict get $before $key] slack start capture
    dict set class_of $key [endpoint_class $key $kind $start]
    if {$capture ne "" && ![is_port $start]} {
        set launch_clock ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
                set launch_clock [get_full_name $pin]
            }
        }
        if {$launch_clock ne ""} {
            dict set skew_of $key [expr {[clock_arrival $capture] - [clock_arrival $launch_clock]}]
        }
    }
}

# Each buffer goes to the class of its governing endpoint, the one with the worst slack before
# repair among those that it reaches. The endpoint figures are taken over governing endpoints, so
# that registers reached only through logic do not dilute them.
set buffer_class [dict create]
set buffer_endpoint [dict create]
set governing [dict create]
set mixed 0
dict for {name keys} $serves {
    if {[llength $keys] == 0} {
        dict set buffer_class $name no_endpoint
        continue
    }
    set worst [lindex $keys 0]
    set classes {}
    foreach key $keys {
        lappend classes [dict get $class_of $key]
        if {[lindex [dict get $before $key] 0] < [lindex [dict get $before $worst] 0]} {
            set worst $key
        }
    }
    if {[llength [lsort -unique $classes]] > 1} {
        incr mixed
    }
    dict set buffer_class $name [dict get $class_of $worst]
    dict set buffer_endpoint $name $worst
    dict set governing $worst 1
}

# TABLE
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}
proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}
proc extreme {function values} {
    expr {[llength $values] ? [tcl::mathfunc::$function {*}$values] : ""}
}

set order {scan_si sram_data sram_address sram_enable sram_other d_same_unit d_between_units d_from_sram
    d_from_port port_out clock_gate_enable}
foreach class [lsort -unique [dict values $buffer_class]] {
    if {$class ni $order} {
        lappend order $class
    }
}

# The clock tree stage's hold margin, the largest of the flow.
set margin 15

set lines {}
lappend lines "database $database"
lappend lines [format "hold buffers %d: placed %d, cts %d, grt %d, eco %d" [llength $holds] \
    [dict get $stage_count placed] [dict get $stage_count cts] [dict get $stage_count grt] [dict get $stage_count eco]]
lappend lines "endpoints downstream of a hold buffer [dict size $endpoint_kind], governing [dict size $governing]"
lappend lines "buffers that reach their endpoints through other logic $through_logic, buffers whose endpoints fall in more than one class $mixed"
lappend lines "corner [string toupper $corner]; scan SI pins in shift mode, other endpoints in functional mode; times in ps"
lappend lines "before: routed database without its hold buffers, joined nets estimated from placement, other nets extracted"
lappend lines "routed: routed database as it stands, extracted"
lappend lines "skew: capture minus launch clock arrival on the worst path before repair, register and SRAM launches only"
lappend lines ""
set layout "%-18s %7s %6s %6s %6s %6s %9s %6s %6s %8s %8s %8s %8s %7s %7s %7s"
lappend lines [format $layout "" "" "" "" "" "" governing before before before before routed routed skew skew skew]
lappend lines [format $layout class buffers placed cts grt eco endpoints "<0" "<$margin" worst median worst median median min max]
set rows 0
foreach class [concat $order total] {
    set buffers [dict create placed 0 cts 0 grt 0 eco 0]
    dict for {name name_class} $buffer_class {
        if {$class eq "total" || $name_class eq $class} {
            dict incr buffers [dict get $stage_of $name]
        }
    }
    set slacks {}
    set routed_slacks {}
    set skews {}
    foreach key [dict keys $governing] {
        if {$class ne "total" && [dict get $class_of $key] ne $class} {
            continue
        }
        lappend slacks [lindex [dict get $before $key] 0]
        lappend routed_slacks [lindex [dict get $routed $key] 0]
        if {[dict exists $skew_of $key]} {
            lappend skews [dict get $skew_of $key]
        }
    }
    set buffer_total [tcl::mathop::+ {*}[dict values $buffers]]
    if {$buffer_total == 0} {
        continue
    }
    set negative 0
    set within 0
    foreach slack $slacks {
        if {$slack < 0} {
            incr negative
        }
        if {$slack < $margin} {
            incr within
        }
    }
    lappend lines [format $layout $class $buffer_total [dict get $buffers placed] [dict get $buffers cts] \
        [dict get $buffers grt] [dict get $buffers eco] [llength $slacks] $negative $within \
        [figure [extreme min $slacks]] [figure [median $slacks]] [figure [extreme min $routed_slacks]] \
        [figure [median $routed_slacks]] [figure [median $skews]] [figure [extreme min $skews]] [figure [extreme max $skews]]]
    incr rows
}
if {$rows < 2} {
    error "hold buffer table has no class rows"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

# One line a buffer beside the table, for queries that the table does not answer.
set detail [open [file rootname $report_file]_detail.txt w]
puts $detail "# buffer stage class endpoint before_slack routed_slack skew"
dict for {name class} $buffer_class {
    if {$class eq "no_endpoint"} {
        puts $detail "$name [dict get $stage_of $name] $class - - - -"
        continue
    }
    set key [dict get $buffer_endpoint $name]
    set skew [expr {[dict exists $skew_of $key] ? [format %.2f [dict get $skew_of $key]] : "-"}]
    puts $detail [format "%s %s %s %s %.2f %.2f %s" $name [dict get $stage_of $name] $class $key \
        [lindex [dict get $before $key] 0] [lindex [dict get $routed $key] 0] $skew]
}
close $detail
puts [join $lines \n]
