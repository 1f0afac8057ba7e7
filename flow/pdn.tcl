source flow/setup.tcl
read_db $build/2_2_macros.odb
source flow/wires.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike, and a mesh on M8 and M9
# that the modem top feeds from its bumps. M6 and M8 both run east to west, so sparse M7 straps
# under the M9 straps join them, and the rest of M7 stays for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 2.7

# M8 and M9 carry nothing but the mesh, so their straps are as dense as the rules allow (2 um
# wide at most in the deck, 1 um apart at this width). With 1.6 um straps at 10.8 um the bump
# model dropped 4.0% at the north-east macros.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock vias break the V6 and V8 spacing rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars, which the M5 straps of the core grid cross.
define_pdn_grid -name sram -macro -cells {fakeram.*} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_3_pdn.odb
