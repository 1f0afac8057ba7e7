set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set mode $::env(VIEW_MODE)

set_thread_count $::env(THREADS)

# LIBERTY AT SS
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

read_db $build/6_final.odb
source flow/wires.tcl

# SELF-CONTAINED SDC
# The project's SDC finds the port budgets' reference pin from the built tree with a procedure of
# the sign-off command. Written back out, the SDC names that pin and needs nothing else.
set ::clock_tree_built 1
read_sdc constraints/fpe_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/fpe_$mode.sdc
