// Energy of one search position from the four drained accumulators.
module fpe_spectrum_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        data_valid,
  input  logic        data_first,   // accumulator 0 of a position
  input  logic        data_last,    // accumulator 3 of a position
  input  logic [79:0] data,         // {Q, I}, 40 bits each
  output logic        energy_valid,
  output logic [19:0] energy
);

  logic               active;

  logic               round_valid;
  logic               round_first;
  logic               round_last;
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic [16:0]        part_high [2];   // high half squared
  logic signed [18:0] part_mixed [2];  // high times low
  logic [17:0]        part_low [2];    // low half squared

  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic [35:0]        square;

  logic               sum_valid;
  logic [37:0]        sum;

  logic               round_clk;
  logic               part_clk;
  logic               square_clk;
  logic               sum_clk;
  logic               energy_clk;

  assign active = !stall_q;

  // ROUNDING TO 18 BITS
  function automatic logic signed [17:0] round_component(input logic signed [39:0] value);
    logic signed [40:0] rounded;
    logic signed [25:0] shifted;
    rounded = 41'(value) + 41'sd16384;
    shifted = rounded[40:15];
    if (shifted > 26'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -26'sd131072) begin
      return -18'sd131072;
    end else begin
      return shifted[17:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (active) begin
      round_valid <= data_valid;
    end
  end

  fpe_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (data_valid & active),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_first <= data_first;
    round_last  <= data_last;
    round_i     <= round_component(data[39:0]);
    round_q     <= round_component(data[79:40]);
  end

  // PARTIAL PRODUCTS
  // Each 18-bit square is split into 9x9 products, high half signed and low
  // half unsigned, because a whole 18x18 product does not fit one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (active) begin
      part_valid <= round_valid;
    end
  end

  fpe_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (round_valid & active),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_first <= round_first;
    part_last  <= round_last;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [17:0] component;
    logic signed [8:0]  high;
    logic signed [9:0]  low;            // unsigned low half, with a zero sign bit
    logic signed [17:0] high_square;
    logic signed [18:0] mixed;
    logic signed [19:0] low_square;

    assign component   = (part == 0) ? round_i : round_q;
    assign high        = component[17:9];
    assign low         = {1'b0, component[8:0]};
    assign high_square = 18'(high) * 18'(high);
    assign mixed       = 19'(high) * 19'(low);
    assign low_square  = 20'(low) * 20'(low);

    always_ff @(posedge part_clk) begin
      part_high[part]  <= high_square[16:0];
      part_mixed[part] <= mixed;
      part_low[part]   <= low_square[17:0];
    end
  end

  // SQUARE SUM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else if (active) begin
      square_valid <= part_valid;
    end
  end

  fpe_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (part_valid & active),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    logic signed [37:0] total;
    total = 38'sd0;
    for (int part = 0; part < 2; part++) begin
      total = total + (38'($signed({1'b0, part_high[part]})) <<< 18)
                    + (38'(part_mixed[part]) <<< 10)
                    + 38'($signed({1'b0, part_low[part]}));
    end
    square_first <= part_first;
    square_last  <= part_last;
    square       <= total[35:0];
  end

  // SUM OVER COLUMNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (active) begin
      sum_valid <= square_valid & square_last;
    end
  end

  fpe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_valid & active),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (square_first ? 38'd0 : sum) + 38'(square);
  end

  // ENERGY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else if (active) begin
      energy_valid <= sum_valid;
    end
  end

  fpe_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (sum_valid & active),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    logic [24:0] shifted;
    shifted = 25'((39'(sum) + 39'd8192) >> 14);
    energy <= (shifted > 25'd1048575) ? 20'd1048575 : shifted[19:0];
  end

endmodule
