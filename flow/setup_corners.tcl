set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

set_thread_count $::env(THREADS)

# LIBERTY AT SS AND FF
# Setup is repaired at SS and hold at both corners, so both are loaded from here on. The SRAMs
# have a typical view only, which serves both corners under the SDC's macro derates.
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
