source flow/setup.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# SCRATCH DESIGN
# Every net that the change leaves alone is special wiring here, so the router keeps it as it
# is and routes only the changed nets. The scratch design is read from DEF: converting held
# nets inside a database read from its own format is reported to crash.
read_def $::env(ECO_SCRATCH)
set layers $::env(ECO_LAYERS)
set bottom [lindex [split $layers -] 0]
set top [lindex [split $layers -] 1]
set_routing_layers -signal $layers

# ROUTE
global_route -verbose
detailed_route -output_drc $build/eco_metal_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
write_def $::env(ECO_ROUTED)
