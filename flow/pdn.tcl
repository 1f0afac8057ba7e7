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
# that the modem top feeds from its bumps. M6 and M8 both run east to west, so M7 straps join
# them. The NE corner lies farthest from the VDD bumps, and the east COV banks draw most of its
# current, so M6 runs at twice the M5 density and M7 at one pair per M8 pitch to spread it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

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

# MACRO GRIDS
# The SRAM supply pins are M4 bars at 0.768 um a rail. The COV banks and the seed table draw the
# current of the drop's worst region, so over each of them and its halo the straps of M5, M6 and
# M7 are five, two and two times denser than the core's, and the bars reach the mesh through many
# short paths. Over the ACC banks the same straps left 454 router violations on M6, where the
# accumulator's nets cross, so the ACC and SUB banks keep the core's straps.
set dense_banks {}
set plain_banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_(cov|seed)_ram} [$inst getName]]} {
        lappend dense_banks [$inst getName]
    } else {
        lappend plain_banks [$inst getName]
    }
}

define_pdn_grid -name sram_dense -macro -instances $dense_banks -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_dense -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid sram_dense -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}
add_pdn_connect -grid sram_dense -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_dense -layers {M7 M8}

define_pdn_grid -name sram -macro -instances $plain_banks -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_3_pdn.odb
