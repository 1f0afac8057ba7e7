source flow/setup.tcl
read_db $build/2_1_floorplan.odb
source flow/wires.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Facing pin edges keep 14 um of rows between their halos, the least width that still gets taps.
set halo 2.0
set channel 18.0
set mouth 8.0
# Macros that stand back to back keep a few sites apart, because their M4 obstructions
# reach the edge and break the spacing rule when they touch. Stacked macros keep a halo apart
# for the same reason: the seed table's supply bars met those of COV bank 7 on M4.
set back_gap 0.216
set stack_gap $halo

# MACRO LOOKUP
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macro origins sit on the M4 track pitch in y, so the pins on the left edge line up with the tracks,
# and on the site grid in x.
proc place_at {inst x y orientation} {
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size [find_macro fakeram_256x128 {acc_ram_0[./]u_macro$}]] acc_width acc_height
lassign [macro_size [find_macro fakeram7_128x64 {cov_ram_0[./]u_macro$}]] bank_width bank_height
lassign [macro_size [find_macro fakeram7_256x32 {seed_ram[./]u_macro$}]] seed_width seed_height

# ACC BUFFER
# Two facing pairs flush with the north and west edges: A0 and A2 mirrored with pins east,
# A1 and A3 upright with pins west, backs of A1 and A2 abutting.
set acc_bottom [expr {$core_top - $acc_height}]
set x $core_left
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
    place_at [find_macro fakeram_256x128 "acc_ram_${index}\[./\]u_macro\$"] $x $acc_bottom $orientation
    set x [expr {$x + $acc_width + ($orientation eq "MY" ? $channel : $back_gap)}]
}
set acc_right $x

# COV BANKS
# Bank l stands at the outer end of lane l with its pins toward the lane:
# banks 0 to 3 mirrored against the ACC buffer, banks 4 to 7 upright on the east edge.
set west_column $acc_right
set east_column [expr {$core_right - $bank_width}]
foreach row {0 1 2 3} {
    set y [expr {$core_top - ($row + 1) * $bank_height - $row * $stack_gap}]
    place_at [find_macro fakeram7_128x64 "cov_ram_${row}\[./\]u_macro\$"] $west_column $y MY
    place_at [find_macro fakeram7_128x64 "cov_ram_[expr {$row + 4}]\[./\]u_macro\$"] $east_column $y R0
}
set columns_bottom [expr {$core_top - 4 * $bank_height - 3 * $stack_gap}]

# LANE SLOTS
# The lanes stand between the COV columns, four a side of the broadcast spine, in slots as tall
# as their cells need at the slot density. Eight lanes need more height than the four bank rows
# give, so the slots reach below the columns, and the SUB pair stands under them at the foot of
# the spine.
source flow/units.tcl
set spine_gap 4.0
set slot_density 0.85
set lane_area 0.0
dict for {lane cells} [unit_cones [lane_units]] {
    set lane_area [expr {max($lane_area, [padded_area $cells])}]
}
set slot_width [expr {($east_column - $west_column - $bank_width - 2 * $halo - $spine_gap) / 2}]
set slot_height [expr {$lane_area / $slot_density / $slot_width}]
set lanes_bottom [expr {$core_top - 4 * $slot_height}]
puts [format "lane slots %.1f x %.1f um for %.1f um2 a lane, floor at %.1f um" $slot_width $slot_height $lane_area $lanes_bottom]

# SUB BANKS
# A facing pair at the foot of the broadcast spine, midway between the two lane columns.
set spine [expr {($west_column + $bank_width + $east_column) / 2}]
set sub_bottom [expr {$lanes_bottom - $halo - $bank_height}]
place_at [find_macro fakeram7_128x64 {sub_ram_0[./]u_macro$}] [expr {$spine - $channel / 2 - $bank_width}] $sub_bottom MY
place_at [find_macro fakeram7_128x64 {sub_ram_1[./]u_macro$}] [expr {$spine + $channel / 2}] $sub_bottom R0

# SEED TABLE
# On the east edge under bank 7, pins west toward the spectrum unit.
place_at [find_macro fakeram7_256x32 {seed_ram[./]u_macro$}] [expr {$core_right - $seed_width}] [expr {$columns_bottom - $stack_gap - $seed_height}] R0

# CHANNEL MOUTHS
# Soft blockages keep global placement from packing the open ends of the channels,
# where every route into the channel passes.
proc soft_blockage {x1 y1 x2 y2} {
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $box setSoft
}
foreach pair {{0 1} {2 3}} {
    set left [find_macro fakeram_256x128 "acc_ram_[lindex $pair 0]\[./\]u_macro\$"]
    set right [find_macro fakeram_256x128 "acc_ram_[lindex $pair 1]\[./\]u_macro\$"]
    set x1 [ord::dbu_to_microns [[$left getBBox] xMax]]
    set x2 [ord::dbu_to_microns [[$right getBBox] xMin]]
    set y [ord::dbu_to_microns [[$left getBBox] yMin]]
    soft_blockage $x1 [expr {$y - $mouth / 2}] $x2 [expr {$y + $mouth / 2}]
}
set left [find_macro fakeram7_128x64 {sub_ram_0[./]u_macro$}]
set right [find_macro fakeram7_128x64 {sub_ram_1[./]u_macro$}]
set x1 [ord::dbu_to_microns [[$left getBBox] xMax]]
set x2 [ord::dbu_to_microns [[$right getBBox] xMin]]
set y1 [ord::dbu_to_microns [[$left getBBox] yMin]]
set y2 [ord::dbu_to_microns [[$left getBBox] yMax]]
soft_blockage $x1 [expr {$y1 - $mouth / 2}] $x2 [expr {$y1 + $mouth / 2}]
soft_blockage $x1 [expr {$y2 - $mouth / 2}] $x2 [expr {$y2 + $mouth / 2}]

# TAPS
# Taps follow the macros, because tapcell cuts the rows around them and keeps the halo free of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

write_db $build/2_2_macros.odb
