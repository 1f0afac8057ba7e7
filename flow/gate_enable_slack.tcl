source flow/setup_corners.tcl

# SETTINGS
foreach name {GATE_SLACK_DB GATE_SLACK_OUT GATE_SLACK_MACROS GATE_LEAD_PS GATE_MARGIN_PS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "gate slack: $name is not set"
    }
}
foreach name {GATE_LEAD_PS GATE_MARGIN_PS} {
    if {![string is double -strict $::env($name)]} {
        error "gate slack: $name is $::env($name), not a number"
    }
}
file delete $::env(GATE_SLACK_OUT)

# DATABASE AND CONSTRAINTS
set database $::env(GATE_SLACK_DB)
if {![file isfile $database]} {
    error "gate slack: no database $database"
}
read_db $database
source flow/wires.tcl
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]

# The lead of the gate is a stretch of the macro's own clock path, so it takes that path's derate.
set channel [open constraints/fpe_func.sdc]
set sdc [read $channel]
close $channel
foreach {side kind} {early cell early net late cell late net} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+) -${kind}_delay\$" $sdc -> value]} {
        error "gate slack: no $side ${kind} derate for the design in constraints/fpe_func.sdc"
    }
    dict set derate $side $kind $value
}

# PARASITICS
# GATE_SLACK_SPEF names a folder with SS.spef and FF.spef; left empty, the routed wires are
# extracted here as the flow's stages do.
set spef_dir [expr {[info exists ::env(GATE_SLACK_SPEF)] ? [string trim $::env(GATE_SLACK_SPEF)] : ""}]
if {$spef_dir eq ""} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted in this session"
} else {
    foreach corner {ss ff} {
        set file $spef_dir/[string toupper $corner].spef
        if {![file isfile $file]} {
            error "gate slack: no SPEF $file"
        }
        read_spef -corner $corner $file
    }
    set parasitics "$spef_dir/SS.spef (ss), $spef_dir/FF.spef (ff)"
}

# A driver without parasitics is accepted only on a net with no load, as the spare cells' outputs
# and unused macro outputs are.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "gate slack: no parasitic annotation counts"
}
if {$partial != 0} {
    error "gate slack: $partial drivers have parasitics in part only"
}
set unloaded 0
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
            error "gate slack: the net of $name has loads and no parasitics"
        }
        incr unloaded
    }
}
if {$unloaded != $unannotated} {
    error "gate slack: $unannotated drivers without parasitics counted, $unloaded listed"
}

# The count above covers the first scene only. Every net that the report times is therefore looked
# up at both corners as well, since a net that one SPEF lacks has no wire at that corner.
set wired [dict create]
proc check_wires {nets} {
    global wired
    foreach net $nets {
        set name [get_full_name $net]
        if {[dict exists $wired $name]} {
            continue
        }
        foreach scene {ss ff} {
            with_output_to_variable text [list report_net -scene $scene -digits 4 $name]
            if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> wire] || $wire <= 0} {
                error "gate slack: net $name has no wire at $scene"
            }
        }
        dict set wired $name 1
    }
}
check_wires [concat [get_nets core_clk] [get_nets -quiet clknet_*]]
set clock_nets [dict size $wired]

proc number {value what} {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
        error "gate slack: $what is '$value'"
    }
    return $value
}

proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "gate slack: no rising arrival of core_clk at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc one_pin {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "gate slack: [llength $pins] pins match $name"
    }
    return $pins
}

# LIBERTY TABLES
# The gate cells are not in the design, so their delays and checks come from the Liberty files
# that this session read, looked up at the slews and loads of each macro's clock branch.
set liberty_text [dict create]
set liberty_cells [dict create]

proc liberty_cell {name corner} {
    global liberty_text liberty_cells
    if {[dict exists $liberty_cells $name $corner]} {
        return [dict get $liberty_cells $name $corner]
    }
    set files {}
    foreach cell [get_lib_cells -quiet */$name] {
        set file [get_property $cell filename]
        if {[string match *_[string toupper $corner]_* [file tail $file]]} {
            lappend files $file
        }
    }
    set files [lsort -unique $files]
    if {[llength $files] != 1} {
        error "gate slack: $name is in [llength $files] $corner Liberty files of the session"
    }
    set file [lindex $files 0]
    if {![dict exists $liberty_text $file]} {
        set channel [open $file rb]
        if {[string match *.gz $file]} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
        if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
            error "gate slack: $file is not in ps and fF"
        }
        dict set liberty_text $file $text
    }
    set text [dict get $liberty_text $file]
    if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\x7b" $text span]} {
        error "gate slack: no cell $name in $file"
    }
    dict set liberty_cells $name $corner [list $file [group_body $text [lindex $span 1]]]
    return [dict get $liberty_cells $name $corner]
}

