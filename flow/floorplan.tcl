source flow/setup.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# NETLIST
read_verilog $build/synth.v
link_design fpe_top

# DIE SIZE
# The outline was frozen with the RTL (292.464 x 182.790 um, 5,376 sites by 669 rows inside a
# 1.08 um margin). The netlist's utilization inside it is reported for the floorplan check, with
# flops counted at the area of their scan twins, because the scan step swaps them before placement.
set die_width 292.464
set die_height 182.790
set margin 1.08

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

set report [open $build/floorplan_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_delta_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "die_utilization %.4f" [expr {($cell_area + $scan_area + $macro_area) / ($die_width * $die_height)}]]
close $report

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl
source flow/wires.tcl

write_db $build/2_1_floorplan.odb
