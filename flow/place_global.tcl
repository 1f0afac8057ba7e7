source flow/setup.tcl
read_db $build/3_scan.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc

# GLOBAL PLACEMENT
# The cells are spread evenly over the rows that the macros and their halos leave (uniform
# density, about 0.69). On the first full netlist this gave -18 ps of worst slack at SS, against
# -46 to -63 ps at targets of 0.70 to 0.78, because the lanes' wide operand nets gain more from
# room for their buffers than from shorter wires. The spread also leaves room for the clock tree
# and the hold buffers. One site of padding each side keeps pin access clear.
global_placement -timing_driven -density uniform -pad_left 1 -pad_right 1

write_db $build/3_1_global.odb
