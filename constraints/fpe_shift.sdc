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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORTS
# The tester launches and strobes every port once a shift cycle, so each side of a port path
# gets half of the 5 ns shift period. The streams and the reset are held steady while the chains
# shift, and take the same budget, so that every port path is timed for setup and for hold.
set shift_budget 2500
set inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n}]
set outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
