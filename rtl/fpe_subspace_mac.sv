// Complex multiply-accumulate of Gram-Schmidt for one entry of a word.
module fpe_subspace_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall_q,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [1:0]         in_mode,    // 0 scale, 1 dot product, 2 projection update
  input  logic               in_first,   // first term of a dot product
  input  logic signed [19:0] x_re,
  input  logic signed [19:0] x_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] a_re,       // entry that an update subtracts from
  input  logic signed [15:0] a_im,
  input  logic [4:0]         scale_shift,
  output logic signed [15:0] out_re,     // scaled or updated entry
  output logic signed [15:0] out_im,
  output logic signed [39:0] acc_re,     // dot product
  output logic signed [39:0] acc_im
);

  localparam logic [1:0] DOT    = 2'd1;
  localparam logic [1:0] UPDATE = 2'd2;

  logic               active;

  logic               op_valid;
  logic [1:0]         op_mode;
  logic               op_first;
  logic signed [19:0] op_x [2];
  logic signed [15:0] op_b [2];
  logic signed [15:0] op_a [2];
  logic [4:0]         op_shift;

  logic               part_valid;
  logic [1:0]         part_mode;
  logic               part_first;
  logic signed [28:0] part_low [4];    // x times the low byte of b
  logic signed [27:0] part_high [4];   // x times the high byte of b
  logic signed [15:0] part_a [2];
  logic [4:0]         part_shift;

  logic               sum_valid;
  logic [1:0]         sum_mode;
  logic               sum_first;
  logic signed [37:0] sum [2];
  logic signed [15:0] sum_a [2];
  logic [4:0]         sum_shift;

  logic               op_clk;
  logic               part_clk;
  logic               sum_clk;
  logic               out_clk;
  logic               acc_clk;

  assign active = !stall_q;

  // ROUNDING SHIFT WITH SATURATION
  function automatic logic signed [15:0] shift_sat16(input logic signed [37:0] value,
                                                     input logic [4:0] amount);
    logic signed [38:0] rounded;
    rounded = 39'(value);
    if (amount != 5'd0) begin
      rounded = ((rounded >>> (amount - 5'd1)) + 39'sd1) >>> 1;
    end
    if (rounded > 39'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -39'sd32768) begin
      return -16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      part_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else if (active) begin
      op_valid   <= in_valid;
      part_valid <= op_valid;
      sum_valid  <= part_valid;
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
    op_mode  <= in_mode;
    op_first <= in_first;
    op_x[0]  <= x_re;
    op_x[1]  <= x_im;
    op_b[0]  <= b_re;
    op_b[1]  <= b_im;
    op_a[0]  <= a_re;
    op_a[1]  <= a_im;
    op_shift <= scale_shift;
  end

  // PARTIAL PRODUCTS
  // Products 0 to 3 are x_re b_re, x_im b_im, x_re b_im and x_im b_re. Each is
  // split on the bytes of b, so no stage holds a whole 20x16 multiplier.
  fpe_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (op_valid && active),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_mode  <= op_mode;
    part_first <= op_first;
    part_a     <= op_a;
    part_shift <= op_shift;
    for (int index = 0; index < 4; index++) begin
      logic signed [28:0] x;
      logic signed [15:0] b;
      logic signed [28:0] low;
      logic signed [28:0] high;
      x    = 29'((index == 0 || index == 2) ? op_x[0] : op_x[1]);
      b    = (index == 0 || index == 3) ? op_b[0] : op_b[1];
      low  = 29'(b[7:0]);
      high = 29'($signed(b[15:8]));
      part_low[index]  <= x * low;
      part_high[index] <= 28'(x * high);
    end
  end

  // PRODUCT SUMS
  fpe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (part_valid && active),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_mode  <= part_mode;
    sum_first <= part_first;
    sum_a     <= part_a;
    sum_shift <= part_shift;
    sum[0] <= 38'(part_low[0]) - 38'(part_low[1])
            + ((38'(part_high[0]) - 38'(part_high[1])) <<< 8);
    sum[1] <= 38'(part_low[2]) + 38'(part_low[3])
            + ((38'(part_high[2]) + 38'(part_high[3])) <<< 8);
  end

  // RESULTS
  fpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_mode != DOT && active),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (sum_mode == UPDATE) begin
      out_re <= shift_sat16(38'(sum_a[0]) - ((sum[0] + 38'sd16384) >>> 15), 5'd0);
      out_im <= shift_sat16(38'(sum_a[1]) - ((sum[1] + 38'sd16384) >>> 15), 5'd0);
    end else begin
      out_re <= shift_sat16(sum[0], sum_shift);
      out_im <= shift_sat16(sum[1], sum_shift);
    end
  end

  fpe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_mode == DOT && active),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (sum_first) begin
      acc_re <= 40'(sum[0]);
      acc_im <= 40'(sum[1]);
    end else begin
      acc_re <= acc_re + 40'(sum[0]);
      acc_im <= acc_im + 40'(sum[1]);
    end
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1] && active && in_valid) begin
      assert (in_mode != 2'd3)
        else $error("fpe_subspace_mac: unknown mode");
    end
  end

endmodule
