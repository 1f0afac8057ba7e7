// Carry-skip adder with linearly growing blocks, modulo 2^WIDTH.
module fpe_carry_skip_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  output logic [WIDTH-1:0] sum
);

  // BLOCK SIZES
  // Blocks of 1, 3, 4, 5, 6, 7 ... bits from the LSB, as in the reference paper on a
  // high-speed low-power multiplier, section Adder architecture.
  function automatic logic block_start(input int bit_index);
    int start;
    int size;
    start = 0;
    size = 1;
    block_start = 1'b0;
    while (start <= bit_index) begin
      if (start == bit_index) begin
        block_start = 1'b1;
      end
      start = start + size;
      size = (size == 1) ? 3 : size + 1;
    end
  endfunction

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] carry;            // carry into each bit
  logic [WIDTH-1:0] block_carry;      // carry into the block holding each bit
  logic [WIDTH-1:0] block_generate;   // carry out of each bit with zero block carry-in
  logic [WIDTH-1:0] block_propagate;  // every bit of the block up to here propagates

  assign propagate = in0 ^ in1;
  assign generate_bit = in0 & in1;

  // BLOCKS AND SKIP MULTIPLEXERS
  // The block carry-out comes from the skip multiplexer, with the block generate formed from
  // a zero carry-in, so the only path from a block's carry-in to the next block is the skip.
  // Static timing then sees the real critical path instead of a full ripple.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i == 0) begin : g_first
      assign block_carry[i] = 1'b0;
      assign carry[i] = 1'b0;
      assign block_generate[i] = generate_bit[i];
      assign block_propagate[i] = propagate[i];
    end else if (block_start(i)) begin : g_start
      assign block_carry[i] = block_propagate[i-1] ? block_carry[i-1] : block_generate[i-1];
      assign carry[i] = block_carry[i];
      assign block_generate[i] = generate_bit[i];
      assign block_propagate[i] = propagate[i];
    end else begin : g_inner
      assign block_carry[i] = block_carry[i-1];
      assign carry[i] = generate_bit[i-1] | (propagate[i-1] & carry[i-1]);
      assign block_generate[i] = generate_bit[i] | (propagate[i] & block_generate[i-1]);
      assign block_propagate[i] = propagate[i] & block_propagate[i-1];
    end
  end

  assign sum = propagate ^ carry;

endmodule
