source flow/setup_corners.tcl
read_db $build/4_placed.odb
source flow/wires.tcl
read_sdc constraints/fpe_func.sdc

# PORT BUFFERS
# Every switching port gets a buffer of its own, which later repairs keep. scan_en is held by
# case analysis in this mode, so buffer_ports passes it by and it gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered
detailed_placement

# CLOCK WIRES
# The tree is routed on M4 to M7, and the platform's default of 51 ohm/um for clock wires is
# far above M5's 19 and would overstate every clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM clock pin hangs on its wrapper's clock gate. The builder would balance the 15 gates as
# ordinary sinks and so clock the macros late by the gate and its driver. The gates come off the
# clock net here and join the register tree below, that much ahead of the registers.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: [$inst getName] clk is not driven by a clock gate"
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "cts: [[$driver getInst] getName] is not clocked from core_clk"
    }
    lappend sram_pins $iterm
    lappend sram_gates $gate_clock
}
foreach iterm $sram_gates {
    $iterm disconnect
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off core_clk"

# Registers that hang on core_clk itself, not behind a clock gate, give the leaf nets for the SRAMs.
set free_registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_registers $inst
    }
}

# TRUNK
# The clocked cells lie in two masses: the lanes in their slots north of the spine's foot, and the
# covariance builder and subspace unit over the south-west and south. Their centre is about
# 45 um west of the spine (x = 198 um) at mid height, so a trunk up the spine alone would reach
# the builder only by long side branches. The builder therefore draws the trunk from core_clk in
# the middle of the south edge toward the sink clusters as they stand, and the centre is printed
# so that a new placement can be compared.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
}
puts [format "cts: %d clocked cells, centre at (%.1f, %.1f) um" $sinks \
    [ord::dbu_to_microns [expr {round($sum_x / $sinks)}]] [ord::dbu_to_microns [expr {round($sum_y / $sinks)}]]]

# CLOCK TREE
# A BUFx12 tree on M5 wires gave about 300 ps of insertion at 52,000 cells on this platform, so
# BUFx12f leads the list, with BUFx24 at the root for the 23,900 sinks. Skew is bounded at 40 ps
# to leave 20 ps of the 60 ps limit for routing and extraction.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# SRAM LEAVES
# Each SRAM gets a clock buffer of its own after its gate, and the gate a feed, chosen to put the
# macro pin with its neighbours.
source flow/sram_clock.tcl

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc constraints/fpe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts_skew_before_repair.txt
report_worst_slack -max >> $build/cts_skew_before_repair.txt
report_worst_slack -min >> $build/cts_skew_before_repair.txt

# TIMING REPAIR
# Setup is aimed 10 ps past zero, to leave room for the routed wires. Hold is left to the ECO
# stage, which repairs it on extracted wires. A hold repair here adds an allowance of its own
# for the wires to come, and with a 15 ps margin on top it buffered most scan hops, which meet
# hold by 13 to 15 ps at FF (runs r017 and r020).
repair_timing -setup -setup_margin 10 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set summary $build/cts_summary.txt
report_clock_skew > $summary
report_clock_latency >> $summary
report_worst_slack -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
report_checks -path_delay min -scenes ff -format end -group_path_count 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/cts_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.txt

write_db $build/5_cts.odb
