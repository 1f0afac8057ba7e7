// Modified Gram-Schmidt of the four scaled product columns on two complex MACs.
module fpe_subspace_gs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  phase,            // main, or one of the probe's passes
  input  logic        early_ready,      // columns 0 to 2 written by the drain
  input  logic        all_ready,        // every column of the product written
  input  logic [4:0]  pass_exponent [8],
  input  logic [63:0] sub_rdata0,
  input  logic [63:0] sub_rdata1,
  output logic        read_next,        // request for the SUB request registers
  output logic        read_bank_next,
  output logic [6:0]  read_addr_next,
  output logic        write_next,
  output logic        write_bank_next,
  output logic [6:0]  write_addr_next,
  output logic [63:0] write_data_next,
  output logic        busy,
  output logic        done,
  output logic [3:0]  dropped
);

  localparam int UNITS  = (LANES < 8) ? LANES : 8;
  localparam int PASSES = (32 + 4 * UNITS - 1) / (4 * UNITS);
  localparam int DEPTH  = 12;           // read issue to the last result register
  localparam logic [1:0] MAIN        = 2'd0;
  localparam logic [1:0] PROBE_UNIT  = 2'd1;  // the unit vector made orthogonal to the subspace
  localparam logic [1:0] PROBE_FIRST = 2'd2;  // the first product of the probe
  localparam logic [1:0] PROBE_LAST  = 2'd3;
  // Levels of the final check, in bits of energy
  localparam logic [7:0] PROBE_CAP          = 8'd3;   // the reference stays within this of the first product's level
  localparam logic [7:0] PROBE_FLOOR_GAP    = 8'd30;  // a reference this far below the largest E0 is the rounding floor
  localparam logic [7:0] PROBE_MARGIN_FLOOR = 8'd2;
  localparam logic [7:0] PROBE_MARGIN_NOISE = 8'd6;
  localparam logic [7:0] PROBE_KEEP         = 8'd22;  // a column within this of the largest E0 is kept

  typedef enum logic [1:0] {ENERGY, SCALE, DOT, UPDATE} kind_t;
  typedef enum logic [1:0] {WRITE_NONE, WRITE_SCALED, WRITE_KEPT, WRITE_UPDATED} write_t;
  typedef enum logic [1:0] {WAIT_NONE, WAIT_EARLY, WAIT_ALL, WAIT_OPERAND} wait_t;
  typedef enum logic [1:0] {ROOT, ONE, ZERO} factor_t;

  typedef struct packed {
    kind_t      kind;
    logic [1:0] column;     // q column of a scale, dot or update
    logic [1:0] target;     // column that is read
    logic       read_bank;
    logic       align;      // target not yet updated, so its pass exponents apply
    write_t     write;
    logic       write_bank;
    logic       energy;     // also sum the energy of what is read or written
    wait_t      wait_for;
    factor_t    factor;     // of a scale: the root, one (q into the kept column) or zero
    logic       from_q;     // reads q of the column, not the target column
  } step_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    kind_t      kind;
    logic [1:0] column;
    logic [1:0] target;
    logic [3:0] word;
    logic       read_bank;
    logic       align;
    write_t     write;
    logic       write_bank;
    logic       energy;
    factor_t    factor;
  } tag_t;

  typedef enum logic [1:0] {IDLE, RUN, FINISH} state_t;

  logic               active;
  state_t             state;
  logic [5:0]         step_index;
  logic [5:0]         next_step;
  logic [5:0]         last_step;
  logic [1:0]         phase_q;
  logic               skip;
  logic [3:0]         word;
  step_t              step;
  logic               step_ready;
  logic               issue;
  tag_t               tag [DEPTH];
  logic [3:0]         write_busy [2];
  logic               in_flight;

  logic [63:0]        kept [16];        // q of the current column
  logic signed [19:0] r20_re [4];
  logic signed [19:0] r20_im [4];
  logic [3:0]         r_valid;
  logic signed [39:0] r_sum_re;
  logic signed [39:0] r_sum_im;
  logic [36:0]        energy_sum;
  logic [36:0]        energy_first [4];
  logic               level_update;     // energy_sum holds a residual energy, not an E0
  logic [7:0]         level;            // bit length of energy_sum plus twice the column exponent
  logic [7:0]         level_largest;    // largest level of E0 in this Gram-Schmidt
  logic [7:0]         level_column [1:3];  // residual levels of columns 1 to 3
  logic [3:0]         dropped_final;    // dropped by the probe
  logic [7:0]         level_probe;      // level after the probe's first product
  logic [1:0]         decide;           // steps of the final check
  logic [7:0]         reference;
  logic [1:0]         near;             // kept columns less than the noise margin above the reference
  logic               at_floor;         // the small margin applies
  logic [7:0]         margin;
  logic               root_pending;
  logic               root_start;
  logic [36:0]        root_energy;
  logic [36:0]        root_energy_first;
  logic               root_ready;
  logic               root_dropped;
  logic [15:0]        root;
  logic [4:0]         root_shift;

  logic [63:0]        read_word;
  logic signed [15:0] entry_re [2];
  logic signed [15:0] entry_im [2];
  logic signed [15:0] kept_re [2];
  logic signed [15:0] kept_im [2];
  logic [4:0]         align_shift;

  logic               mac_valid;
  logic [1:0]         mac_mode;
  logic signed [19:0] mac_x_re [2];
  logic signed [19:0] mac_x_im [2];
  logic signed [15:0] mac_b_re [2];
  logic signed [15:0] mac_b_im [2];
  logic signed [15:0] mac_out_re [2];
  logic signed [15:0] mac_out_im [2];
  logic signed [39:0] mac_acc_re [2];
  logic signed [39:0] mac_acc_im [2];

  logic               energy_valid;
  logic               energy_first_term;
  logic signed [15:0] energy_re [2];
  logic signed [15:0] energy_im [2];
  logic [36:0]        energy_out [2];

  logic               kept_clk;

  assign active = !stall_q;

  // PROGRAM
  // Column k is kept at word 64 + 16k and moves to the other bank with every
  // update. Columns 0 to 2 start in bank 1 and column 3 in bank 0, so that q
  // can be written to bank 0 while only bank 1 is read. E0 of column 0 and q0
  // are formed while the drain still writes column 3 into bank 0, so q0 is
  // written later with the first dot product, and q1 likewise because column 1
  // is in bank 0 by then. E0 of columns 1 to 3 is summed during their first
  // dot product, which reads them before any update.
  //
  // A probe pass (steps 17 to 29) projects the single column of the probe
  // product, drained to column 0's place in bank 1, against q0 to q3 in turn,
  // each q first moved into the kept column, and writes the normalized rest to
  // column 0's place in bank 0, from where the next probe product reads it. The
  // last probe pass stops at its residual energy and writes zeros over the q
  // columns that the probe drops.
  always_comb begin
    step = '{kind: ENERGY, column: 2'd0, target: 2'd0, read_bank: 1'b1, align: 1'b1,
             write: WRITE_NONE, write_bank: 1'b0, energy: 1'b1, wait_for: WAIT_EARLY,
             factor: ROOT, from_q: 1'b0};
    case (step_index)
      6'd1:  step = '{SCALE,  2'd0, 2'd0, 1'b1, 1'b1, WRITE_NONE,    1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd2:  step = '{DOT,    2'd0, 2'd1, 1'b1, 1'b1, WRITE_KEPT,    1'b0, 1'b1, WAIT_ALL,     ROOT, 1'b0};
      6'd3:  step = '{DOT,    2'd0, 2'd2, 1'b1, 1'b1, WRITE_NONE,    1'b0, 1'b1, WAIT_NONE,    ROOT, 1'b0};
      6'd4:  step = '{DOT,    2'd0, 2'd3, 1'b0, 1'b1, WRITE_NONE,    1'b0, 1'b1, WAIT_NONE,    ROOT, 1'b0};
      6'd5:  step = '{UPDATE, 2'd0, 2'd1, 1'b1, 1'b1, WRITE_UPDATED, 1'b0, 1'b1, WAIT_OPERAND, ROOT, 1'b0};
      6'd6:  step = '{UPDATE, 2'd0, 2'd2, 1'b1, 1'b1, WRITE_UPDATED, 1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd7:  step = '{UPDATE, 2'd0, 2'd3, 1'b0, 1'b1, WRITE_UPDATED, 1'b1, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd8:  step = '{SCALE,  2'd1, 2'd1, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd9:  step = '{DOT,    2'd1, 2'd2, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd10: step = '{DOT,    2'd1, 2'd3, 1'b1, 1'b0, WRITE_KEPT,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd11: step = '{UPDATE, 2'd1, 2'd2, 1'b0, 1'b0, WRITE_UPDATED, 1'b1, 1'b1, WAIT_OPERAND, ROOT, 1'b0};
      6'd12: step = '{UPDATE, 2'd1, 2'd3, 1'b1, 1'b0, WRITE_UPDATED, 1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd13: step = '{SCALE,  2'd2, 2'd2, 1'b1, 1'b0, WRITE_SCALED,  1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd14: step = '{DOT,    2'd2, 2'd3, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd15: step = '{UPDATE, 2'd2, 2'd3, 1'b0, 1'b0, WRITE_UPDATED, 1'b1, 1'b1, WAIT_OPERAND, ROOT, 1'b0};
      6'd16: step = '{SCALE,  2'd3, 2'd3, 1'b1, 1'b0, WRITE_SCALED,  1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      // PROBE PASS
      6'd17: step = '{SCALE,  2'd0, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ONE,  1'b1};
      6'd18: step = '{DOT,    2'd0, 2'd0, 1'b1, 1'b1, WRITE_NONE,    1'b0, 1'b1, WAIT_ALL,     ROOT, 1'b0};
      6'd19: step = '{UPDATE, 2'd0, 2'd0, 1'b1, 1'b1, WRITE_UPDATED, 1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd20: step = '{SCALE,  2'd1, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ONE,  1'b1};
      6'd21: step = '{DOT,    2'd1, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd22: step = '{UPDATE, 2'd1, 2'd0, 1'b0, 1'b0, WRITE_UPDATED, 1'b1, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd23: step = '{SCALE,  2'd2, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ONE,  1'b1};
      6'd24: step = '{DOT,    2'd2, 2'd0, 1'b1, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd25: step = '{UPDATE, 2'd2, 2'd0, 1'b1, 1'b0, WRITE_UPDATED, 1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      6'd26: step = '{SCALE,  2'd3, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ONE,  1'b1};
      6'd27: step = '{DOT,    2'd3, 2'd0, 1'b0, 1'b0, WRITE_NONE,    1'b0, 1'b0, WAIT_NONE,    ROOT, 1'b0};
      6'd28: step = '{UPDATE, 2'd3, 2'd0, 1'b0, 1'b0, WRITE_UPDATED, 1'b1, 1'b1, WAIT_OPERAND, ROOT, 1'b0};
      6'd29: step = '{SCALE,  2'd0, 2'd0, 1'b1, 1'b0, WRITE_UPDATED, 1'b0, 1'b0, WAIT_OPERAND, ROOT, 1'b0};
      // ZEROS OVER THE COLUMNS THAT THE PROBE DROPS
      6'd30: step = '{SCALE,  2'd1, 2'd0, 1'b1, 1'b0, WRITE_SCALED,  1'b0, 1'b0, WAIT_OPERAND, ZERO, 1'b0};
      6'd31: step = '{SCALE,  2'd2, 2'd0, 1'b1, 1'b0, WRITE_SCALED,  1'b0, 1'b0, WAIT_OPERAND, ZERO, 1'b0};
      6'd32: step = '{SCALE,  2'd3, 2'd0, 1'b1, 1'b0, WRITE_SCALED,  1'b0, 1'b0, WAIT_OPERAND, ZERO, 1'b0};
      default: begin
      end
    endcase
  end

  always_comb begin
    next_step = step_index + 6'd1;
    if (phase_q == PROBE_LAST && step_index == 6'd28) begin
      next_step = 6'd30;
    end
    case (phase_q)
      MAIN:       last_step = 6'd16;
      PROBE_LAST: last_step = 6'd32;
      default:    last_step = 6'd29;
    endcase
  end

  // STEP START
  // A step reads a bank only after the writes of earlier steps to it are gone.
  // A scale waits for its root, an update for its dot product.
  always_comb begin
    step_ready = (write_busy[step.read_bank] == 4'd0);
    case (step.wait_for)
      WAIT_EARLY: step_ready = step_ready && early_ready;
      WAIT_ALL:   step_ready = step_ready && all_ready;
      WAIT_OPERAND: begin
        if (step.kind == SCALE) begin
          step_ready = step_ready && root_ready && !root_pending && !root_start;
        end else begin
          step_ready = step_ready && r_valid[step.target];
        end
      end
      default: begin
      end
    endcase
  end

  // A zero step of a column that the probe keeps is passed over.
  assign skip  = (state == RUN) && word == 4'd0 && step_ready && step.factor == ZERO
                 && !dropped_final[step.column];
  assign issue = (state == RUN) && (word != 4'd0 || (step_ready && !skip));

  assign read_next      = active && issue;
  assign read_bank_next = step.read_bank;
  assign read_addr_next = step.from_q ? {1'b0, step.column, word} : {1'b1, step.target, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      done          <= 1'b0;
      write_busy[0] <= '0;
      write_busy[1] <= '0;
    end else if (active) begin
      done <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        if (issue && step.write != WRITE_NONE && step.write_bank == 1'(bank)) begin
          write_busy[bank] <= 4'd7;
        end else if (write_busy[bank] != 4'd0) begin
          write_busy[bank] <= write_busy[bank] - 4'd1;
        end
      end
      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            phase_q    <= phase;
            step_index <= (phase == MAIN) ? 6'd0 : 6'd17;
            word       <= '0;
          end
        end
        RUN: begin
          if (issue) begin
            word <= word + 4'd1;
          end
          if ((issue && word == 4'd15) || skip) begin
            step_index <= next_step;
            if (step_index == last_step) begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (!in_flight) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // A scale is complete once its write has left, at stage 7.
  always_comb begin
    in_flight = 1'b0;
    for (int stage = 0; stage < DEPTH; stage++) begin
      in_flight = in_flight || (tag[stage].valid && (stage < 8 || tag[stage].kind != SCALE));
    end
  end

  // TAG PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        tag[stage].valid <= 1'b0;
      end
    end else if (active) begin
      tag[0] <= '{valid: issue, first: word == 4'd0, last: word == 4'd15, kind: step.kind,
                  column: step.column, target: step.target, word: word,
                  read_bank: step.read_bank, align: step.align, write: step.write,
                  write_bank: step.write_bank, energy: step.energy, factor: step.factor};
      for (int stage = 1; stage < DEPTH; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // OPERANDS
  // Entries of a column that no update has rewritten are still under their
  // pass exponent and are aligned to the column exponent as they are read.
  always_comb begin
    logic [4:0] column_exponent;
    logic [4:0] pass_exp;
    column_exponent = pass_exponent[2 * tag[2].target];
    pass_exp        = pass_exponent[2 * tag[2].target];
    if (PASSES > 1) begin
      if (pass_exponent[2 * tag[2].target + 1] > column_exponent) begin
        column_exponent = pass_exponent[2 * tag[2].target + 1];
      end
      if (32'(tag[2].word) >= 2 * UNITS) begin
        pass_exp = pass_exponent[2 * tag[2].target + 1];
      end
    end
    align_shift = tag[2].align ? (column_exponent - pass_exp) : 5'd0;
  end

  function automatic logic signed [15:0] align_entry(input logic signed [15:0] value,
                                                     input logic [4:0] amount);
    logic signed [16:0] shifted;
    if (amount == 5'd0) begin
      return value;
    end
    shifted = (17'(value) >>> (amount - 5'd1)) + 17'sd1;
    return 16'(shifted >>> 1);
  endfunction

  function automatic logic signed [15:0] negate_sat(input logic signed [15:0] value);
    return (value == -16'sh8000) ? 16'sh7fff : -value;
  endfunction

  assign read_word = tag[2].read_bank ? sub_rdata1 : sub_rdata0;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_re[entry] = align_entry(read_word[32*entry +: 16], align_shift);
      entry_im[entry] = align_entry(read_word[32*entry+16 +: 16], align_shift);
      kept_re[entry]  = kept[tag[2].word][32*entry +: 16];
      kept_im[entry]  = kept[tag[2].word][32*entry+16 +: 16];
      case (tag[2].kind)
        SCALE: begin
          mac_x_re[entry] = (tag[2].factor == ONE) ? 20'd32768 : (tag[2].factor == ZERO) ? 20'd0 : 20'(root);
          mac_x_im[entry] = '0;
          mac_b_re[entry] = entry_re[entry];
          mac_b_im[entry] = entry_im[entry];
        end
        DOT: begin
          mac_x_re[entry] = 20'(kept_re[entry]);
          mac_x_im[entry] = 20'(negate_sat(kept_im[entry]));
          mac_b_re[entry] = entry_re[entry];
          mac_b_im[entry] = entry_im[entry];
        end
        default: begin
          mac_x_re[entry] = r20_re[tag[2].target];
          mac_x_im[entry] = r20_im[tag[2].target];
          mac_b_re[entry] = kept_re[entry];
          mac_b_im[entry] = kept_im[entry];
        end
      endcase
    end
  end

  assign mac_valid = tag[2].valid && tag[2].kind != ENERGY;
  assign mac_mode  = (tag[2].kind == SCALE) ? 2'd0 : (tag[2].kind == DOT) ? 2'd1 : 2'd2;

  // MACS
  for (genvar entry = 0; entry < 2; entry++) begin : g_mac
    fpe_subspace_mac u_mac (
      .clk         (clk),
      .rst_n       (rst_n),
      .stall_q     (stall_q),
      .scan_en     (scan_en),
      .in_valid    (mac_valid),
      .in_mode     (mac_mode),
      .in_first    (tag[2].first),
      .x_re        (mac_x_re[entry]),
      .x_im        (mac_x_im[entry]),
      .b_re        (mac_b_re[entry]),
      .b_im        (mac_b_im[entry]),
      .a_re        (entry_re[entry]),
      .a_im        (entry_im[entry]),
      .scale_shift ((tag[2].factor == ONE) ? 5'd15 : root_shift),
      .out_re      (mac_out_re[entry]),
      .out_im      (mac_out_im[entry]),
      .acc_re      (mac_acc_re[entry]),
      .acc_im      (mac_acc_im[entry])
    );
  end

  // ENERGIES
  // E0 sums what is read, the residual energy of the next column what its
  // first update writes.
  always_comb begin
    if (tag[2].valid && (tag[2].kind == ENERGY || (tag[2].kind == DOT && tag[2].energy))) begin
      energy_valid      = 1'b1;
      energy_first_term = tag[2].first;
      energy_re         = entry_re;
      energy_im         = entry_im;
    end else begin
      energy_valid      = tag[6].valid && tag[6].kind == UPDATE && tag[6].energy;
      energy_first_term = tag[6].first;
      energy_re         = mac_out_re;
      energy_im         = mac_out_im;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_energy
    fpe_subspace_energy u_energy (
      .clk      (clk),
      .rst_n    (rst_n),
      .stall_q  (stall_q),
      .scan_en  (scan_en),
      .in_valid (energy_valid),
      .in_first (energy_first_term),
      .in_re    (energy_re[entry]),
      .in_im    (energy_im[entry]),
      .energy   (energy_out[entry])
    );
  end

  // KEPT COLUMN
  fpe_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (tag[6].valid && tag[6].kind == SCALE && active),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept[tag[6].word] <= {mac_out_im[1], mac_out_re[1], mac_out_im[0], mac_out_re[0]};
  end

  // WRITES
  assign write_next      = active && tag[6].valid && tag[6].write != WRITE_NONE;
  assign write_bank_next = tag[6].write_bank;
  assign write_addr_next = (tag[6].write == WRITE_UPDATED) ? {1'b1, tag[6].target, tag[6].word}
                                                           : {1'b0, tag[6].column, tag[6].word};
  assign write_data_next = (tag[6].write == WRITE_KEPT) ? kept[tag[6].word]
                         : {mac_out_im[1], mac_out_re[1], mac_out_im[0], mac_out_re[0]};

  // PROJECTION COEFFICIENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= '0;
    end else if (active) begin
      if (issue && word == 4'd0 && step.kind == DOT) begin
        r_valid[step.target] <= 1'b0;
      end
      if (tag[7].valid && tag[7].last && tag[7].kind == DOT) begin
        r_valid[tag[7].target] <= 1'b1;
      end
    end
  end

  function automatic logic signed [19:0] round_sat20(input logic signed [39:0] value);
    logic signed [39:0] rounded;
    rounded = (value + 40'sd16384) >>> 15;
    if (rounded > 40'sd524287) begin
      return 20'sh7ffff;
    end else if (rounded < -40'sd524288) begin
      return -20'sh80000;
    end else begin
      return rounded[19:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (active) begin
      if (tag[6].valid && tag[6].last && tag[6].kind == DOT) begin
        r_sum_re <= mac_acc_re[0] + mac_acc_re[1];
        r_sum_im <= mac_acc_im[0] + mac_acc_im[1];
      end
      if (tag[7].valid && tag[7].last && tag[7].kind == DOT) begin
        r20_re[tag[7].target] <= round_sat20(r_sum_re);
        r20_im[tag[7].target] <= round_sat20(r_sum_im);
      end
    end
  end

  // LEVELS
  // The level of an energy is its bit length plus twice its column exponent. One bit length serves
  // E0 and the residual energies, since energy_sum holds one energy at a time.
  function automatic logic [4:0] exponent_of_column(input logic [1:0] column);
    exponent_of_column = pass_exponent[2 * column];
    if (PASSES > 1 && pass_exponent[2 * column + 1] > exponent_of_column) begin
      exponent_of_column = pass_exponent[2 * column + 1];
    end
  endfunction

  assign level_update = tag[11].valid && tag[11].last && tag[11].kind == UPDATE && tag[11].energy;

  always_comb begin
    logic [5:0] length;
    logic [1:0] column;
    length = '0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (energy_sum[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    column = level_update ? tag[11].target : tag[7].target;
    level  = {2'b00, length} + {2'b00, exponent_of_column(column), 1'b0};
  end

  // ENERGY SUMS AND ROOT REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_pending <= 1'b0;
      root_start   <= 1'b0;
    end else if (active) begin
      root_start <= 1'b0;
      if (issue && word == 4'd0 && step.energy && (step.kind == UPDATE || step.kind == ENERGY)) begin
        root_pending <= 1'b1;
      end
      if ((tag[7].valid && tag[7].last && tag[7].kind == ENERGY && tag[7].target == 2'd0)
          || (tag[11].valid && tag[11].last && tag[11].kind == UPDATE && tag[11].energy)) begin
        root_pending <= 1'b0;
        root_start   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if ((tag[6].valid && tag[6].last && (tag[6].kind == ENERGY || (tag[6].kind == DOT && tag[6].energy)))
          || (tag[10].valid && tag[10].last && tag[10].kind == UPDATE && tag[10].energy)) begin
        energy_sum <= energy_out[0] + energy_out[1];
      end
      if (tag[7].valid && tag[7].last && (tag[7].kind == ENERGY || (tag[7].kind == DOT && tag[7].energy))) begin
        energy_first[tag[7].target] <= energy_sum;
        if (phase_q == MAIN && (tag[7].kind == ENERGY || level > level_largest)) begin
          level_largest <= level;
        end
      end
      if (tag[7].valid && tag[7].last && tag[7].kind == ENERGY && tag[7].target == 2'd0) begin
        root_energy       <= energy_sum;
        root_energy_first <= energy_sum;
      end
      // The probe's rest is normalized however little of its product it is, so only a zero rest drops.
      if (level_update) begin
        root_energy       <= energy_sum;
        root_energy_first <= (phase_q == MAIN) ? energy_first[tag[11].target] : '0;
        if (phase_q == MAIN && tag[11].target != 2'd0) begin
          level_column[tag[11].target] <= level;
        end
      end
    end
  end

  fpe_rsqrt u_rsqrt (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .start        (root_start),
    .energy       (root_energy),
    .energy_first (root_energy_first),
    .ready        (root_ready),
    .dropped      (root_dropped),
    .root         (root),
    .shift        (root_shift)
  );

  // DROPPED COLUMNS
  // The probe's reference is the level after its last product, held within PROBE_CAP of the level
  // after its first, which a complement still holding part of a path can push up. Columns 1 to 3
  // that Gram-Schmidt kept must stand PROBE_MARGIN_NOISE above it, or PROBE_MARGIN_FLOOR where the
  // reference is the rounding floor of R16 and at most one column lies near it, and a column within
  // PROBE_KEEP of the largest E0 is always kept. Sample noise of a few snapshots has a spread of
  // eigenvalues, so a noise column stands a few bits above the reference, while near the floor a
  // weak path stands only a little above it. The decision takes three registered steps, which end
  // long before the zero steps wait out their root.
  always_comb begin
    near = '0;
    for (int column = 1; column < 4; column++) begin
      if (!dropped[column] && level_column[column] < reference + PROBE_MARGIN_NOISE) begin
        near = near + 2'd1;
      end
    end
  end

  assign margin = at_floor ? PROBE_MARGIN_FLOOR : PROBE_MARGIN_NOISE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= '0;
    end else if (active) begin
      decide <= {decide[0], level_update && phase_q == PROBE_LAST};
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (level_update && phase_q == PROBE_LAST) begin
        reference <= (level < level_probe + PROBE_CAP) ? level : level_probe + PROBE_CAP;
      end
      if (decide[0]) begin
        at_floor <= level_largest >= reference + PROBE_FLOOR_GAP && near <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped       <= '0;
      dropped_final <= '0;
    end else if (active) begin
      if (start && phase == MAIN) begin
        dropped <= '0;
      end else if (issue && word == 4'd0 && step.kind == SCALE && phase_q == MAIN) begin
        dropped[step.column] <= root_dropped;
      end
      if (start) begin
        dropped_final <= '0;
      end else if (level_update && phase_q == PROBE_FIRST) begin
        level_probe <= level;
      end else if (decide[1]) begin
        for (int column = 1; column < 4; column++) begin
          if (!dropped[column] && level_column[column] < reference + margin
              && level_column[column] + PROBE_KEEP < level_largest) begin
            dropped_final[column] <= 1'b1;
            dropped[column]       <= 1'b1;
          end
        end
      end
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
    if (rst_n === 1'b1 && reset_seen[1] && active) begin
      assert (!(start && state != IDLE))
        else $error("fpe_subspace_gs: start while busy");
      assert (!(read_next && write_next && read_bank_next == write_bank_next))
        else $error("fpe_subspace_gs: read and write of one bank in a cycle");
      assert (!(tag[2].valid && tag[2].energy && tag[2].kind != UPDATE && tag[6].valid
                && tag[6].energy && tag[6].kind == UPDATE))
        else $error("fpe_subspace_gs: two energy sums at once");
      if (tag[2].valid && tag[2].kind == UPDATE) begin
        assert (r_valid[tag[2].target])
          else $error("fpe_subspace_gs: update before its dot product");
      end
      assert (!((issue || skip) && word == 4'd0 && step.factor == ZERO && decide != '0))
        else $error("fpe_subspace_gs: zero step before the final check");
      assert (!(level_update && tag[7].valid && tag[7].last
                && (tag[7].kind == ENERGY || (tag[7].kind == DOT && tag[7].energy))))
        else $error("fpe_subspace_gs: E0 and a residual energy leave the sum in one cycle");
    end
  end

endmodule
