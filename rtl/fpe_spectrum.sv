// Spectrum and peak unit: steering-vector scan of the subspace on the lanes.
module fpe_spectrum #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall_next,
  input  logic             scan_en,
  input  logic             start,
  input  logic             v_bank,
  input  logic [7:0]       cfg_window,
  input  logic [19:0]      cfg_threshold,
  output logic             done,
  output logic             first_found,
  output logic [7:0]       first_delay,
  output logic [19:0]      first_energy,
  output logic [3:0]       peak_valid,
  output logic [31:0]      peak_delay,
  output logic [79:0]      peak_energy,
  output logic [1:0]       sub_ce,
  output logic [6:0]       sub_addr0,
  output logic [6:0]       sub_addr1,
  input  logic [63:0]      sub_rdata0,
  input  logic [63:0]      sub_rdata1,
  output logic             seed_ce,
  output logic [7:0]       seed_addr,
  input  logic [31:0]      seed_rdata,
  output logic [LANES-1:0] lane_seed_we,
  output logic [31:0]      lane_seed_data,
  output logic             lane_valid,
  output logic [1:0]       lane_op,
  output logic [1:0]       lane_acc,
  output logic             lane_clear,
  output logic [1:0]       lane_local,
  output logic [2:0]       lane_cov_offset,
  output logic             lane_phasor_start,
  output logic [31:0]      lane_bcast,
  output logic [31:0]      lane_chain,
  output logic [3:0]       drain_lane,
  output logic [1:0]       drain_acc,
  input  logic [79:0]      drain_data
);

  // SCHEDULE
  // A batch slot is 128 operations and four idle cycles, the shortest
  // spacing of phasor starts. Seeds of the next batch load at the head of a
  // slot, and the previous batch drains from cycle 8, after its shadows fill.
  localparam int BATCHES     = (256 + LANES - 1) / LANES;
  localparam int SLOT        = 132;
  localparam int OPS         = 128;
  localparam int PRELOAD     = LANES + 26;
  localparam int DRAIN_FIRST = 8;
  localparam int DRAIN_END   = DRAIN_FIRST + 4 * LANES;

  localparam logic [1:0] OP_CONJX     = 2'd1;
  localparam logic [1:0] LOCAL_HOLD   = 2'd0;
  localparam logic [1:0] LOCAL_PHASOR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SEED,      // seeds of batch 0
    BATCH,
    FINAL      // drain of the last batch, until its peaks are known
  } phase_t;

  logic       stall_q;
  logic       active;
  phase_t     phase;
  logic [7:0] slot_cycle;
  logic [6:0] batch;
  logic [8:0] seed_position;
  logic [8:0] drain_position;
  logic       op_issue;
  logic       flush_issue;
  logic       seed_issue;
  logic       drain_issue;
  logic [7:0] drain_index;
  logic       last_batch;
  logic       slot_end;

  logic [2:0] bcast_high;          // entry n odd, at issue, +1, +2
  logic [3:0] seed_lane [3];
  logic [2:0] seed_read;
  logic       seed_clk;
  logic [2:0] drain_valid;
  logic [1:0] drain_acc_delay [3];

  logic       energy_valid;
  logic [19:0] energy;
  logic       finished;

  // STALL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  assign active = !stall_q;

  // DECODE
  assign last_batch  = (batch == 7'(BATCHES - 1));
  assign op_issue    = (phase == BATCH) && (slot_cycle < 8'(OPS));
  assign flush_issue = (phase == BATCH) && last_batch && (slot_cycle >= 8'(OPS));
  assign seed_issue  = ((phase == SEED) || (phase == BATCH)) && (slot_cycle < 8'(LANES))
                       && !seed_position[8];
  assign drain_issue = (((phase == BATCH) && (batch != 7'd0)) || (phase == FINAL))
                       && (slot_cycle >= 8'(DRAIN_FIRST)) && (slot_cycle < 8'(DRAIN_END))
                       && !drain_position[8];
  assign drain_index = slot_cycle - 8'(DRAIN_FIRST);

  always_comb begin
    case (phase)
      SEED:    slot_end = (slot_cycle == 8'(PRELOAD - 1));
      BATCH:   slot_end = (slot_cycle == 8'(SLOT - 1));
      default: slot_end = 1'b0;
    endcase
  end

  // PHASE AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= IDLE;
      slot_cycle     <= 8'd0;
      batch          <= 7'd0;
      seed_position  <= 9'd0;
      drain_position <= 9'd0;
    end else if (active) begin
      if (start) begin
        phase          <= SEED;
        slot_cycle     <= 8'd0;
        batch          <= 7'd0;
        seed_position  <= 9'd0;
        drain_position <= 9'd0;
      end else begin
        slot_cycle <= slot_end ? 8'd0 : slot_cycle + 8'd1;
        if (seed_issue) begin
          seed_position <= seed_position + 9'd1;
        end
        if (drain_issue && drain_index[1:0] == 2'd3) begin
          drain_position <= drain_position + 9'd1;
        end
        case (phase)
          SEED: begin
            if (slot_end) begin
              phase <= BATCH;
            end
          end
          BATCH: begin
            if (slot_end) begin
              if (last_batch) begin
                phase <= FINAL;
              end else begin
                batch <= batch + 7'd1;
              end
            end
          end
          FINAL: begin
            if (finished) begin
              phase <= IDLE;
            end
          end
          default: begin
            slot_cycle <= 8'd0;
          end
        endcase
      end
    end
  end

  // LANE CONTROL AND SUB READS
  // Operation 4n + c is CONJX on accumulator c with V[n][c], in SUB word
  // 16c + n/2. The first four clear, the phasor moves on every c = 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid        <= 1'b0;
      lane_acc          <= 2'd0;
      lane_clear        <= 1'b0;
      lane_local        <= LOCAL_HOLD;
      lane_phasor_start <= 1'b0;
      sub_ce            <= 2'b00;
      sub_addr0         <= 7'd0;
      bcast_high        <= 3'b000;
    end else if (active) begin
      lane_valid        <= op_issue | flush_issue;
      lane_acc          <= slot_cycle[1:0];
      lane_clear        <= (op_issue && slot_cycle < 8'd4) || flush_issue;
      lane_local        <= (op_issue && slot_cycle[1:0] == 2'd0) ? LOCAL_PHASOR : LOCAL_HOLD;
      lane_phasor_start <= op_issue && (slot_cycle == 8'd0);
      sub_ce            <= {op_issue & v_bank, op_issue & !v_bank};
      sub_addr0         <= {1'b0, slot_cycle[1:0], slot_cycle[6:3]};
      bcast_high        <= {bcast_high[1:0], slot_cycle[2]};
    end
  end

  assign sub_addr1       = sub_addr0;
  assign lane_op         = OP_CONJX;
  assign lane_cov_offset = 3'd0;
  assign lane_chain      = 32'd0;

  // BROADCAST OPERAND
  always_comb begin
    case ({v_bank, bcast_high[2]})
      2'b00:   lane_bcast = sub_rdata0[31:0];
      2'b01:   lane_bcast = sub_rdata0[63:32];
      2'b10:   lane_bcast = sub_rdata1[31:0];
      default: lane_bcast = sub_rdata1[63:32];
    endcase
  end

  // SEED LOADS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_ce      <= 1'b0;
      seed_addr    <= 8'd0;
      seed_read    <= 3'b000;
      lane_seed_we <= '0;
    end else if (active) begin
      seed_ce      <= seed_issue;
      seed_addr    <= cfg_window + seed_position[7:0];
      seed_lane[0] <= slot_cycle[3:0];
      seed_lane[1] <= seed_lane[0];
      seed_lane[2] <= seed_lane[1];
      seed_read    <= {seed_read[1:0], seed_issue};
      lane_seed_we <= seed_read[2] ? (LANES)'(1) << seed_lane[2] : '0;
    end
  end

  fpe_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_read[2] & active),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    lane_seed_data <= seed_rdata;
  end

  // SHADOW DRAIN
  // Between drains the lane number rests on 15, which selects no lane, so
  // no lane's drain register loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_lane  <= 4'hf;
      drain_acc   <= 2'd0;
      drain_valid <= 3'b000;
    end else if (active) begin
      drain_lane         <= drain_issue ? drain_index[5:2] : 4'hf;
      drain_acc          <= drain_index[1:0];
      drain_valid        <= {drain_valid[1:0], drain_issue};
      drain_acc_delay[1] <= drain_acc;
      drain_acc_delay[2] <= drain_acc_delay[1];
    end
  end

  assign drain_acc_delay[0] = drain_acc;

  // ENERGY AND PEAKS
  fpe_spectrum_energy u_energy (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .data_valid   (drain_valid[2]),
    .data_first   (drain_acc_delay[2] == 2'd0),
    .data_last    (drain_acc_delay[2] == 2'd3),
    .data         (drain_data),
    .energy_valid (energy_valid),
    .energy       (energy)
  );

  fpe_spectrum_peaks u_peaks (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .clear        (start),
    .window       (cfg_window),
    .threshold    (cfg_threshold),
    .energy_valid (energy_valid),
    .energy       (energy),
    .finished     (finished),
    .first_found  (first_found),
    .first_delay  (first_delay),
    .first_energy (first_energy),
    .peak_valid   (peak_valid),
    .peak_delay   (peak_delay),
    .peak_energy  (peak_energy)
  );

  assign done = finished;

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1] && active) begin
      assert (!(start && phase != IDLE))
        else $error("fpe_spectrum: start while busy");
      assert (!(finished && (seed_position != 9'd256 || drain_position != 9'd256)))
        else $error("fpe_spectrum: done after %0d seeds and %0d drains", seed_position, drain_position);
    end
  end

  // The stall acts in the cycle after stall_q is set: nothing that issues
  // to the lanes, the SRAMs or the drain may move in a held cycle.
  property p_stall_copy;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
      1'b1 |=> stall_q == $past(stall_next);
  endproperty

  property p_stall_holds;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
      stall_q |=> $stable({phase, slot_cycle, batch, seed_position, drain_position,
                           lane_valid, lane_acc, lane_clear, lane_local, lane_phasor_start,
                           sub_ce, sub_addr0, seed_ce, seed_addr, lane_seed_we,
                           drain_lane, drain_acc, drain_valid, bcast_high, seed_read,
                           energy_valid, done});
  endproperty

  a_stall_copy: assert property (p_stall_copy)
    else $error("fpe_spectrum: stall_q is not the registered stall_next");
  a_stall_holds: assert property (p_stall_holds)
    else $error("fpe_spectrum: issue state moved in a stalled cycle");

endmodule
