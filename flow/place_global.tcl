source flow/setup.tcl
read_db $build/3_scan.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc

# LANE REGIONS
# Each lane is held in its slot in front of COV bank l, between the bank's pin edge and the
# broadcast spine. The slots fill the height from the SUB pair's top to the core's top in equal
# parts. A region is closed to every other cell, so it takes the lane's registers and the logic
# of their fan-in cones, and the spine and clock buffers stay in the gap between the columns. The
# gap is 8 um, because lane 7 leans towards the spine and passed the floorplan check's lane bound
# at 4 um and again at 6 um with a later netlist (specification, section Lane slots).
source flow/units.tcl
set block [ord::get_db_block]
set halo 2.0
set channel 8.0
set spine_gap 8.0
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
        }
    }
    error "no macro matches $pattern"
}

lassign [macro_box {sub_ram_0[./]u_macro$}] - - sub_left_edge sub_top
lassign [macro_box {sub_ram_1[./]u_macro$}] sub_right_edge - sub_east
set spine [expr {($sub_left_edge + $sub_right_edge) / 2}]
set floor [expr {$sub_top + $halo}]
set slot_height [expr {($core_top - $floor) / 4}]

dict for {lane cells} [unit_cones [lane_units]] {
    lassign [macro_box "cov_ram_${lane}\[./\]u_macro\$"] x1 - x2 - orientation
    if {$orientation eq "MY"} {
        set left [expr {$x2 + $halo}]
        set right [expr {$spine - $spine_gap / 2}]
    } else {
        set left [expr {$spine + $spine_gap / 2}]
        set right [expr {$x1 - $halo}]
    }
    set top [expr {$core_top - ($lane % 4) * $slot_height}]
    set bottom [expr {$top - $slot_height}]
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    foreach inst $cells {
        $region addInst $inst
    }
    set density [expr {[padded_area $cells] / (($right - $left) * ($top - $bottom))}]
    puts [format "lane %d: %d cells in (%.1f %.1f) (%.1f %.1f), density %.2f" $lane [llength $cells] $left $bottom $right $top $density]
}

# SPECTRUM REGION
# The spectrum and peak unit stands east of the SUB pair under the east lanes, in front of the seed
# table's pins and above the report pins. Its box keeps the lanes' slot width and is as tall as
# its cells need at a density of 0.6, which leaves its multipliers room for repair.
set spectrum_cells [dict get [unit_cones {spectrum {^u_spectrum\.}}] spectrum]
lassign [macro_box {seed_ram[./]u_macro$}] seed_left
set left [expr {$sub_east + $halo}]
set right [expr {$seed_left - $channel}]
set top [expr {$sub_top}]
set bottom [expr {$top - [padded_area $spectrum_cells] / 0.6 / ($right - $left)}]
set region [odb::dbRegion_create $block spectrum]
odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
foreach inst $spectrum_cells {
    $region addInst $inst
}
puts [format "spectrum: %d cells in (%.1f %.1f) (%.1f %.1f)" [llength $spectrum_cells] $left $bottom $right $top]

# GLOBAL PLACEMENT
# The cells are spread evenly over the rows that the macros and their halos leave (uniform
# density, about 0.69). On the first full netlist this gave -18 ps of worst slack at SS, against
# -46 to -63 ps at targets of 0.70 to 0.78, because the lanes' wide operand nets gain more from
# room for their buffers than from shorter wires. The spread also leaves room for the clock tree
# and the hold buffers. One site of padding each side keeps pin access clear.
global_placement -timing_driven -density uniform -pad_left 1 -pad_right 1

# The regions are taken off once the cells stand in their slots. A region is closed to every cell
# outside its group, so the repair, clock and hold buffers that later steps add inside a lane
# would otherwise be legalized out into the spine gap, with long detours and clock leaves.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

write_db $build/3_1_global.odb