proc group_body {text open} {
    set depth 0
    set at $open
    while {[regexp -start $at -indices {[{}]} $text span]} {
        set at [lindex $span 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } else {
            incr depth -1
        }
        if {$depth == 0} {
            return [string range $text [expr {$open + 1}] [expr {$at - 1}]]
        }
        incr at
    }
    error "gate slack: unbalanced Liberty group"
}

proc groups {text kind} {
    set found {}
    foreach {span name} [regexp -all -inline -indices "\\m$kind\\s*\\(\\s*\"?(\[^\")\]*)\"?\\s*\\)\\s*\\x7b" $text] {
        lappend found [string range $text {*}$name] [group_body $text [lindex $span 1]]
    }
    return $found
}

proc attribute {text name} {
    if {[regexp "\\m$name\\s*:\\s*\"?(\[^\";\]*?)\"?\\s*;" $text -> value]} {
        return [string trim $value]
    }
    return ""
}

proc table {file text name} {
    global liberty_text
    if {![regexp -indices "\\m$name\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\x7b" $text span template]} {
        return ""
    }
    set body [group_body $text [lindex $span 1]]
    set template [string range $text {*}$template]
    set library [dict get $liberty_text $file]
    if {![regexp -indices "\\mlu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\x7b" $library span]} {
        error "gate slack: no template $template in $file"
    }
    set shape [group_body $library [lindex $span 1]]
    set result [dict create]
    foreach axis {1 2} {
        set variable [attribute $shape variable_$axis]
        if {$variable eq "" || ![regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
            error "gate slack: $name of $template in $file has no axis $axis"
        }
        dict set result variable_$axis $variable
        dict set result index_$axis [split [string map {" " ""} $index] ,]
    }
    if {![regexp {values\s*\(([^)]*)\)} $body -> values]} {
        error "gate slack: $name in $file has no values"
    }
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
        lappend rows [split [string map {" " ""} $row] ,]
    }
    if {[llength $rows] != [llength [dict get $result index_1]]} {
        error "gate slack: $name in $file has [llength $rows] rows"
    }
    dict set result values $rows
    return $result
}

# Linear between the two nearest points of each axis and beyond the ends, as the timer does.
proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $value > [lindex $axis $index+1]} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis $index+1]
    return [list $index [expr {($value - $low) / double($high - $low)}]]
}

proc lookup {table arguments} {
    lassign [bracket [dict get $table index_1] [dict get $arguments [dict get $table variable_1]]] row x
    lassign [bracket [dict get $table index_2] [dict get $arguments [dict get $table variable_2]]] column y
    set values [dict get $table values]
    set v00 [lindex $values $row $column]
    set v01 [lindex $values $row $column+1]
    set v10 [lindex $values $row+1 $column]
    set v11 [lindex $values $row+1 $column+1]
    return [expr {(1 - $x) * (1 - $y) * $v00 + (1 - $x) * $y * $v01 + $x * (1 - $y) * $v10 + $x * $y * $v11}]
}

# The largest value over the timing groups of one arc and kind, so that a conditional arc that is
# slower or stricter counts.
proc arc_value {corner cell pin related type names arguments} {
    lassign [liberty_cell $cell $corner] file body
    set value ""
    foreach {pin_name pin_body} [groups $body pin] {
        if {$pin_name ne $pin} {
            continue
        }
        foreach {-> timing} [groups $pin_body timing] {
            set timing_type [attribute $timing timing_type]
            if {[attribute $timing related_pin] ne $related || $timing_type ni $type} {
                continue
            }
            foreach name $names {
                set table [table $file $timing $name]
                if {$table eq ""} {
                    continue
                }
                set result [lookup $table [dict get $arguments $name]]
                if {$value eq "" || $result > $value} {
                    set value $result
                }
            }
        }
    }
    if {$value eq ""} {
        error "gate slack: no [join $names /] from $related to $pin of $cell at $corner"
    }
    return $value
}

