# CLOCK
create_clock -name core_clk -period 678 [get_ports core_clk]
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
# Functional mode holds scan_en low, so the scan flops load D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# INPUT STREAM
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 270 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 270 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# REPORT STREAM
set stream_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 340 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 340 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# RESET AND SCAN
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 270 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
