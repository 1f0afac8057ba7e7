source flow/setup.tcl
read_db $::env(IR_DB)
source flow/wires.tcl

set block [ord::get_db_block]
set out $::env(IR_OUT)

# INSTANCE POWER
# Powers come from the instance table of a sign-off run of the same design at the workload's
# activity. A macro also gets the specification's figure for its size on top, as the sign-off
# analysis adds it. Cells that the table lacks (new repair buffers) take their master's median.
set macro_watts [dict create fakeram_256x128 2.0e-3 fakeram7_128x64 0.9e-3 fakeram7_256x32 0.5e-3]
set table [open $::env(POWER_TABLE)]
gets $table header
if {[lindex [split $header "\t"] end] ne "total_w"} {
    error "$::env(POWER_TABLE) has no total_w column"
}
set watts [dict create]
set by_master [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage total
    dict set watts $name $total
    dict lappend by_master $master $total
}
close $table
if {[dict size $watts] == 0} {
    error "$::env(POWER_TABLE) lists no instance"
}

set matched 0
set estimated 0
set missing 0
set total_power 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        incr matched
    } elseif {[dict exists $by_master $master]} {
        set sorted [lsort -real [dict get $by_master $master]]
        set power [lindex $sorted [expr {[llength $sorted] / 2}]]
        incr estimated
    } else {
        incr missing
        continue
    }
    if {[dict exists $macro_watts $master]} {
        set power [expr {$power + [dict get $macro_watts $master]}]
    }
    set total_power [expr {$total_power + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# BUMP MODEL
# The feed points are the sign-off configuration's, each a 1 um source on its M9 strap.
set config [open signoff/fpe.toml]
set text [read $config]
close $config

set report [open $out/ir_estimate.txt w]
puts $report [format "database %s" $::env(IR_DB)]
puts $report [format "power %.1f mW, %d instances from the table, %d at their master's median, %d without power" \
    [expr {$total_power * 1000}] $matched $estimated $missing]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> points]} {
        error "no sources for $net_name in signoff/fpe.toml"
    }
    set supply [expr {$net_name eq "VSS" ? 0.0 : 0.7}]
    set vsrc [open $out/$net_name.vsrc w]
    set count 0
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $vsrc "$x,$y,1,$supply"
        incr count
    }
    close $vsrc
    if {$count == 0} {
        error "no M9 feed points for $net_name"
    }

    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv

    # WORST PINS
    set csv [open $out/$net_name.voltage.csv]
    gets $csv
    set worst_cell {0 {}}
    set macros {}
    while {[gets $csv line] >= 0} {
        lassign [split $line ","] name terminal layer x y volts
        set drop [expr {abs($supply - $volts) * 1000}]
        if {[string match *u_macro $name]} {
            lappend macros [list $drop $name]
        } elseif {$drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop "$name ($x, $y)"]
        }
    }
    close $csv
    if {[llength $macros] != 15} {
        error "$net_name: [llength $macros] macro pins in the voltage file, not 15"
    }
    set macros [lsort -real -decreasing -index 0 $macros]
    set worst [expr {max([lindex $macros 0 0], [lindex $worst_cell 0])}]
    puts $report [format "%s worst %.2f mV (%.2f%%) from %d feed points" $net_name $worst [expr {$worst / 7.0}] $count]
    puts $report [format "%s worst cell %.2f mV at %s" $net_name {*}$worst_cell]
    foreach entry [lrange $macros 0 4] {
        puts $report [format "%s macro %.2f mV %s" $net_name {*}$entry]
    }
}
close $report