proc pin_capacitance {corner cell pin} {
    lassign [liberty_cell $cell $corner] file body
    foreach {name text} [groups $body pin] {
        if {$name eq $pin} {
            return [number [attribute $text capacitance] "capacitance of $cell/$pin"]
        }
    }
    error "gate slack: no pin $pin on $cell"
}

# The gate drives a short wire into the macro's clock buffer, which keeps its routed net to the
# macro pin. Rising edges only, since the macro captures on the rising edge.
set gate_wire 1.0
proc gate_lead {corner gate buffer clock_slew buffer_load} {
    set gate_load [expr {[pin_capacitance $corner $buffer A] + $::gate_wire}]
    set arguments [dict create input_net_transition $clock_slew total_output_net_capacitance $gate_load]
    set tables [dict create cell_rise $arguments rise_transition $arguments]
    set gate_delay [arc_value $corner $gate GCLK CLK {combinational {}} cell_rise $tables]
    set gate_slew [arc_value $corner $gate GCLK CLK {combinational {}} rise_transition $tables]
    set arguments [dict create input_net_transition $gate_slew total_output_net_capacitance $buffer_load]
    set buffer_delay [arc_value $corner $buffer Y A {combinational {}} cell_rise [dict create cell_rise $arguments]]
    return [expr {$gate_delay + $buffer_delay}]
}

proc gate_check {corner gate type enable_rise enable_fall clock_slew} {
    set tables [dict create \
        rise_constraint [dict create constrained_pin_transition $enable_rise related_pin_transition $clock_slew] \
        fall_constraint [dict create constrained_pin_transition $enable_fall related_pin_transition $clock_slew]]
    return [arc_value $corner $gate ENA CLK $type {rise_constraint fall_constraint} $tables]
}

set gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set lead_given $::env(GATE_LEAD_PS)
set margin $::env(GATE_MARGIN_PS)

# MACROS
set block [ord::get_db_block]
set design_macros {}
set stall_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend design_macros [$inst getName]
    }
    if {[regexp {^(.+)\.u_port\.stall_q} [$inst getName] -> wrapper]} {
        dict lappend stall_of $wrapper $inst
    }
}
set macros {}
foreach pattern $::env(GATE_SLACK_MACROS) {
    set matched [lsearch -all -inline -glob $design_macros $pattern]
    if {[llength $matched] == 0} {
        error "gate slack: $pattern matches no macro of $database"
    }
    lappend macros {*}$matched
}
set macros [lsort -unique $macros]
foreach name $design_macros {
    if {$name ni $macros} {
        error "gate slack: macro $name is left out by GATE_SLACK_MACROS"
    }
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Whether an input is driven by the register through buffers and inverters alone.
proc driven_by {iterm register} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {$inst eq $register} {
            return 1
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# ENABLE GATE
# Synthesis folds the wrapper's AND with the stall copy into the last level of the sequencer's
# request multiplexer (an AO32 or AO33 whose two products both take the copy's QN), so req_ce is
# no net of the routed design. The gate that takes the stall copy stands for the AND. Its other
# inputs carry the request, and its output, reached through them, stands for req_ce.
proc enable_gate {macro stall} {
    set iterm [$macro findITerm ce_in]
    if {$iterm eq "NULL"} {
        error "gate slack: [$macro getName] has no ce_in"
    }
    for {set level 0} {$level < 16} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            error "gate slack: [$macro getName]/ce_in has no driver"
        }
        set inst [[$net getFirstOutput] getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            error "gate slack: [$macro getName]/ce_in reaches [$inst getName] before its stall copy"
        }
        set requests {}
        set stalls 0
        foreach input [signal_inputs $inst] {
            if {[driven_by $input $stall]} {
                incr stalls
            } else {
                lappend requests $input
            }
        }
        if {$stalls > 0} {
            if {[llength $requests] == 0} {
                error "gate slack: [$inst getName] before [$macro getName] takes the stall copy alone"
            }
            return [list $inst $requests]
        }
        if {[llength $requests] != 1} {
            error "gate slack: [$macro getName]/ce_in reaches [$inst getName], which has no input from the stall copy"
        }
        set iterm [lindex $requests 0]
    }
    error "gate slack: no stall copy within 16 cells of [$macro getName]/ce_in"
}

