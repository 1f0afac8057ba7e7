// Last compression of the shared product tree, four rows and the correction to carry-save form.
module fpe_tree_back #(
  parameter int WIDTH = 33
) (
  input  logic [3:0][WIDTH-1:0] rows,
  input  logic [1:0]            correction,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  logic [WIDTH-1:0] correction_row;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;

  assign correction_row = WIDTH'(correction) << 14;

  // CORRECTION MERGE
  fpe_carry_save_adder #(.WIDTH(WIDTH)) u_merge (
    .in0   (rows[0]),
    .in1   (rows[1]),
    .in2   (correction_row),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  // THIRD 4:2 LEVEL
  fpe_compressor_array #(.WIDTH(WIDTH)) u_level3 (
    .in0   (merged_sum),
    .in1   (merged_carry),
    .in2   (rows[2]),
    .in3   (rows[3]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
