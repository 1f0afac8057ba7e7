rtl/fpe_clock_gate.sv
rtl/fpe_sram_port.sv
rtl/fpe_sram_256x128.sv
rtl/fpe_sram_128x64.sv
rtl/fpe_sram_256x32.sv
rtl/fpe_booth_encoder.sv
rtl/fpe_booth_row.sv
rtl/fpe_partial_products.sv
rtl/fpe_compressor_4to2.sv
rtl/fpe_compressor_array.sv
rtl/fpe_carry_save_adder.sv
rtl/fpe_carry_skip_adder.sv
rtl/fpe_tree_front.sv
rtl/fpe_tree_back.sv
rtl/fpe_rotator.sv
rtl/fpe_lane.sv
rtl/fpe_lane_array.sv
rtl/fpe_covariance_recursion.sv
rtl/fpe_covariance.sv
rtl/fpe_rsqrt_seed.sv
rtl/fpe_rsqrt.sv
rtl/fpe_subspace_mac.sv
rtl/fpe_subspace_energy.sv
rtl/fpe_subspace_gs.sv
rtl/fpe_subspace_drain.sv
rtl/fpe_subspace_product.sv
rtl/fpe_subspace.sv
rtl/fpe_spectrum_energy.sv
rtl/fpe_spectrum_peaks.sv
rtl/fpe_spectrum.sv
rtl/fpe_report.sv
rtl/fpe_stall.sv
rtl/fpe_decoder.sv
rtl/fpe_accumulator.sv
rtl/fpe_sequencer.sv
rtl/fpe_top.sv
