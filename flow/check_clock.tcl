set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/6_final.odb"}]

set_thread_count $::env(THREADS)

# LIBERTY
source flow/liberty_corner.tcl

read_db $database
source flow/wires.tcl
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted, a placed one estimated.
if {[[[ord::get_db_block] findNet core_clk] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ARRIVALS
# Each clock pin counts at the midpoint of its early and late arrival of the rising edge, so the
# 5% derates do not widen the spread. Clock gates are no sinks and are left out.
set head "(core_clk ^) r "
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of core_clk at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
}

set registers 0
set macros 0
dict for {name time} $arrivals {
    if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] in $macro_masters} {
        incr macros
    } else {
        incr registers
    }
}
if {$macros != 15} {
    error "expected the 15 SRAM clock pins among the sinks, found $macros"
}

set order [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $order 0 1] first_pin first_time
lassign [lrange $order end-1 end] last_pin last_time
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set skew [expr {$last_time - $first_time}]

# REPORT
set report [open $build/clock_$corner.txt w]
foreach channel [list stdout $report] {
    puts $channel "corner $corner, $registers registers and $macros SRAM clock pins on core_clk"
    puts $channel [format "insertion  min %7.1f  mean %7.1f  max %7.1f ps" $first_time $mean $last_time]
    puts $channel [format "earliest   %7.1f ps  %s" $first_time $first_pin]
    puts $channel [format "latest     %7.1f ps  %s" $last_time $last_pin]
    puts $channel [format "skew       %7.1f ps (limit %s ps)" $skew $limit]
}
foreach {name time} $order {
    if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] in $macro_masters} {
        puts $report [format "sram %7.1f ps  %s" $time $name]
    }
}
close $report

# TARGET LINE
if {[info exists ::env(CLOCK_TARGETS)]} {
    set targets [open $::env(CLOCK_TARGETS) a]
    puts $targets [format "clock_skew_%s %.1fps %sps %s" $corner $skew $limit [expr {$skew > $limit ? "FAIL" : "PASS"}]]
    close $targets
}

if {$skew > $limit} {
    error [format "clock skew %.1f ps at %s exceeds %s ps" $skew $corner $limit]
}
puts "clock check at $corner passes"
