// Radix-4 Booth digits of a 16-bit two's complement operand.
module fpe_booth_encoder (
  input  logic [15:0] operand,
  output logic [23:0] digits    // digit j is {negative, two, one} in bits 3j+2..3j
);

  // OVERLAPPING TRIPLETS
  logic [16:0] padded;

  assign padded = {operand, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      digits[3*j] = padded[2*j+1] ^ padded[2*j];
      digits[3*j+1] = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      digits[3*j+2] = padded[2*j+2];
    end
  end

endmodule
