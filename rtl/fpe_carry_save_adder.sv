// A row of full adders reducing three operands to two, modulo 2^WIDTH.
module fpe_carry_save_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = in0 ^ in1 ^ in2;
  assign majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
