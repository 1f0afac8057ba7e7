# CLOCK
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]

# MODE
# Shift mode holds scan_en high, so every scan flop loads its SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# SCAN
# The tester times scan_in against its own strobe, so the chain heads get one shift period.
set_max_delay 5000 -from [get_ports {scan_in[*]}]
# The tester samples scan_out within one shift period of the launching edge.
set_max_delay 5000 -to [get_ports {scan_out[*]}]

# INPUT STREAM
# The stream is idle while the chains shift, so its inputs are only bounded by the shift period.
set_max_delay 5000 -from [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
# TREADY is idle while the chains shift and is only bounded by the shift period.
set_max_delay 5000 -to [get_ports s_axis_tready]

# REPORT STREAM
# The report stream is idle while the chains shift, so its outputs are only bounded by the shift period.
set_max_delay 5000 -to [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
# TREADY of the sink is idle while the chains shift and is only bounded by the shift period.
set_max_delay 5000 -from [get_ports m_axis_tready]

# RESET
# The reset is held steady by the tester during shift, so it is only bounded by the shift period.
set_max_delay 5000 -from [get_ports rst_n]
