// One Booth partial product row, the multiplicand times a signed digit before the +1 of a negation.
module fpe_booth_row (
  input  logic [2:0]  digit,        // {negative, two, one}
  input  logic        flip,         // negate the digit
  input  logic [15:0] multiplicand,
  output logic [16:0] row,
  output logic        negative
);

  logic [16:0] magnitude;

  // SIGN CHOICE
  // A zero digit with its sign set gives all ones plus the +1, which is zero again.
  assign negative = digit[2] ^ flip;

  // MAGNITUDE AND INVERSION
  assign magnitude = ({17{digit[0]}} & {multiplicand[15], multiplicand}) | ({17{digit[1]}} & {multiplicand, 1'b0});
  assign row = magnitude ^ {17{negative}};

endmodule
