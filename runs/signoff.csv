name,figure,value
fpe,bench_accumulate_beats_cell0,2048
fpe,bench_accumulate_beats_cell1,2048
fpe,bench_accumulate_cycles_cell0,4095
fpe,bench_accumulate_cycles_cell1,4095
fpe,bench_cycles_per_cell,16166
fpe,bench_drain_cycles_cell1,28247
fpe,cell_area_um2,24908
fpe,core_area_um2,52437.6
fpe,die_area_um2,53459.5
fpe,excepted_endpoints,0
fpe,exceptions,2
fpe,hold_slack_ns,0.003954
fpe,period_ns,0.678
fpe,power_mw,120.841
fpe,setup_slack_ns,0.021511
fpe,synth_cells,141617
fpe,timed_endpoints,126264
fpe,wire_length_um,943223
fpe_eco1,bench_accumulate_beats_cell0,2048
fpe_eco1,bench_accumulate_beats_cell1,2048
fpe_eco1,bench_accumulate_cycles_cell0,4095
fpe_eco1,bench_accumulate_cycles_cell1,4095
fpe_eco1,bench_cycles_per_cell,16166
fpe_eco1,bench_drain_cycles_cell1,28247
fpe_eco1,cell_area_um2,24908
fpe_eco1,core_area_um2,52437.6
fpe_eco1,die_area_um2,53459.5
fpe_eco1,excepted_endpoints,0
fpe_eco1,exceptions,2
fpe_eco1,hold_slack_ns,0.003954
fpe_eco1,period_ns,0.678
fpe_eco1,power_mw,120.841
fpe_eco1,setup_slack_ns,0.021511
fpe_eco1,synth_cells,141705
fpe_eco1,timed_endpoints,126264
fpe_eco1,wire_length_um,943321
