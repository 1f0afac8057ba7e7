../../../rtl/fpe_booth_encoder.sv
../../../rtl/fpe_booth_row.sv
../../../rtl/fpe_partial_products.sv
../../../rtl/fpe_compressor_4to2.sv
../../../rtl/fpe_compressor_array.sv
../../../rtl/fpe_carry_save_adder.sv
../../../rtl/fpe_carry_skip_adder.sv
../../../rtl/fpe_tree_front.sv
../../../rtl/fpe_tree_back.sv
../../../rtl/fpe_rotator.sv
../../../rtl/fpe_lane.sv
../../../rtl/fpe_lane_array.sv
