source flow/setup.tcl
read_db $build/4_placed.odb

# NETLIST
write_verilog $::env(NETLIST)
