# LIBERTY AT ONE CORNER
# Only one corner is loaded in a session, because with several loaded the arrivals and the
# written models mix them. The cells come first, since the first library sets the units.
set tag [string toupper $corner]
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