proc output_pin {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "gate slack: [$inst getName] has [llength $outputs] outputs"
    }
    return [sta::db_to_sta_pin [lindex $outputs 0]]
}

proc path_nets {points} {
    set nets {}
    foreach point $points {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ni {"" NULL}} {
            lappend nets $net
        }
    }
    return $nets
}

proc point_index {points pin} {
    set name [get_full_name $pin]
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[get_full_name [get_property [lindex $points $index] pin]] eq $name} {
            return $index
        }
    }
    error "gate slack: the path has no point at $name"
}

# PATHS AND SLACK
set rows {}
set uncertainty [dict create]
foreach name $macros {
    set macro [$block findInst $name]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![dict exists $stall_of $wrapper] || [llength [dict get $stall_of $wrapper]] != 1} {
        error "gate slack: no single stall copy in $wrapper"
    }
    lassign [enable_gate $macro [dict get $stall_of $wrapper]] gate request_iterms
    set request_pins [lmap iterm $request_iterms {sta::db_to_sta_pin $iterm}]
    set gate_pin [output_pin $gate]
    set ce_pin [one_pin $name/ce_in]
    set clock_pin [one_pin $name/clk]

    # Clock branch
    set clock_net [[$macro findITerm clk] getNet]
    set buffer [[$clock_net getFirstOutput] getInst]
    set buffer_cell [[$buffer getMaster] getName]
    if {![string match BUF* $buffer_cell]} {
        error "gate slack: $name/clk is driven by [$buffer getName], a $buffer_cell"
    }
    set feed_pin [one_pin [$buffer getName]/A]
    set buffer_pin [one_pin [$buffer getName]/Y]
    set buffer_load [number [get_property [get_nets -of_objects $clock_pin] capacitance] "load of $name/clk"]
    lassign [rise_arrival $clock_pin ss] clock_early_ss
    lassign [rise_arrival $buffer_pin ss] buffer_early_ss
    lassign [rise_arrival $clock_pin ff] -> clock_late_ff
    lassign [rise_arrival $buffer_pin ff] -> buffer_late_ff
    set wire_early_ss [expr {$clock_early_ss - $buffer_early_ss}]
    set wire_late_ff [expr {$clock_late_ff - $buffer_late_ff}]

    # Slews
    # The session holds SS and FF, so the largest slew of a pin is its SS one and the smallest its
    # FF one. At SS the late slews are taken, which lengthen both the lead and the setup time.
    set clock_slew_ss [number [get_property $feed_pin slew_max_rise] "slew at [get_full_name $feed_pin]"]
    set clock_slew_ff [number [get_property $feed_pin slew_min_rise] "slew at [get_full_name $feed_pin]"]
    set enable_ss [lmap edge {rise fall} {number [get_property $gate_pin slew_max_$edge] "slew at [get_full_name $gate_pin]"}]
    set enable_ff [lmap edge {rise fall} {number [get_property $gate_pin slew_min_$edge] "slew at [get_full_name $gate_pin]"}]

    # Leads
    set leads [dict create given [expr {[dict get $derate early cell] * $lead_given}]]
    set nominal [dict create given $lead_given]
    set setups [dict create]
    foreach cell $gates {
        set cells_ss [gate_lead ss $cell $buffer_cell $clock_slew_ss $buffer_load]
        dict set nominal $cell [expr {$cells_ss + $wire_early_ss / [dict get $derate early net]}]
        dict set leads $cell [expr {[dict get $derate early cell] * $cells_ss + $wire_early_ss}]
        dict set setups $cell [gate_check ss $cell setup_rising {*}$enable_ss $clock_slew_ss]
    }
    dict set setups given [dict get $setups [lindex $gates 0]]
    set gate_ff [lindex $gates 0]
    set cells_ff [gate_lead ff $gate_ff $buffer_cell $clock_slew_ff $buffer_load]
    set lead_ff [expr {[dict get $derate late cell] * $cells_ff + $wire_late_ff}]
    set nominal_ff [expr {$cells_ff + $wire_late_ff / [dict get $derate late net]}]
    set hold_ff [gate_check ff $gate_ff hold_rising {*}$enable_ff $clock_slew_ff]

    # Today
    set today [lindex [find_timing_paths -to $ce_pin -path_delay max -scenes ss] 0]
    if {$today eq ""} {
        error "gate slack: no setup path to $name/ce_in at SS"
    }
    check_wires [path_nets [get_property $today points]]
    set ce_arrival [number [get_property $today arrival] "arrival at $name/ce_in"]
    set ce_slack [number [get_property $today slack] "setup slack at $name/ce_in"]

    # Setup at the gate
    set ends [find_timing_paths -through $request_pins -through $gate_pin -to $ce_pin -path_delay max -scenes ss \
        -group_path_count 20 -endpoint_path_count 20]
    if {[llength $ends] == 0} {
        error "gate slack: no setup path through the request pins of [$gate getName] to $name/ce_in"
    }
    set worst [dict create]
    foreach end $ends {
        set points [get_property $end points]
        check_wires [path_nets $points]
        set index [point_index $points $gate_pin]
        set request_ce [number [get_property [lindex $points $index] arrival] "arrival at [get_full_name $gate_pin]"]
        set request_in [number [get_property [lindex $points $index-1] arrival] "arrival at the request pin of [$gate getName]"]
        set clock [expr {1e12 * [$end target_clk_delay]}]
        set crpr [expr {1e12 * [$end check_crpr]}]
        set macro_setup [expr {1e12 * [$end margin]}]
        set required [number [get_property $end required] "required time at $name/ce_in"]
        if {abs(1e12 * [$end target_clk_time] - $period) > 0.001 || abs($clock - $clock_early_ss) > 0.01} {
            error "gate slack: the capture clock of $name/ce_in is not the rising edge of the next cycle at [format %.3f $clock_early_ss] ps"
        }
        set setup_uncertainty [expr {$period + $clock + $crpr - $macro_setup - $required}]
        dict lappend uncertainty setup [format %.2f $setup_uncertainty]

        set cells 0
        set logic 0
        for {set at 1} {$at <= $index} {incr at} {
            set pin [get_property [lindex $points $at] pin]
            if {[get_property $pin direction] eq "output"} {
                incr cells
                if {![regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]]} {
                    incr logic
                }
            }
        }
        set start [get_full_name [get_property [get_property $end startpoint] instance]]

        set slacks [dict create]
        dict for {key lead} $leads {
            dict set slacks $key [expr {$period + $clock - $lead + $crpr - $setup_uncertainty - [dict get $setups $key] - $request_ce}]
        }
        if {[dict size $worst] == 0 || [dict get $slacks given] < [dict get $worst slacks given]} {
            set worst [dict create start [string map {\\ {}} $start] cells $cells logic $logic request_in $request_in \
                request_ce $request_ce clock $clock crpr $crpr slacks $slacks]
        }
        dict for {key slack} $slacks {
            if {$slack < [dict get $worst slacks $key]} {
                dict set worst slacks $key $slack
            }
        }
    }

    # Hold at the gate
    set ends [find_timing_paths -through $request_pins -through $gate_pin -to $ce_pin -path_delay min -scenes ff \
        -group_path_count 20 -endpoint_path_count 20]
    if {[llength $ends] == 0} {
        error "gate slack: no hold path through the request pins of [$gate getName] to $name/ce_in"
    }
    set hold ""
    foreach end $ends {
        set points [get_property $end points]
        check_wires [path_nets $points]
        set request_ce [number [get_property [lindex $points [point_index $points $gate_pin]] arrival] "arrival at [get_full_name $gate_pin]"]
        set clock [expr {1e12 * [$end target_clk_delay]}]
        set crpr [expr {1e12 * [$end check_crpr]}]
        set macro_hold [expr {1e12 * [$end margin]}]
        set required [number [get_property $end required] "hold required time at $name/ce_in"]
        if {abs($clock - $clock_late_ff) > 0.01} {
            error "gate slack: the hold clock of $name/ce_in is not at [format %.3f $clock_late_ff] ps"
        }
        set hold_uncertainty [expr {$required - $clock - $macro_hold - $crpr}]
        dict lappend uncertainty hold [format %.2f $hold_uncertainty]
        set slack [expr {$request_ce - ($clock - $lead_ff + $hold_uncertainty + $crpr + $hold_ff)}]
        if {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
    }

    lappend rows [dict create name $name worst $worst ce_arrival $ce_arrival ce_slack $ce_slack \
        setup [dict get $setups given] nominal $nominal nominal_ff $nominal_ff hold_check $hold_ff hold $hold]
}

