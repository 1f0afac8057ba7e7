# WIRES
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
