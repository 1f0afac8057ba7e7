source flow/setup.tcl
read_db $build/3_1_global.odb
source flow/wires.tcl

set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK ROOT
# A flop's clock is traced back through buffers and clock gates to the port that drives it. A
# gated clock is the same domain as the clock ahead of its gate. Every flop must share one root,
# so a chain never crosses domains and no chain can end on the first stage of a synchronizer.
# The reset pipeline (rst_pin_q, rst_mid_q, rst_int_n) is a plain pipeline in that domain.
proc clock_root {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return "undriven [$net getName]"
    }
    if {[string match *BTerm* [$driver getTypeName]]} {
        return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^BUF} $master]} {
        return [clock_root [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$driver getMTerm] getName]"
}

# SCAN FLOPS
# Every scan flop is taken, by its master, and kept with its place and clock. Clock gates are
# not flops and never join a chain.
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict incr roots $root
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
puts "scan: $flop_count flops, clock roots [dict keys $roots]"
if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] ne "core_clk"} {
    error "scan flops are clocked from more than core_clk: $roots"
}

# CHAIN ORDER
# Flops behind one clock gate sit on one branch of the clock tree, while a hop between two gates'
# flops can see the skew between their branches and fail hold in shift. Each chain therefore
# takes the flops of one gate in a row. The flops that core_clk reaches without a gate are
# grouped by 25 um tiles instead. Groups are sorted by their centre from south to north and cut
# into eight chains of equal count, so a group on a cut is split by height. Within a chain the
# groups run from west to east. Every gate is fed straight from core_clk, so nothing known before
# the clock tree tells which group is clocked later, and the order between groups follows place
# alone.
proc clock_gate {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *BTerm* [$driver getTypeName]]} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst getName]
    }
    if {[regexp {^BUF} $master]} {
        return [clock_gate [[$inst findITerm A] getNet]]
    }
    return ""
}

proc centroid {members} {
    set sx 0
    set sy 0
    foreach flop $members {
        incr sx [lindex $flop 1]
        incr sy [lindex $flop 2]
    }
    list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
}

# A group is walked from the flop nearest the previous group's last one, always on to the nearest
# flop left. Groups are sparse and interleave with their neighbours, and on them this gives about
# a fifth less wire than a serpentine.
proc walk {members from} {
    lassign $from x y
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set order {}
    while {[llength $members] > 0} {
        set nearest 0
        set shortest Inf
        set i 0
        foreach u $xs v $ys {
            set d [expr {abs($u - $x) + abs($v - $y)}]
            if {$d < $shortest} {
                set shortest $d
                set nearest $i
            }
            incr i
        }
        set flop [lindex $members $nearest]
        lappend order $flop
        lassign $flop inst x y
        set members [lreplace $members $nearest $nearest]
        set xs [lreplace $xs $nearest $nearest]
        set ys [lreplace $ys $nearest $nearest]
    }
    return $order
}

