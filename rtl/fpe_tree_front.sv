// Partial products of two 16x16 products and the first two 4:2 levels of their shared tree.
module fpe_tree_front #(
  parameter int WIDTH = 33
) (
  input  logic [23:0]           digits_a,
  input  logic                  flip_a,
  input  logic [15:0]           multiplicand_a,
  input  logic [23:0]           digits_b,
  input  logic                  flip_b,
  input  logic [15:0]           multiplicand_b,
  output logic [3:0][WIDTH-1:0] rows,
  output logic [1:0]            correction     // +1 of both last rows, weight 2^14
);

  logic [7:0][WIDTH-1:0] rows_a;
  logic [7:0][WIDTH-1:0] rows_b;
  logic                  negative_top_a;
  logic                  negative_top_b;
  logic [3:0][WIDTH-1:0] level1_sum;
  logic [3:0][WIDTH-1:0] level1_carry;

  // PARTIAL PRODUCTS
  fpe_partial_products #(.WIDTH(WIDTH)) u_products_a (
    .digits       (digits_a),
    .flip         (flip_a),
    .multiplicand (multiplicand_a),
    .rows         (rows_a),
    .negative_top (negative_top_a)
  );

  fpe_partial_products #(.WIDTH(WIDTH)) u_products_b (
    .digits       (digits_b),
    .flip         (flip_b),
    .multiplicand (multiplicand_b),
    .rows         (rows_b),
    .negative_top (negative_top_b)
  );

  // FIRST 4:2 LEVEL
  // Sixteen rows to eight, in the tree of the reference paper on a high-speed low-power
  // multiplier, section Wallace tree structure.
  for (genvar g = 0; g < 2; g++) begin : g_level1
    fpe_compressor_array #(.WIDTH(WIDTH)) u_array_a (
      .in0   (rows_a[4*g]),
      .in1   (rows_a[4*g+1]),
      .in2   (rows_a[4*g+2]),
      .in3   (rows_a[4*g+3]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );

    fpe_compressor_array #(.WIDTH(WIDTH)) u_array_b (
      .in0   (rows_b[4*g]),
      .in1   (rows_b[4*g+1]),
      .in2   (rows_b[4*g+2]),
      .in3   (rows_b[4*g+3]),
      .sum   (level1_sum[g+2]),
      .carry (level1_carry[g+2])
    );
  end

  // SECOND 4:2 LEVEL
  fpe_compressor_array #(.WIDTH(WIDTH)) u_level2_a (
    .in0   (level1_sum[0]),
    .in1   (level1_carry[0]),
    .in2   (level1_sum[1]),
    .in3   (level1_carry[1]),
    .sum   (rows[0]),
    .carry (rows[1])
  );

  fpe_compressor_array #(.WIDTH(WIDTH)) u_level2_b (
    .in0   (level1_sum[2]),
    .in1   (level1_carry[2]),
    .in2   (level1_sum[3]),
    .in3   (level1_carry[3]),
    .sum   (rows[2]),
    .carry (rows[3])
  );

  // LAST ROW CORRECTION
  // Column 14 is full in every row, so the two +1 bits leave as a 2-bit count.
  assign correction = {negative_top_a & negative_top_b, negative_top_a ^ negative_top_b};

endmodule
