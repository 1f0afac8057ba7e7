// Eight aligned Booth rows of a 16x16 signed product, sign extension folded into constant bits.
module fpe_partial_products #(
  parameter int WIDTH = 33
) (
  input  logic [23:0]             digits,
  input  logic                    flip,
  input  logic [15:0]             multiplicand,
  output logic [7:0][WIDTH-1:0]   rows,
  output logic                    negative_top   // +1 of the last row, weight 2^14
);

  logic [7:0][16:0] booth_row;
  logic [7:0]       negative;

  // BOOTH ROWS
  for (genvar j = 0; j < 8; j++) begin : g_row
    fpe_booth_row u_row (
      .digit        (digits[3*j+2:3*j]),
      .flip         (flip),
      .multiplicand (multiplicand),
      .row          (booth_row[j]),
      .negative     (negative[j])
    );
  end

  assign negative_top = negative[7];

  // ALIGNMENT
  // Each row carries the inverted sign and a constant one above it, and row 0 the extra
  // 2^16, so the rows sum to the product plus 2^32. The +1 of row j sits in row j+1 at 2j.
  always_comb begin
    rows = '0;
    rows[0][15:0] = booth_row[0][15:0];
    rows[0][16] = booth_row[0][16];
    rows[0][17] = booth_row[0][16];
    rows[0][18] = ~booth_row[0][16];
    for (int j = 1; j < 8; j++) begin
      rows[j][2*j-2] = negative[j-1];
      rows[j][2*j +: 16] = booth_row[j][15:0];
      rows[j][2*j+16] = ~booth_row[j][16];
      rows[j][2*j+17] = 1'b1;
    end
  end

endmodule
