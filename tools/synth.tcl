set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The cells come first because the first library sets the units (ps, fF).
foreach vt {L SL R} {
    set tag [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 has no scan twin and DFFASRHQN no scan flop at all, so only DFFHQN is left
# for registers, which the scan step swaps for SDFH.
# On the first full netlist, FAx1 chains in the lanes' compressor trees left the placed design
# 110 ps short at SS; without the cell it was 31 ps short, for 7% more area and 16% more cells.
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# VT MIX
# SLVT leaks most, so its cells are priced up to keep them under 28% of the count.
set_layout_estimate -figures {leak_price 0.3}

# DESIGN
set_thread_count $::env(THREADS)
# A simulation model of a macro in the sources must not become logic: the macro stays a Liberty cell.
set boxes {}
foreach path $::env(RTL_FILES) {
    set source [open $path]
    set text [read $source]
    close $source
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
        if {[regexp "\\mmodule\\s+$macro\\M" $text]} {
            lappend boxes -blackbox $macro
        }
    }
}
read_rtl -top fpe_top -parameter LANES=$::env(LANES) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
