set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/final.def

# PICTURE
# Supply nets, fill and taps are hidden, so the picture shows the cells, the signal and clock
# wires, the macros and the pins. The main units are highlighted in the viewer's first five
# colours: lanes green, subspace unit yellow, covariance builder cyan, spectrum unit magenta,
# accumulator and decoder red.
gui::show "
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Nets/Signal} visible true
    gui::set_display_controls {Nets/Clock} visible true
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/names} visible false
    select -type Inst -name {u_lanes*} -highlight 0
    select -type Inst -name {u_subspace*} -highlight 1
    select -type Inst -name {u_covariance*} -highlight 2
    select -type Inst -name {u_spectrum*} -highlight 3
    select -type Inst -name {u_accumulator*} -highlight 4
    select -type Inst -name {u_decoder*} -highlight 4
    gui::clear_selections
    save_image -width 1600 $::env(IMAGE)
" false
