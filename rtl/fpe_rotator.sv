// Phasor rotator of one lane, two interleaved chains on one 16x16 multiplier.
module fpe_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        seed_we,
  input  logic [31:0] seed_data,
  input  logic        start,        // phasor start acts at this edge
  input  logic        advance,      // phasor taken at this edge
  output logic [31:0] phasor
);

  localparam logic KIND_ROTATE = 1'b0;
  localparam logic KIND_SQUARE = 1'b1;      // w_next = rot(z_next, z_next)
  localparam logic [31:0] UNITY = 32'h0000_4000;

  // SEED AND STEP REGISTERS
  logic [31:0] z_next;
  logic [31:0] w_next;
  logic [31:0] w;

  // CHAIN AND OUTPUT QUEUE
  // chain[k] holds the newest phasor of index parity k, the input of the next rotation of
  // that chain. The queue keeps up to three phasors ahead of the lane.
  logic [31:0]      chain_even;
  logic [31:0]      chain_odd;
  logic [1:0][31:0] chain;
  logic [31:0]      queue_0;
  logic [31:0]      queue_1;
  logic [31:0]      queue_2;
  logic [2:0][31:0] queue;
  logic [1:0]       queue_count;
  logic [1:0]       in_flight;    // rotations started and not yet queued
  logic             next_parity;
  logic             w_pending;

  // JOB SEQUENCER
  logic       job_active;
  logic [1:0] job_slot;
  logic       job_kind;
  logic       job_parity;

  // MULTIPLIER PIPELINE
  logic             stage1_valid;
  logic [1:0]       stage1_slot;
  logic             stage1_kind;
  logic             stage1_parity;
  logic [23:0]      stage1_digits;
  logic [15:0]      stage1_factor;
  logic             stage2_valid;
  logic [1:0]       stage2_slot;
  logic             stage2_kind;
  logic             stage2_parity;
  logic [31:0]      stage2_sum;
  logic [31:0]      stage2_carry;
  logic             stage2_negative_top;
  logic             stage3_valid;
  logic [1:0]       stage3_slot;
  logic             stage3_kind;
  logic             stage3_parity;
  logic [31:0]      stage3_product;
  logic [31:0]      hold;
  logic [15:0]      real_part;

  // JOB CHOICE
  // The squaring for a new seed goes first once two phasors are queued or in flight. It then
  // delays the next rotation by at most one job, which the third queue entry absorbs. A
  // second seed for the lane before the next start would cost another job, which the queue
  // cannot absorb while phasors are taken every fourth cycle.
  logic [2:0] available;
  logic       choose_square;
  logic       choose_rotate;
  logic       begin_job;
  logic       issue;
  logic       issue_kind;
  logic       issue_parity;
  logic [1:0] issue_slot;
  logic       kill_rotate;
  logic       kill_square;
  logic       issue_killed;

  assign available = {1'b0, queue_count} + {1'b0, in_flight};
  assign choose_square = w_pending && (available >= 3'd2);
  assign choose_rotate = !choose_square && (available < 3'd3);
  assign begin_job = !job_active && (choose_square || choose_rotate);
  assign issue = job_active || begin_job;
  assign issue_kind = job_active ? job_kind : choose_square;
  assign issue_parity = job_active ? job_parity : next_parity;
  assign issue_slot = job_active ? job_slot : 2'd0;

  assign kill_rotate = start;
  assign kill_square = seed_we;
  assign issue_killed = (issue_kind == KIND_ROTATE) ? kill_rotate : kill_square;

  // OPERAND SELECTION
  // Slots 0 to 3 form ar*br, -(ai*bi), ar*bi and ai*br. The negation is a sign choice of
  // the Booth digits, so -32768 is never negated.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [15:0] encoded_factor;
  logic [15:0] plain_factor;
  logic [23:0] issue_digits;

  assign operand_a = (issue_kind == KIND_SQUARE) ? z_next : chain[issue_parity];
  assign operand_b = (issue_kind == KIND_SQUARE) ? z_next : w;
  assign encoded_factor = (issue_slot == 2'd0 || issue_slot == 2'd3) ? operand_b[15:0] : operand_b[31:16];
  assign plain_factor = issue_slot[0] ? operand_a[31:16] : operand_a[15:0];

  logic [23:0] encoded_digits;

  fpe_booth_encoder u_encoder (
    .operand (encoded_factor),
    .digits  (encoded_digits)
  );

  always_comb begin
    issue_digits = encoded_digits;
    for (int j = 0; j < 8; j++) begin
      issue_digits[3*j+2] = encoded_digits[3*j+2] ^ (issue_slot == 2'd1);
    end
  end

  // PARTIAL PRODUCTS AND TWO 4:2 LEVELS
  logic [7:0][31:0] rows;
  logic             negative_top;
  logic [1:0][31:0] level1_sum;
  logic [1:0][31:0] level1_carry;
  logic [31:0]      level2_sum;
  logic [31:0]      level2_carry;

  fpe_partial_products #(.WIDTH(32)) u_products (
    .digits       (stage1_digits),
    .flip         (1'b0),
    .multiplicand (stage1_factor),
    .rows         (rows),
    .negative_top (negative_top)
  );

  for (genvar g = 0; g < 2; g++) begin : g_level1
    fpe_compressor_array #(.WIDTH(32)) u_array (
      .in0   (rows[4*g]),
      .in1   (rows[4*g+1]),
      .in2   (rows[4*g+2]),
      .in3   (rows[4*g+3]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );
  end

  fpe_compressor_array #(.WIDTH(32)) u_level2 (
    .in0   (level1_sum[0]),
    .in1   (level1_carry[0]),
    .in2   (level1_sum[1]),
    .in3   (level1_carry[1]),
    .sum   (level2_sum),
    .carry (level2_carry)
  );

  // CORRECTION MERGE AND FINAL ADDER
  // The first product of each pair also carries the 2^13 of the rounding shift.
  logic [31:0] correction_row;
  logic [31:0] merged_sum;
  logic [31:0] merged_carry;
  logic [31:0] product;

  assign correction_row = {17'd0, stage2_negative_top, !stage2_slot[0], 13'd0};

  fpe_carry_save_adder #(.WIDTH(32)) u_merge (
    .in0   (stage2_sum),
    .in1   (stage2_carry),
    .in2   (correction_row),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  fpe_carry_skip_adder #(.WIDTH(32)) u_adder (
    .in0   (merged_sum),
    .in1   (merged_carry),
    .sum   (product)
  );

  // PAIR SUM, SHIFT AND SATURATION
  logic [32:0] pair_sum;
  logic [15:0] pair_result;
  logic [31:0] result;
  logic        write_rotate;
  logic        write_square;

  assign pair_sum = {hold[31], hold} + {stage3_product[31], stage3_product};
  assign pair_result = (pair_sum[32:29] == 4'b0000 || pair_sum[32:29] == 4'b1111) ? pair_sum[29:14] : (pair_sum[32] ? 16'h8000 : 16'h7fff);
  assign result = {pair_result, real_part};
  assign write_rotate = stage3_valid && (stage3_slot == 2'd3) && (stage3_kind == KIND_ROTATE) && !kill_rotate;
  assign write_square = stage3_valid && (stage3_slot == 2'd3) && (stage3_kind == KIND_SQUARE) && !kill_square;

  // QUEUE UPDATE
  logic       take;
  logic [1:0] write_position;

  assign take = advance && !start;
  assign write_position = queue_count - {1'b0, take};
  assign phasor = start ? UNITY : queue[0];

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      in_flight <= '0;
      next_parity <= 1'b0;
      w_pending <= 1'b0;
      job_active <= 1'b0;
      job_slot <= '0;
      job_kind <= KIND_ROTATE;
      job_parity <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (!stall_q) begin
      if (start) begin
        queue_count <= advance ? 2'd2 : 2'd3;
        in_flight <= '0;
        next_parity <= 1'b1;
      end else begin
        queue_count <= queue_count - {1'b0, take} + {1'b0, write_rotate};
        in_flight <= in_flight + {1'b0, begin_job && !choose_square} - {1'b0, write_rotate};
        if (begin_job && !choose_square) begin
          next_parity <= ~next_parity;
        end
      end

      if (seed_we) begin
        w_pending <= 1'b1;
      end else if (begin_job && choose_square) begin
        w_pending <= 1'b0;
      end

      if (issue && !issue_killed) begin
        job_active <= (issue_slot != 2'd3);
        job_slot <= issue_slot + 2'd1;
        job_kind <= issue_kind;
        job_parity <= issue_parity;
      end else begin
        job_active <= 1'b0;
      end

      stage1_valid <= issue && !issue_killed;
      stage1_slot <= issue_slot;
      stage1_kind <= issue_kind;
      stage1_parity <= issue_parity;
      stage2_valid <= stage1_valid && !((stage1_kind == KIND_ROTATE) ? kill_rotate : kill_square);
      stage2_slot <= stage1_slot;
      stage2_kind <= stage1_kind;
      stage2_parity <= stage1_parity;
      stage3_valid <= stage2_valid && !((stage2_kind == KIND_ROTATE) ? kill_rotate : kill_square);
      stage3_slot <= stage2_slot;
      stage3_kind <= stage2_kind;
      stage3_parity <= stage2_parity;
    end
  end

  // CLOCK GATES
  logic       z_next_enable;
  logic       w_next_enable;
  logic       w_enable;
  logic [1:0] chain_enable;
  logic [2:0] queue_enable;
  logic       stage1_enable;
  logic       stage2_enable;
  logic       stage3_enable;
  logic       hold_enable;
  logic       real_enable;

  assign z_next_enable = seed_we && !stall_q;
  assign w_next_enable = write_square && !stall_q;
  assign w_enable = start && !stall_q;
  assign stage1_enable = issue && !stall_q;
  assign stage2_enable = stage1_valid && !stall_q;
  assign stage3_enable = stage2_valid && !stall_q;
  assign hold_enable = stage3_valid && !stage3_slot[0] && !stall_q;
  assign real_enable = stage3_valid && (stage3_slot == 2'd1) && !stall_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      chain_enable[k] = !stall_q && (start || (write_rotate && stage3_parity == k[0]));
    end
    for (int k = 0; k < 3; k++) begin
      queue_enable[k] = !stall_q && (start || take || (write_rotate && write_position == k[1:0]));
    end
  end

  logic       z_next_clk;
  logic       w_next_clk;
  logic       w_clk;
  logic [1:0] chain_clk;
  logic [2:0] queue_clk;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;
  logic       hold_clk;
  logic       real_clk;

  fpe_clock_gate u_gate_z_next (.clk(clk), .enable(z_next_enable), .test_enable(scan_en), .gated_clk(z_next_clk));
  fpe_clock_gate u_gate_w_next (.clk(clk), .enable(w_next_enable), .test_enable(scan_en), .gated_clk(w_next_clk));
  fpe_clock_gate u_gate_w (.clk(clk), .enable(w_enable), .test_enable(scan_en), .gated_clk(w_clk));
  fpe_clock_gate u_gate_m1 (.clk(clk), .enable(stage1_enable), .test_enable(scan_en), .gated_clk(stage1_clk));
  fpe_clock_gate u_gate_m2 (.clk(clk), .enable(stage2_enable), .test_enable(scan_en), .gated_clk(stage2_clk));
  fpe_clock_gate u_gate_m3 (.clk(clk), .enable(stage3_enable), .test_enable(scan_en), .gated_clk(stage3_clk));
  fpe_clock_gate u_gate_hold (.clk(clk), .enable(hold_enable), .test_enable(scan_en), .gated_clk(hold_clk));
  fpe_clock_gate u_gate_real (.clk(clk), .enable(real_enable), .test_enable(scan_en), .gated_clk(real_clk));

  for (genvar k = 0; k < 2; k++) begin : g_chain
    fpe_clock_gate u_gate (.clk(clk), .enable(chain_enable[k]), .test_enable(scan_en), .gated_clk(chain_clk[k]));
  end

  for (genvar k = 0; k < 3; k++) begin : g_queue
    fpe_clock_gate u_gate (.clk(clk), .enable(queue_enable[k]), .test_enable(scan_en), .gated_clk(queue_clk[k]));
  end

  // DATA REGISTERS
  always_ff @(posedge z_next_clk) begin
    z_next <= seed_data;
  end

  always_ff @(posedge w_next_clk) begin
    w_next <= result;
  end

  always_ff @(posedge w_clk) begin
    w <= w_next;
  end

  always_ff @(posedge chain_clk[0]) begin
    chain_even <= start ? w_next : result;
  end

  always_ff @(posedge chain_clk[1]) begin
    chain_odd <= start ? z_next : result;
  end

  assign chain = {chain_odd, chain_even};

  // Queue entry k takes the entry above it on a take, or the new result at its position.
  always_ff @(posedge queue_clk[0]) begin
    if (start) begin
      queue_0 <= advance ? z_next : UNITY;
    end else if (write_rotate && write_position == 2'd0) begin
      queue_0 <= result;
    end else begin
      queue_0 <= queue_1;
    end
  end

  always_ff @(posedge queue_clk[1]) begin
    if (start) begin
      queue_1 <= advance ? w_next : z_next;
    end else if (write_rotate && write_position == 2'd1) begin
      queue_1 <= result;
    end else begin
      queue_1 <= queue_2;
    end
  end

  always_ff @(posedge queue_clk[2]) begin
    if (start) begin
      queue_2 <= w_next;
    end else begin
      queue_2 <= result;
    end
  end

  assign queue = {queue_2, queue_1, queue_0};

  always_ff @(posedge stage1_clk) begin
    stage1_digits <= issue_digits;
    stage1_factor <= plain_factor;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= level2_sum;
    stage2_carry <= level2_carry;
    stage2_negative_top <= negative_top;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_product <= product;
  end

  always_ff @(posedge hold_clk) begin
    hold <= stage3_product;
  end

  always_ff @(posedge real_clk) begin
    real_part <= pair_result;
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  localparam int STATE_BITS = 467;

  logic [STATE_BITS-1:0] state;

  assign state = {z_next, w_next, w, chain, queue, queue_count, in_flight, next_parity, w_pending,
                  job_active, job_slot, job_kind, job_parity, stage1_valid, stage1_slot, stage1_kind, stage1_parity,
                  stage1_digits, stage1_factor, stage2_valid, stage2_slot, stage2_kind, stage2_parity, stage2_sum, stage2_carry,
                  stage2_negative_top, stage3_valid, stage3_slot, stage3_kind, stage3_parity, stage3_product, hold, real_part};

  stall_holds_rotator: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> (state === $past(state)))
    else $error("rotator state changed under stall");

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1] && !stall_q) begin
      phasor_ready: assert (!advance || start || queue_count != 2'd0)
        else $error("phasor taken from an empty queue");
      queue_room: assert (!write_rotate || take || queue_count != 2'd3)
        else $error("rotation result with a full queue");
    end
  end

endmodule
