name,figure,value
fpe,bench_accumulate_beats_cell0,2048
fpe,bench_accumulate_beats_cell1,2048
fpe,bench_accumulate_cycles_cell0,4095
fpe,bench_accumulate_cycles_cell1,4095
fpe,bench_cycles_per_cell,27878
fpe,bench_drain_cycles_cell1,51671
fpe,cell_area_um2,19739.9
fpe,core_area_um2,43490.4
fpe,die_area_um2,44421.6
fpe,excepted_endpoints,0
fpe,exceptions,2
fpe,hold_slack_ns,0.005306
fpe,period_ns,0.678
fpe,power_mw,109.092
fpe,setup_slack_ns,0.017847
fpe,synth_cells,108721
fpe,timed_endpoints,98128
fpe,wire_length_um,731372