# The nearest-first walk leaves long jumps behind, where it comes back for flops it passed. Any
# stretch of up to 100 flops is reversed where that shortens the walk, in up to five passes. The
# first flop stays, so the hop into the group is kept.
proc untangle {order} {
    set count [llength $order]
    for {set pass 0} {$pass < 5} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            lassign [lindex $order $i] inst ax ay
            lassign [lindex $order $i+1] inst bx by
            set last [expr {min($count - 1, $i + 100)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lindex $order $j] inst cx cy
                set old [expr {abs($ax - $bx) + abs($ay - $by)}]
                set new [expr {abs($ax - $cx) + abs($ay - $cy)}]
                if {$j + 1 < $count} {
                    lassign [lindex $order $j+1] inst ex ey
                    set old [expr {$old + abs($cx - $ex) + abs($cy - $ey)}]
                    set new [expr {$new + abs($bx - $ex) + abs($by - $ey)}]
                }
                if {$new < $old} {
                    set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
                    lassign [lindex $order $i+1] inst bx by
                    incr changed
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $order
}

set dbu [$block getDbUnitsPerMicron]
set tile [expr {25 * $dbu}]
set groups {}
foreach flop $flops {
    lassign $flop inst x y
    set gate [clock_gate [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
        set gate "tile [expr {$x / $tile}] [expr {$y / $tile}]"
    }
    dict lappend groups $gate [list $inst $x $y $gate]
}
puts "scan: [dict size $groups] groups of flops by clock gate and tile"

set keyed {}
dict for {gate members} $groups {
    lappend keyed [list [lindex [centroid $members] 1] [lsort -integer -index 2 $members]]
}
set flops {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend flops {*}[lindex $entry 1]
}

set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
    set stripe [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set parts {}
    foreach flop $stripe {
        dict lappend parts [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {gate members} $parts {
        lappend keyed [list {*}[centroid $members] $members]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    set from [list 0 [lindex $keyed 0 1]]
    foreach part $keyed {
        lappend order {*}[untangle [walk [lindex $part 2] $from]]
        set from [lrange [lindex $order end] 1 2]
    }
    lappend chains $order
}

# STITCHING
# SI of each flop takes the QN net of the flop ahead of it. SDFH has no Q, so every link inverts,
# and the polarity column of the chain file tells whether a flop holds the bit shifted in at
# scan_in or its complement.
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain INDEX scan_in PORT scan_out PORT length N output_polarity P"
puts $chain_file "# then one line a flop in shift order: NAME POLARITY"
set ties {}
for {set k 0} {$k < $chain_count} {incr k} {
    set order [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $k"
    }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    set polarity 0
    set lines {}
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        lappend lines "[$inst getName] $polarity"
        set previous [output_net $block $inst]
        set polarity [expr {1 - $polarity}]
    }

    # The RTL drives scan_out low through a buffer from a tie cell. The buffer is kept as the
    # port's driver and takes the chain's last QN; the tie cell goes once it has no load.
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend ties [$input getNet]
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            lappend ties $out_net
            $driver disconnect
        }
        $scan_out disconnect
        $scan_out connect $previous
    }

    puts $chain_file "chain $k scan_in scan_in\[$k\] scan_out scan_out\[$k\] length [llength $order] output_polarity $polarity"
    puts $chain_file [join $lines "\n"]
    puts "scan: chain $k, [llength $order] flops"
}
close $chain_file

foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[regexp {^TIE} [[$inst getMaster] getName]]} {
                puts "scan: removed tie cell [$inst getName]"
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# SCAN ENABLE TREE
# scan_en reaches every SE pin and the test enable of every clock gate. The buffers and inverter
# pairs that timing-driven placement put on it are taken out, and the sinks are clustered by place
# into groups of 32 under a BUFx4, then the buffers into groups of 16 under a BUFx8, until one
# buffer is left for the port. The buffers are placed at their loads' centroid and kept from
# repair, which would otherwise take them out again.
set enable_net [$block findNet scan_en]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

set sinks {}
set stale {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            set out [[$inst findITerm Y] getNet]
            lappend stale $inst
            if {$out ne "NULL"} {
                lappend pending [list $out [expr {$inverted ^ ($kind eq "INV")}]]
            }
            continue
        }
        if {$inverted} {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
        }
        lassign [center $inst] x y
        lappend sinks [list $iterm $x $y]
    }
}
foreach inst $stale {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
        odb::dbNet_destroy $out
    }
}
set enable_loads [llength $sinks]
puts "scan: removed [llength $stale] buffers from scan_en"

proc clusters {items size} {
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set columns [expr {min($groups, max(1, int(ceil(sqrt($groups * 1.6)))))}]
    set items [lsort -integer -index 1 $items]
    set per_column [expr {([llength $items] + $columns - 1) / $columns}]
    set result {}
    for {set c 0} {$c < $columns} {incr c} {
        set column [lrange $items [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
        set column [lsort -integer -index 2 $column]
        for {set i 0} {$i < [llength $column]} {incr i $size} {
            lappend result [lrange $column $i [expr {$i + $size - 1}]]
        }
    }
    return $result
}

set tree {}
set level 0
set size 32
set master $leaf_master
while {[llength $sinks] > 1} {
    set next {}
    set index 0
    foreach group [clusters $sinks $size] {
        set name "scan_en_tree_${level}_$index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master "${name}_buf"]
        set sx 0
        set sy 0
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
            incr sx [lindex $sink 1]
            incr sy [lindex $sink 2]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer
        lappend next [list [$buffer findITerm A] $cx $cy]
        incr index
    }
    puts "scan: scan_en level $level, $index buffers"
    if {$level > 8} {
        error "scan_en tree does not converge"
    }
    set sinks $next
    set size 16
    set master $trunk_master
    incr level
}
[lindex $sinks 0 0] connect $enable_net
puts "scan: scan_en drives $enable_loads pins through $level levels"
foreach buffer $tree {
    $buffer setDoNotTouch 1
}

global_connect

write_db $build/3_2_stitched.odb
