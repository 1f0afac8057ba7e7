# SRAM CLOCK GATE CHECKS
# Setup at SS and hold at FF on the enable of each SRAM's clock gate, in func, on a routed database
# with extracted wires. In shift the gates are held open by scan_en, which the timer here treats
# as passing no edge, so that mode is left to sign-off.
source flow/setup_corners.tcl
read_db $::env(GATE_CHECK_DB)
source flow/wires.tcl
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc gate_slack {pin kind scene} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $kind -scenes $scene -format end]
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            return $slack
        }
    }
    error "gate check: no $kind path to [get_full_name $pin] at $scene"
}

# GATES
set block [ord::get_db_block]
set out [open $::env(GATE_CHECK_OUT) w]
puts $out [format "%-22s %-42s %-22s %9s %9s" macro gate master setup_ss hold_ff]
set gates 0
set worst_setup 1e9
set worst_hold 1e9
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [[$net getFirstOutput] getInst]
    set gate [[[$driver findITerm A] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "gate check: [$inst getName] clk is not a clock gate behind one buffer"
    }
    set gate [$gate getInst]
    set enable [get_pins [$gate getName]/ENA]
    set setup [gate_slack $enable max ss]
    set hold [gate_slack $enable min ff]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $out [format "%-22s %-42s %-22s %9.2f %9.2f" [$inst getName] [$gate getName] \
        [[$gate getMaster] getName] $setup $hold]
    incr gates
}
if {$gates != 15} {
    error "gate check: $gates SRAM clock gates, not 15"
}
puts $out [format "worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d gates" $worst_setup $worst_hold $gates]
close $out
