// Reciprocal square root of a column energy with the drop test of Gram-Schmidt.
module fpe_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        start,
  input  logic [36:0] energy,        // n, the residual energy
  input  logic [36:0] energy_first,  // E0, the energy before any projection
  output logic        ready,         // result valid, cleared by start
  output logic        dropped,
  output logic [15:0] root,          // y, 0 for a dropped column
  output logic [4:0]  shift          // 7 + t/2
);

  typedef enum logic [1:0] {IDLE, NORMALIZE, NEWTON} state_t;

  logic               active;
  state_t             state;
  logic [4:0]         step;

  logic [36:0]        n_q;
  logic [36:0]        e0_q;
  logic               drop_q;
  logic signed [5:0]  t_q;
  logic [17:0]        shifted_q;
  logic               direct_q;
  logic [15:0]        u_q;
  logic [15:0]        y_q;

  logic signed [17:0] mul_a;
  logic signed [20:0] mul_b;
  logic signed [38:0] part_low;
  logic signed [38:0] part_high;
  logic signed [38:0] product;
  logic [15:0]        seed;
  logic               work_clk;

  assign active = !stall_q;

  // CONTROL
  // Steps 0 to 2 normalize n, step 3 takes the seed, and each Newton step is
  // three products of three cycles each (operands, partial products, sum).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      ready <= 1'b0;
    end else if (active) begin
      if (start) begin
        state <= NORMALIZE;
        step  <= '0;
        ready <= 1'b0;
      end else if (state == NORMALIZE) begin
        step <= step + 5'd1;
        if (step == 5'd3) begin
          state <= NEWTON;
          step  <= '0;
        end
      end else if (state == NEWTON) begin
        step <= step + 5'd1;
        if (step == 5'd17) begin
          state <= IDLE;
          ready <= 1'b1;
        end
      end
    end
  end

  // BIT LENGTH
  function automatic logic [5:0] bit_length(input logic [36:0] value);
    bit_length = '0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (value[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  endfunction

  fpe_rsqrt_seed u_seed (
    .index (u_q[15:10]),
    .seed  (seed)
  );

  fpe_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((start || state != IDLE) && active),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // NORMALIZATION AND NEWTON STEPS
  always_ff @(posedge work_clk) begin
    if (start) begin
      n_q         <= energy;
      e0_q        <= energy_first;
    end

    if (state == NORMALIZE) begin
      case (step)
        5'd0: begin
          logic signed [6:0] t;
          t = 7'(bit_length(n_q)) - 7'sd16;
          t_q    <= t[0] ? 6'(t + 7'sd1) : 6'(t);
          drop_q <= (n_q == '0) || ((n_q[36:15] == '0) && ({n_q[14:0], 22'b0} < e0_q));
        end
        5'd1: begin
          direct_q <= (t_q <= 0);
          if (t_q <= 0) begin
            shifted_q <= 18'(n_q << (-t_q));
          end else begin
            shifted_q <= 18'(n_q >> (t_q - 6'sd1));
          end
        end
        5'd2: begin
          logic [18:0] rounded;
          rounded = (19'(shifted_q) + 19'd1) >> 1;
          if (direct_q) begin
            u_q <= shifted_q[15:0];
          end else if (rounded > 19'd65535) begin
            u_q <= 16'hffff;
          end else begin
            u_q <= rounded[15:0];
          end
        end
        5'd3: begin
          y_q   <= seed;
          mul_a <= 18'(seed);
          mul_b <= 21'(seed);
        end
        default: begin
        end
      endcase
    end

    if (state == NEWTON) begin
      case (step)
        5'd2, 5'd11: begin
          logic [16:0] w;
          w = 17'((product + 39'sd32768) >>> 16);
          mul_a <= 18'(u_q);
          mul_b <= 21'(w);
        end
        5'd5, 5'd14: begin
          logic signed [20:0] z;
          z = 21'((product + 39'sd8192) >>> 14);
          mul_a <= 18'(y_q);
          mul_b <= 21'sd49152 - z;
        end
        5'd8, 5'd17: begin
          logic signed [38:0] y;
          y = (product + 39'sd16384) >>> 15;
          if (y < 0) begin
            y_q <= '0;
          end else if (y > 39'sd65535) begin
            y_q <= 16'hffff;
          end else begin
            y_q <= y[15:0];
          end
          mul_a <= (y < 0) ? 18'sd0 : (y > 39'sd65535) ? 18'sd65535 : 18'(y);
          mul_b <= (y < 0) ? 21'sd0 : (y > 39'sd65535) ? 21'sd65535 : 21'(y);
        end
        default: begin
        end
      endcase
    end

    // MULTIPLIER
    // The product is split on the low 10 bits of b, so each half fits one cycle.
    part_low  <= 39'(mul_a) * 39'(mul_b[9:0]);
    part_high <= 39'(mul_a) * 39'($signed(mul_b[20:10]));
    product   <= part_low + (part_high <<< 10);
  end

  assign dropped = drop_q;
  assign root    = drop_q ? 16'd0 : y_q;
  assign shift   = 5'(6'sd7 + (t_q >>> 1));

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1] && active) begin
      assert (!(start && state != IDLE))
        else $error("fpe_rsqrt: start while busy");
      if (state == NEWTON && step == 5'd0) begin
        assert (drop_q || u_q[15:14] != 2'b00)
          else $error("fpe_rsqrt: u = %0d below 2^14", u_q);
      end
    end
  end

  // With u in [2^14, 2^16) every product that the Newton steps read is non-negative and below 2^34.
  product_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                                  active && state == NEWTON && step inside {5'd2, 5'd5, 5'd8, 5'd11, 5'd14, 5'd17} |->
                                  product[38:34] == 5'd0)
    else $error("fpe_rsqrt: product %0d outside [0, 2^34)", product);

endmodule
