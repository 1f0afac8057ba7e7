name,figure,value
fpe,bench_accumulate_beats_cell0,2048
fpe,bench_accumulate_beats_cell1,2048
fpe,bench_accumulate_cycles_cell0,4095
fpe,bench_accumulate_cycles_cell1,4095
fpe,bench_cycles_per_cell,17460
fpe,bench_drain_cycles_cell1,30835
fpe,cell_area_um2,25236.9
fpe,core_area_um2,52437.6
fpe,die_area_um2,53459.5
fpe,excepted_endpoints,0
fpe,exceptions,2
fpe,hold_slack_ns,0.005515
fpe,period_ns,0.678
fpe,power_mw,72.7974
fpe,setup_slack_ns,0.016521
fpe,synth_cells,142399
fpe,timed_endpoints,126698
fpe,wire_length_um,946715
fpe_eco2,bench_accumulate_beats_cell0,2048
fpe_eco2,bench_accumulate_beats_cell1,2048
fpe_eco2,bench_accumulate_cycles_cell0,4095
fpe_eco2,bench_accumulate_cycles_cell1,4095
fpe_eco2,bench_cycles_per_cell,16166
fpe_eco2,bench_drain_cycles_cell1,28247
fpe_eco2,cell_area_um2,25107.8
fpe_eco2,core_area_um2,52437.6
fpe_eco2,die_area_um2,53459.5
fpe_eco2,excepted_endpoints,0
fpe_eco2,exceptions,2
fpe_eco2,hold_slack_ns,0.00427
fpe_eco2,period_ns,0.678
fpe_eco2,power_mw,120.805
fpe_eco2,setup_slack_ns,0.016608
fpe_eco2,synth_cells,141736
fpe_eco2,timed_endpoints,126264
fpe_eco2,wire_length_um,931700
