set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

set_thread_count $::env(THREADS)

# LIBERTY AT SS
# The cells come first because the first library sets the units (ps, fF).
foreach tag {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# CELLS
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