dict for {check values} $uncertainty {
    if {[llength [lsort -unique $values]] != 1} {
        error "gate slack: the $check uncertainty differs between paths: [lsort -unique $values]"
    }
}

# REPORT
set short {}
set close {}
set lines {}
lappend lines "database $database"
lappend lines "parasitics $parasitics; $unloaded drivers without a load carry none"
lappend lines "wires found at SS and FF on [dict size $wired] nets, $clock_nets of them of the clock tree"
lappend lines [format "setup at SS, hold at FF; period %.2f ps, uncertainty %s ps setup and %s ps hold, derates %s early and %s late on cells" \
    $period [lindex [dict get $uncertainty setup] 0] [lindex [dict get $uncertainty hold] 0] \
    [dict get $derate early cell] [dict get $derate late cell]]
lappend lines "req_ce: output of the gate that folds the request with the stall copy, reached through its request inputs"
lappend lines "gate required: period + macro clock (early) - lead (early) + CRPR - uncertainty - gate setup"
lappend lines "lead (early) = [dict get $derate early cell] x GATE_LEAD_PS, or [dict get $derate early cell] x (gate + buffer from Liberty) + buffer-to-macro wire as routed (early)"
lappend lines "loads: gate output = buffer input pin + [format %.1f $gate_wire] fF wire; buffer output = macro clock net as routed"
lappend lines "hold at FF with the [lindex $gates 0] lead: gate clock (late) = macro clock (late) - [dict get $derate late cell] x (gate + buffer) - wire (late)"
lappend lines "times in ps; cells and logic count from the start register's output to req_ce, logic without buffers and inverters"
lappend lines ""
lappend lines "ENABLE PATHS"
set layout "%-20s %-46s %5s %5s %8s %8s %8s %8s %8s"
lappend lines [format $layout macro "start point" cells logic request req_ce ce_in clock "ce_in"]
lappend lines [format $layout "" "" "" "" "in, late" "late" "late" "early" "slack"]
foreach row $rows {
    set worst [dict get $row worst]
    lappend lines [format "%-20s %-46s %5d %5d %8.2f %8.2f %8.2f %8.2f %8.2f" [dict get $row name] [dict get $worst start] \
        [dict get $worst cells] [dict get $worst logic] [dict get $worst request_in] [dict get $worst request_ce] \
        [dict get $row ce_arrival] [dict get $worst clock] [dict get $row ce_slack]]
}
lappend lines ""
lappend lines "SLACK AT THE GATE"
set layout "%-20s %6s %6s %8s %7s %8s %7s %8s %7s %8s %7s %8s"
lappend lines [format $layout "" "" ICGx1 "lead [format %g $lead_given]" ICGx1 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 "FF x1" "FF x1"]
lappend lines [format $layout macro CRPR setup slack lead slack lead slack lead slack lead hold]
foreach row $rows {
    set worst [dict get $row worst]
    set slacks [dict get $worst slacks]
    set nominal [dict get $row nominal]
    lappend lines [format "%-20s %6.2f %6.2f %8.2f %7.2f %8.2f %7.2f %8.2f %7.2f %8.2f %7.2f %8.2f" [dict get $row name] \
        [dict get $worst crpr] [dict get $row setup] [dict get $slacks given] \
        [dict get $nominal [lindex $gates 0]] [dict get $slacks [lindex $gates 0]] \
        [dict get $nominal [lindex $gates 1]] [dict get $slacks [lindex $gates 1]] \
        [dict get $nominal [lindex $gates 2]] [dict get $slacks [lindex $gates 2]] \
        [dict get $row nominal_ff] [dict get $row hold]]
    set least [tcl::mathfunc::min {*}[dict values $slacks]]
    if {$least < 0} {
        lappend short [dict get $row name]
    } elseif {$least < $margin} {
        lappend close [dict get $row name]
    }
}
lappend lines ""
lappend lines "below 0 ps at any lead: [expr {[llength $short] ? [join $short {, }] : "none"}]"
lappend lines "below $margin ps at any lead: [expr {[llength $close] ? [join $close {, }] : "none"}]"

set out [open $::env(GATE_SLACK_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
