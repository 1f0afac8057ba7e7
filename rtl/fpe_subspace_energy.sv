// Energy sum of one entry stream of Gram-Schmidt.
module fpe_subspace_energy (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall_q,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic [36:0]        energy
);

  logic               active;

  logic               op_valid;
  logic               op_first;
  logic signed [15:0] op_value [2];

  logic               part_valid;
  logic               part_first;
  logic [15:0]        part_high [2];   // high byte squared
  logic signed [16:0] part_cross [2];  // high byte times low byte
  logic [15:0]        part_low [2];    // low byte squared

  logic               square_valid;
  logic               square_first;
  logic [31:0]        square;

  logic               op_clk;
  logic               part_clk;
  logic               square_clk;
  logic               energy_clk;

  assign active = !stall_q;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid     <= 1'b0;
      part_valid   <= 1'b0;
      square_valid <= 1'b0;
    end else if (active) begin
      op_valid     <= in_valid;
      part_valid   <= op_valid;
      square_valid <= part_valid;
    end
  end

  // OPERANDS
  fpe_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (in_valid && active),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_first    <= in_first;
    op_value[0] <= in_re;
    op_value[1] <= in_im;
  end

  // PARTIAL SQUARES
  // Each square is split on the bytes of the value: high squared, twice high
  // times low, and low squared.
  fpe_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (op_valid && active),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_first <= op_first;
    for (int index = 0; index < 2; index++) begin
      logic signed [16:0] high;
      logic signed [16:0] low;
      high = 17'($signed(op_value[index][15:8]));
      low  = 17'(op_value[index][7:0]);
      part_high[index]  <= 16'(high * high);
      part_cross[index] <= high * low;
      part_low[index]   <= 16'(low * low);
    end
  end

  // SQUARE SUM
  // Both squares together are at most 2^31, so 32 bits hold them unsigned.
  fpe_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (part_valid && active),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_first <= part_first;
    square       <= 32'((34'(part_high[0]) + 34'(part_high[1])) <<< 16)
                  + 32'((34'(part_cross[0]) + 34'(part_cross[1])) <<< 9)
                  + 32'(part_low[0]) + 32'(part_low[1]);
  end

  // ACCUMULATOR
  fpe_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (square_valid && active),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (square_first) begin
      energy <= 37'(square);
    end else begin
      energy <= energy + 37'(square);
    end
  end

endmodule
