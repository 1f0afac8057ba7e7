// Array of complex MAC lanes with the broadcast root, Booth encoder and drain multiplexer.
module fpe_lane_array #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall_next,
  input  logic             scan_en,
  input  logic             ctrl_valid,
  input  logic [1:0]       ctrl_op,
  input  logic [1:0]       ctrl_acc,
  input  logic             ctrl_clear,
  input  logic [1:0]       ctrl_local,
  input  logic [2:0]       ctrl_cov_offset,
  input  logic             ctrl_phasor_start,
  input  logic [31:0]      bcast_data,
  input  logic [383:0]     cov_data,
  input  logic [31:0]      chain_in,
  input  logic [LANES-1:0] seed_we,
  input  logic [31:0]      seed_data,
  input  logic [3:0]       drain_lane,
  input  logic [1:0]       drain_acc,
  output logic [79:0]      drain_data
);

  localparam logic [1:0] OP_MUL = 2'd0;
  localparam logic [1:0] OP_CONJX = 2'd1;
  localparam logic [1:0] OP_CONJB = 2'd2;
  localparam logic [1:0] OP_LOAD = 2'd3;

  // STALL REGISTER
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // ROOT CONTROL, EDGES T0+1 AND T0+2
  logic [2:1]      root_valid;
  logic [2:1][1:0] root_local;
  logic [2:1]      root_phasor_start;
  logic [2:1][1:0] root_op;
  logic [2:1][1:0] root_acc;
  logic [2:1]      root_clear;
  logic [2:1][2:0] root_cov_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= '0;
      root_local <= '0;
      root_phasor_start <= '0;
    end else if (!stall_q) begin
      root_valid <= {root_valid[1], ctrl_valid};
      root_local <= {root_local[1], ctrl_local};
      root_phasor_start <= {root_phasor_start[1], ctrl_phasor_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      root_op <= {root_op[1], ctrl_op};
      root_acc <= {root_acc[1], ctrl_acc};
      root_clear <= {root_clear[1], ctrl_clear};
      root_cov_offset <= {root_cov_offset[1], ctrl_cov_offset};
    end
  end

  // BOOTH ENCODER AT THE SPINE ROOT
  // LOAD multiplies b by x = -32768 with the product negated, which gives b*2^15 on the
  // tree itself with the same latency and no separate bypass path.
  logic [31:0] broadcast;
  logic [23:0] encoded_xr;
  logic [23:0] encoded_xi;
  logic [3:0]  digit_flips;   // {xi in imag, xr in imag, xi in real, xr in real}

  assign broadcast = (root_op[2] == OP_LOAD) ? 32'h0000_8000 : bcast_data;

  fpe_booth_encoder u_encoder_real (
    .operand (broadcast[15:0]),
    .digits  (encoded_xr)
  );

  fpe_booth_encoder u_encoder_imag (
    .operand (broadcast[31:16]),
    .digits  (encoded_xi)
  );

  always_comb begin
    case (root_op[2])
      OP_MUL: digit_flips = 4'b0010;
      OP_CONJX: digit_flips = 4'b1000;
      OP_CONJB: digit_flips = 4'b0100;
      default: digit_flips = 4'b0101;
    endcase
  end

  // SIGN CHOICE
  // The op's signs flip the digit signs here, so the spine carries both trees' signs and
  // the lanes see no extra gate before their partial products.
  logic [23:0] digits_xr;
  logic [23:0] digits_xi;
  logic [7:0]  negative_xr_imag;
  logic [7:0]  negative_xi_imag;

  always_comb begin
    digits_xr = encoded_xr;
    digits_xi = encoded_xi;
    for (int j = 0; j < 8; j++) begin
      digits_xr[3*j+2] = encoded_xr[3*j+2] ^ digit_flips[0];
      digits_xi[3*j+2] = encoded_xi[3*j+2] ^ digit_flips[1];
      negative_xr_imag[j] = encoded_xr[3*j+2] ^ digit_flips[2];
      negative_xi_imag[j] = encoded_xi[3*j+2] ^ digit_flips[3];
    end
  end

  // SEED REGISTERS
  logic [LANES-1:0] seed_we_q;
  logic [31:0]      seed_data_q;
  logic             seed_enable;
  logic             seed_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_we_q <= '0;
    end else if (!stall_q) begin
      seed_we_q <= seed_we;
    end
  end

  assign seed_enable = (seed_we != '0) && !stall_q;

  fpe_clock_gate u_gate_seed (.clk(clk), .enable(seed_enable), .test_enable(scan_en), .gated_clk(seed_clk));

  always_ff @(posedge seed_clk) begin
    seed_data_q <= seed_data;
  end

  // DRAIN REQUEST
  // The lanes take the request in cycle d and the root selects their registers in d+1.
  logic [3:0] drain_lane_q;

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      drain_lane_q <= drain_lane;
    end
  end

  // COVARIANCE ROUNDING
  // sat16(rshr(x, 8)) per component, once a bank and ahead of the bank multiplexer, so
  // that only 16-bit components travel to the lanes. Only the largest positive entries
  // can overflow.
  function automatic logic [15:0] round_entry(input logic [23:0] entry);
    logic [24:0] biased;
    biased = {entry[23], entry} + 25'd128;
    if (biased[24] == biased[23]) begin
      round_entry = biased[23:8];
    end else begin
      round_entry = biased[24] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic [7:0][31:0] cov_rounded;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      cov_rounded[b] = {round_entry(cov_data[48*b+24 +: 24]), round_entry(cov_data[48*b +: 24])};
    end
  end

  // LANES
  logic [LANES:0][31:0]   chain;
  logic [LANES-1:0][79:0] drain_entry;
  logic [LANES-1:0]       accumulate;

  assign chain[LANES] = chain_in;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0] bank;

    // Bank multiplexer only where lanes and banks do not line up.
    if (LANES == 8 || l >= 8) begin : g_fixed_bank
      assign bank = 3'(l % 8);
    end else begin : g_rotated_bank
      assign bank = 3'(l) + root_cov_offset[2];
    end

    fpe_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .stall_next         (stall_next),
      .scan_en            (scan_en),
      .issue_valid        (root_valid[2]),
      .issue_acc          (root_acc[2]),
      .issue_clear        (root_clear[2]),
      .issue_local        (root_local[2]),
      .issue_phasor_start (root_phasor_start[2]),
      .digits_xr          (digits_xr),
      .digits_xi          (digits_xi),
      .negative_xr_imag   (negative_xr_imag),
      .negative_xi_imag   (negative_xi_imag),
      .cov_operand        (cov_rounded[bank]),
      .chain_entry        (chain[l+1]),
      .seed_we            (seed_we_q[l]),
      .seed_data          (seed_data_q),
      .drain_select       (drain_lane == 4'(l)),
      .drain_acc          (drain_acc),
      .local_operand      (chain[l]),
      .drain_entry        (drain_entry[l]),
      .accumulate         (accumulate[l])
    );
  end

  // DRAIN OUTPUT, CYCLE D+2
  logic drain_enable;
  logic drain_clk;

  assign drain_enable = !stall_q;

  fpe_clock_gate u_gate_drain (.clk(clk), .enable(drain_enable), .test_enable(scan_en), .gated_clk(drain_clk));

  always_ff @(posedge drain_clk) begin
    drain_data <= (drain_lane_q < 4'(LANES)) ? drain_entry[drain_lane_q] : '0;
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  // Active-cycle count and due mask, read only by the latency check. An op issued in
  // active cycle t sets bit t+6, which the check reads and clears in cycle t+6. At most
  // seven ops are in flight, so the 16 bits cannot alias.
  logic [3:0]  check_time;
  logic [15:0] check_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_time <= '0;
      check_due <= '0;
    end else if (!stall_q) begin
      check_time <= check_time + 4'd1;
      check_due <= (check_due & ~(16'd1 << check_time)) | ({15'd0, ctrl_valid} << 4'(check_time + 4'd6));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      seven_edge_latency: assert (stall_q || (accumulate[0] == check_due[check_time]))
        else $error("accumulator update not 7 active cycles after issue");
      root_stall_gates: assert (!stall_q || (!seed_enable && !drain_enable))
        else $error("root clock gate enabled under stall");
    end
  end

  root_stall_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=>
                                     ({root_valid, root_local, root_phasor_start, root_op, root_acc, root_clear,
                                       root_cov_offset, seed_we_q, seed_data_q, drain_lane_q, drain_data} ===
                                      $past({root_valid, root_local, root_phasor_start, root_op, root_acc, root_clear,
                                             root_cov_offset, seed_we_q, seed_data_q, drain_lane_q, drain_data})))
    else $error("root state changed under stall");

endmodule
