// One 4:2 compressor cell built from two full adders.
module fpe_compressor_4to2 (
  input  logic in0,
  input  logic in1,
  input  logic in2,
  input  logic in3,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic partial;

  // FIRST FULL ADDER
  assign partial = in0 ^ in1 ^ in2;
  assign carry_out = (in0 & in1) | (in0 & in2) | (in1 & in2);

  // SECOND FULL ADDER
  assign sum = partial ^ in3 ^ carry_in;
  assign carry = (partial & in3) | (partial & carry_in) | (in3 & carry_in);

endmodule
