source flow/setup.tcl
read_db $build/2_floorplan.odb
source flow/wires.tcl

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt under the same name. Both store D and
# drive QN, so the function is unchanged while SE is low. The pin counts differ, which swapMaster
# refuses, so each flop is made anew and its nets joined again. SE joins scan_en now, so that
# placement and repair see its load; SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops swapped to SDFH, $left plain flops left"
if {$left > 0} {
    error "$left flops have no scan twin"
}

# The new flops need their supply pins joined again.
global_connect

write_db $build/3_scan.odb
