# SHIFT POWER AT TT
# Power of the routed design while the chains shift at 200 MHz, from a dump of the shift
# simulation once every chain has filled.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set corner tt
set_thread_count $::env(THREADS)
source flow/liberty_corner.tcl

read_db $::env(SHIFT_POWER_DB)
source flow/wires.tcl
set ::clock_tree_built 1
read_sdc constraints/fpe_shift.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ACTIVITY
with_output_to_variable text [list read_vcd -scope scan_tb/dut $::env(SHIFT_VCD)]
puts $text
if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
    error "shift power: no annotation count from the dump"
}
set pins [llength [get_pins -hierarchical *]]
if {$annotated < 0.95 * $pins} {
    error "shift power: $annotated of $pins pins annotated, under 95%"
}

report_power > $::env(SHIFT_POWER_OUT)
puts "shift power: $annotated of $pins pins annotated"
