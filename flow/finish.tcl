source flow/setup.tcl
read_db $build/5_eco.odb
source flow/wires.tcl

# FILLER
# Fill goes in after detailed routing, because the ASAP7 fillers and decaps carry only the M1 rails.
# The filler placer matches each gap to the implant of the cells beside it, so all three flavours are offered.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# SUPPLY NETS
global_connect

# CHECKS
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring

# VT MIX
# Fill and decaps are left out of the count; taps, buffers and spare cells stay in.
set counts [dict create L 0 SL 0 R 0]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]
        && [regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr counts $vt
        if {[string match spare_* [$inst getName]]} {
            incr spares
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $build/final_summary.txt w]
puts $summary "cells $total"
puts $summary "spare cells $spares, in the count above"
dict for {vt count} $counts {
    puts $summary [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary

write_db $build/6_final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
