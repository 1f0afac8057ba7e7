// A row of 4:2 compressors reducing four operands to two, modulo 2^WIDTH.
module fpe_compressor_array #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH:0]   lateral;
  logic [WIDTH-1:0] carry_bit;

  assign lateral[0] = 1'b0;

  // CELLS
  // The lateral carry goes one column up and never ripples further.
  for (genvar i = 0; i < WIDTH; i++) begin : g_cell
    fpe_compressor_4to2 u_cell (
      .in0       (in0[i]),
      .in1       (in1[i]),
      .in2       (in2[i]),
      .in3       (in3[i]),
      .carry_in  (lateral[i]),
      .sum       (sum[i]),
      .carry     (carry_bit[i]),
      .carry_out (lateral[i+1])
    );
  end

  assign carry = {carry_bit[WIDTH-2:0], 1'b0};

endmodule
