// Complex MAC lane with four saturating 40-bit accumulators, their shadows and a phasor rotator.
module fpe_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_next,
  input  logic        scan_en,
  input  logic        issue_valid,        // root control, cycle t0+2
  input  logic [1:0]  issue_acc,
  input  logic        issue_clear,
  input  logic [1:0]  issue_local,
  input  logic        issue_phasor_start,
  input  logic [23:0] digits_xr,          // Booth digits of x with the signs of the real tree
  input  logic [23:0] digits_xi,
  input  logic [7:0]  negative_xr_imag,   // digit signs of xr and xi in the imaginary tree
  input  logic [7:0]  negative_xi_imag,
  input  logic [31:0] cov_operand,        // rounded covariance entry of this lane's bank
  input  logic [31:0] chain_entry,
  input  logic        seed_we,
  input  logic [31:0] seed_data,
  input  logic        drain_select,       // drain request for this lane, cycle d
  input  logic [1:0]  drain_acc,
  output logic [31:0] local_operand,
  output logic [79:0] drain_entry,
  output logic        accumulate          // accumulator written at this edge
);

  localparam logic [1:0] LOCAL_HOLD = 2'd0;
  localparam logic [1:0] LOCAL_COV = 2'd1;
  localparam logic [1:0] LOCAL_CHAIN = 2'd2;
  localparam logic [1:0] LOCAL_PHASOR = 2'd3;

  // STALL REGISTER
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // CONTROL PIPELINE, EDGES T0+3 TO T0+6
  logic [6:3]      valid;
  logic [5:3][1:0] acc_select;
  logic [3:0]      acc_one_hot;   // accumulator of stage 6
  logic [3:0]      read_real;     // accumulator read for the sum, none on a clear
  logic [3:0]      read_imag;
  logic [6:3]      clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!stall_q) begin
      valid <= {valid[5:3], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      acc_select[3] <= issue_acc;
      acc_select[4] <= acc_select[3];
      acc_select[5] <= acc_select[4];
      acc_one_hot <= 4'b0001 << acc_select[5];
      read_real <= clear[5] ? 4'b0000 : 4'b0001 << acc_select[5];
      read_imag <= clear[5] ? 4'b0000 : 4'b0001 << acc_select[5];
      clear <= {clear[5:3], issue_clear};
    end
  end

  // ROTATOR
  logic [31:0] phasor;

  fpe_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall_q   (stall_q),
    .scan_en   (scan_en),
    .seed_we   (seed_we),
    .seed_data (seed_data),
    .start     (issue_phasor_start),
    .advance   (issue_local == LOCAL_PHASOR),
    .phasor    (phasor)
  );

  // OPERAND REGISTERS, EDGE T0+3
  logic [23:0] operand_digits_xr;
  logic [23:0] operand_digits_xi;
  logic [7:0]  operand_negative_xr;
  logic [7:0]  operand_negative_xi;
  logic [31:0] local_next;
  logic        operand_enable;
  logic        local_enable;
  logic        operand_clk;
  logic        local_clk;

  always_comb begin
    case (issue_local)
      LOCAL_COV: local_next = cov_operand;
      LOCAL_CHAIN: local_next = chain_entry;
      default: local_next = phasor;
    endcase
  end

  assign operand_enable = issue_valid && !stall_q;
  assign local_enable = (issue_local != LOCAL_HOLD) && !stall_q;

  fpe_clock_gate u_gate_operand (.clk(clk), .enable(operand_enable), .test_enable(scan_en), .gated_clk(operand_clk));
  fpe_clock_gate u_gate_local (.clk(clk), .enable(local_enable), .test_enable(scan_en), .gated_clk(local_clk));

  always_ff @(posedge operand_clk) begin
    operand_digits_xr <= digits_xr;
    operand_digits_xi <= digits_xi;
    operand_negative_xr <= negative_xr_imag;
    operand_negative_xi <= negative_xi_imag;
  end

  always_ff @(posedge local_clk) begin
    local_operand <= local_next;
  end

  // TREE FRONT, EDGE T0+4
  // Real part xr*br -/+ xi*bi and imaginary part xr*bi -/+ xi*br, one tree each. The two
  // trees share the digit magnitudes and differ only in the digit signs, which the root
  // has already chosen, so the flips here stay off.
  logic [23:0] imag_digits_xr;
  logic [23:0] imag_digits_xi;

  always_comb begin
    imag_digits_xr = operand_digits_xr;
    imag_digits_xi = operand_digits_xi;
    for (int j = 0; j < 8; j++) begin
      imag_digits_xr[3*j+2] = operand_negative_xr[j];
      imag_digits_xi[3*j+2] = operand_negative_xi[j];
    end
  end

  logic [3:0][32:0] front_rows_real;
  logic [3:0][32:0] front_rows_imag;
  logic [1:0]       front_correction_real;
  logic [1:0]       front_correction_imag;

  fpe_tree_front #(.WIDTH(33)) u_front_real (
    .digits_a       (operand_digits_xr),
    .flip_a         (1'b0),
    .multiplicand_a (local_operand[15:0]),
    .digits_b       (operand_digits_xi),
    .flip_b         (1'b0),
    .multiplicand_b (local_operand[31:16]),
    .rows           (front_rows_real),
    .correction     (front_correction_real)
  );

  fpe_tree_front #(.WIDTH(33)) u_front_imag (
    .digits_a       (imag_digits_xr),
    .flip_a         (1'b0),
    .multiplicand_a (local_operand[31:16]),
    .digits_b       (imag_digits_xi),
    .flip_b         (1'b0),
    .multiplicand_b (local_operand[15:0]),
    .rows           (front_rows_imag),
    .correction     (front_correction_imag)
  );

  logic [3:0][32:0] stage4_rows_real;
  logic [3:0][32:0] stage4_rows_imag;
  logic [1:0]       stage4_correction_real;
  logic [1:0]       stage4_correction_imag;
  logic             stage4_enable;
  logic             stage4_clk;

  assign stage4_enable = valid[3] && !stall_q;

  fpe_clock_gate u_gate_save4 (.clk(clk), .enable(stage4_enable), .test_enable(scan_en), .gated_clk(stage4_clk));

  always_ff @(posedge stage4_clk) begin
    stage4_rows_real <= front_rows_real;
    stage4_rows_imag <= front_rows_imag;
    stage4_correction_real <= front_correction_real;
    stage4_correction_imag <= front_correction_imag;
  end

  // TREE BACK, EDGE T0+5
  logic [32:0] back_sum_real;
  logic [32:0] back_carry_real;
  logic [32:0] back_sum_imag;
  logic [32:0] back_carry_imag;

  fpe_tree_back #(.WIDTH(33)) u_back_real (
    .rows       (stage4_rows_real),
    .correction (stage4_correction_real),
    .sum        (back_sum_real),
    .carry      (back_carry_real)
  );

  fpe_tree_back #(.WIDTH(33)) u_back_imag (
    .rows       (stage4_rows_imag),
    .correction (stage4_correction_imag),
    .sum        (back_sum_imag),
    .carry      (back_carry_imag)
  );

  logic [32:0] stage5_sum_real;
  logic [32:0] stage5_carry_real;
  logic [32:0] stage5_sum_imag;
  logic [32:0] stage5_carry_imag;
  logic        stage5_enable;
  logic        stage5_clk;

  assign stage5_enable = valid[4] && !stall_q;

  fpe_clock_gate u_gate_save5 (.clk(clk), .enable(stage5_enable), .test_enable(scan_en), .gated_clk(stage5_clk));

  always_ff @(posedge stage5_clk) begin
    stage5_sum_real <= back_sum_real;
    stage5_carry_real <= back_carry_real;
    stage5_sum_imag <= back_sum_imag;
    stage5_carry_imag <= back_carry_imag;
  end

  // FINAL ADDERS, EDGE T0+6
  logic [32:0] sum_real;
  logic [32:0] sum_imag;
  logic [32:0] product_real;
  logic [32:0] product_imag;
  logic        product_enable;
  logic        product_clk;

  fpe_carry_skip_adder #(.WIDTH(33)) u_adder_real (
    .in0 (stage5_sum_real),
    .in1 (stage5_carry_real),
    .sum (sum_real)
  );

  fpe_carry_skip_adder #(.WIDTH(33)) u_adder_imag (
    .in0 (stage5_sum_imag),
    .in1 (stage5_carry_imag),
    .sum (sum_imag)
  );

  assign product_enable = valid[5] && !stall_q;

  fpe_clock_gate u_gate_product (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(product_clk));

  always_ff @(posedge product_clk) begin
    product_real <= sum_real;
    product_imag <= sum_imag;
  end

  // ACCUMULATE, EDGE T0+7
  function automatic logic [39:0] add_saturate(input logic [39:0] total, input logic [32:0] term);
    logic [40:0] wide;
    wide = {total[39], total} + {{8{term[32]}}, term};
    if (wide[40] == wide[39]) begin
      add_saturate = wide[39:0];
    end else begin
      add_saturate = wide[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
  endfunction

  logic [3:0][79:0] accumulator;
  logic [3:0][79:0] shadow;
  logic [79:0] accumulator_selected;
  logic [79:0] accumulator_next;
  logic [3:0]  accumulator_enable;
  logic [3:0]  shadow_enable;
  logic [3:0]  accumulator_clk;
  logic [3:0]  shadow_clk;

  // The read selects are zero on a clear, so the sum is the product itself and the
  // saturation cannot act. The two copies halve the fanout of the select.
  always_comb begin
    accumulator_selected = '0;
    for (int k = 0; k < 4; k++) begin
      accumulator_selected[39:0] = accumulator_selected[39:0] | ({40{read_real[k]}} & accumulator[k][39:0]);
      accumulator_selected[79:40] = accumulator_selected[79:40] | ({40{read_imag[k]}} & accumulator[k][79:40]);
    end
  end

  assign accumulator_next = {add_saturate(accumulator_selected[79:40], product_imag), add_saturate(accumulator_selected[39:0], product_real)};

  assign accumulate = valid[6] && !stall_q;

  for (genvar k = 0; k < 4; k++) begin : g_accumulator
    assign accumulator_enable[k] = accumulate && acc_one_hot[k];
    assign shadow_enable[k] = accumulate && clear[6] && acc_one_hot[k];

    fpe_clock_gate u_gate_accumulator (.clk(clk), .enable(accumulator_enable[k]), .test_enable(scan_en), .gated_clk(accumulator_clk[k]));
    fpe_clock_gate u_gate_shadow (.clk(clk), .enable(shadow_enable[k]), .test_enable(scan_en), .gated_clk(shadow_clk[k]));

    logic [79:0] total;
    logic [79:0] saved;

    always_ff @(posedge accumulator_clk[k]) begin
      total <= accumulator_next;
    end

    always_ff @(posedge shadow_clk[k]) begin
      saved <= total;
    end

    assign accumulator[k] = total;
    assign shadow[k] = saved;
  end

  // DRAIN REGISTER, EDGE D+1
  // Registered in the lane so that the request and the data each cross the spine in a
  // cycle of their own.
  logic drain_enable;
  logic drain_clk;

  assign drain_enable = drain_select && !stall_q;

  fpe_clock_gate u_gate_drain (.clk(clk), .enable(drain_enable), .test_enable(scan_en), .gated_clk(drain_clk));

  always_ff @(posedge drain_clk) begin
    drain_entry <= shadow[drain_acc];
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  localparam int STATE_BITS = 4 + 6 + 12 + 4 + 48 + 16 + 32 + 2 * (4 * 33 + 2) + 4 * 33 + 2 * 33 + 9 * 80;

  logic [STATE_BITS-1:0] state;
  logic [14:0]           enables;

  assign state = {valid, acc_select, acc_one_hot, read_real, read_imag, clear,
                  operand_digits_xr, operand_digits_xi, operand_negative_xr, operand_negative_xi, local_operand,
                  stage4_rows_real, stage4_rows_imag, stage4_correction_real, stage4_correction_imag,
                  stage5_sum_real, stage5_carry_real, stage5_sum_imag, stage5_carry_imag,
                  product_real, product_imag,
                  accumulator, shadow, drain_entry};
  assign enables = {operand_enable, local_enable, stage4_enable, stage5_enable, product_enable,
                    accumulator_enable, shadow_enable, accumulate, drain_enable};

  stall_holds_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> (state === $past(state)))
    else $error("lane state changed under stall");

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      stall_gates_closed: assert (!stall_q || enables == '0)
        else $error("clock gate enabled under stall");
    end
  end

endmodule
