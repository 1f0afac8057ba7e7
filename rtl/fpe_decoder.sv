// Input stream decoder: beat kinds, configuration, seed packets and cell framing.
module fpe_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,    // reset one cycle ahead, for the port register
  input  logic         stall_next,
  input  logic         scan_en,

  // input stream
  input  logic [127:0] s_axis_tdata,
  input  logic [18:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // beat command to the accumulator
  output logic         cmd_sum,         // beat is summed into the open cell
  output logic         cmd_first_rep,   // first repetition, written without adding
  output logic         cmd_last_rep,    // beat of the last repetition
  output logic         cmd_last,        // last beat, the cell is complete
  output logic         cmd_start,       // beat starts a new cell
  output logic         cmd_close,       // open cell closes as partial before this beat
  output logic [7:0]   cmd_addr,        // k0 / 4
  output logic [127:0] cmd_data,
  output logic [5:0]   cmd_cell,        // closing or completing cell
  output logic [5:0]   cmd_reps,
  output logic [10:0]  cmd_n,
  output logic [7:0]   cmd_window,
  output logic [3:0]   cmd_iterations,
  output logic [3:0]   cmd_comb,
  output logic [19:0]  cmd_threshold,

  // seed table writes
  output logic         seed_wr_ce,
  output logic [7:0]   seed_wr_addr,
  output logic [31:0]  seed_wr_data,
  output logic         seed_loaded,

  // cell bookkeeping from the sequencer
  input  logic         half_release,    // an ACC half is free again
  input  logic         cell_pop,        // sequencer took a queued cell
  input  logic         spectrum_end,    // a complete cell needs the seeds no longer
  input  logic         header_written,  // report header taken by the report buffer
  output logic [15:0]  dropped
);

  localparam int QUEUE_DEPTH = 4;

  // STALL COPY
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  logic active;
  assign active = ~stall_q;

  // INPUT REGISTER
  logic         take;
  logic         in_valid;
  logic [18:0]  in_user;
  logic         in_last;
  logic         in_start;       // estimate beat at subcarrier 0 of a first repetition
  logic [127:0] in_data;
  logic         in_clk;

  assign take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (active) begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (active & take) begin
      in_user <= s_axis_tuser;
      in_last <= s_axis_tlast;
    end
  end

  assign in_start = (in_user[17:16] == 2'd0) & (in_user[9:0] == 10'd0) & in_user[18];

  fpe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (active & take),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_axis_tdata;
  end

  // CONFIGURATION
  logic        cfg_loaded;
  logic [10:0] cfg_n;
  logic [5:0]  cfg_reps;
  logic [7:0]  cfg_window;
  logic [3:0]  cfg_iterations;
  logic [3:0]  cfg_comb;
  logic [19:0] cfg_threshold;
  logic [7:0]  cfg_last_position;
  logic [5:0]  cfg_last_rep;
  logic        cfg_legal;
  logic        cfg_clk;

  assign cfg_legal = in_last
                   & (in_data[10:0] >= 11'd32)
                   & (in_data[10:0] <= 11'd1024)
                   & (in_data[1:0] == 2'd0)
                   & (in_data[16:11] >= 6'd1)
                   & (in_data[16:11] <= 6'd32)
                   & (in_data[28:25] != 4'd0);

  logic is_config;
  logic is_reserved;
  logic is_seed;
  logic is_estimate;

  assign is_estimate = in_valid & (in_user[17:16] == 2'd0);
  assign is_config = in_valid & (in_user[17:16] == 2'd1);
  assign is_seed = in_valid & (in_user[17:16] == 2'd2);
  assign is_reserved = in_valid & (in_user[17:16] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else if (active & is_config & cfg_legal) begin
      cfg_loaded <= 1'b1;
    end
  end

  fpe_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (active & is_config & cfg_legal),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_n <= in_data[10:0];
    cfg_reps <= in_data[16:11];
    cfg_last_position <= 8'(in_data[10:2] - 9'd1);
    cfg_last_rep <= in_data[16:11] - 6'd1;
    cfg_window <= in_data[24:17];
    cfg_iterations <= in_data[28:25];
    cfg_comb <= in_data[32:29];
    cfg_threshold <= in_data[52:33];
  end

  // SEED PACKET
  logic [9:0] seed_index;
  logic       seed_restart;
  logic [5:0] seed_next;      // next expected beat, index / 4
  logic [5:0] seed_expect;
  logic       seed_good;
  logic       seed_write;
  logic [1:0] seed_part;
  logic       seed_busy;
  logic       seed_closing;   // last beat of the packet, still writing

  assign seed_index = in_user[9:0];
  assign seed_restart = (seed_index == 10'd0) & ~in_last;
  assign seed_expect = seed_restart ? 6'd0 : seed_next;
  assign seed_good = (seed_index == {2'b00, seed_expect, 2'b00}) & (in_last == (seed_expect == 6'd63));
  assign seed_write = is_seed & seed_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_loaded <= 1'b0;
      seed_next <= 6'd0;
    end else if (active) begin
      if (is_seed) begin
        if (!seed_good) begin
          seed_next <= 6'd0;
        end else if (in_last) begin
          seed_next <= 6'd0;
        end else begin
          seed_next <= seed_expect + 6'd1;
        end
      end

      // The flag rises with the last table write, so a spectrum that starts on it reads the whole packet.
      if (is_seed & seed_restart) begin
        seed_loaded <= 1'b0;
      end else if (seed_busy & seed_closing & (seed_part == 2'd3)) begin
        seed_loaded <= 1'b1;
      end
    end
  end

  // The four writes of a beat read in_data, which the seed gap keeps for four active cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_wr_ce <= 1'b0;
      seed_busy <= 1'b0;
      seed_part <= 2'd0;
    end else if (active) begin
      if (seed_write) begin
        seed_wr_ce <= 1'b1;
        seed_busy <= 1'b1;
        seed_part <= 2'd1;
        seed_closing <= in_last;
      end else if (seed_busy) begin
        seed_wr_ce <= 1'b1;
        seed_busy <= (seed_part != 2'd3);
        seed_part <= seed_part + 2'd1;
      end else begin
        seed_wr_ce <= 1'b0;
      end
    end
  end

  logic [1:0] seed_word;
  logic       seed_data_clk;

  assign seed_word = seed_write ? 2'd0 : seed_part;

  always_ff @(posedge clk) begin
    if (active & (seed_write | seed_busy)) begin
      if (seed_write) begin
        seed_wr_addr <= {seed_index[7:2], 2'd0};
      end else begin
        seed_wr_addr <= {seed_wr_addr[7:2], seed_part};
      end
    end
  end

  fpe_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (active & (seed_write | seed_busy)),
    .test_enable (scan_en),
    .gated_clk   (seed_data_clk)
  );

  always_ff @(posedge seed_data_clk) begin
    seed_wr_data <= in_data[32 * seed_word +: 32];
  end

  // CELL FRAMING
  logic        cell_open;
  logic [5:0]  open_cell;
  logic [7:0]  open_position;   // beat within the repetition
  logic [5:0]  open_reps;       // complete repetitions
  logic [10:0] open_n;
  logic [5:0]  open_r;
  logic [7:0]  last_position;   // N / 4 - 1
  logic [5:0]  last_rep;        // R - 1
  logic [7:0]  open_window;
  logic [3:0]  open_iterations;
  logic [3:0]  open_comb;
  logic [19:0] open_threshold;
  logic        open_clk;

  logic       expected;
  logic       rep_end;
  logic       cell_end;
  logic       est_drop;
  logic       est_close;
  logic       est_start;
  logic       est_sum;

  assign rep_end = (open_position == last_position);
  assign cell_end = rep_end & (open_reps == last_rep);
  assign expected = (in_user[15:10] == open_cell)
                  & (in_user[9:0] == {open_position, 2'b00})
                  & ~in_user[18]
                  & (in_last == rep_end);

  always_comb begin
    est_drop = 1'b0;
    est_close = 1'b0;
    est_start = 1'b0;
    est_sum = 1'b0;
    if (is_estimate) begin
      if (!cfg_loaded) begin
        est_drop = 1'b1;
      end else if (cell_open) begin
        if (expected) begin
          est_sum = 1'b1;
        end else begin
          est_close = 1'b1;
          est_start = in_start;
          est_sum = in_start;
          est_drop = ~in_start;
        end
      end else begin
        est_start = in_start;
        est_sum = in_start;
        est_drop = ~in_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
    end else if (active) begin
      if (est_start) begin
        cell_open <= 1'b1;
      end else if (est_close) begin
        cell_open <= 1'b0;
      end else if (est_sum & cell_end) begin
        cell_open <= 1'b0;
      end
    end
  end

  // The start beat is the cell's beat 0 whatever its TLAST.
  always_ff @(posedge clk) begin
    if (active & est_sum) begin
      if (est_start) begin
        open_cell <= in_user[15:10];
        open_position <= 8'd1;
        open_reps <= 6'd0;
      end else if (rep_end) begin
        open_position <= 8'd0;
        open_reps <= open_reps + 6'd1;
      end else begin
        open_position <= open_position + 8'd1;
      end
    end
  end

  fpe_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (active & est_start),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_n <= cfg_n;
    open_r <= cfg_reps;
    last_position <= cfg_last_position;
    last_rep <= cfg_last_rep;
    open_window <= cfg_window;
    open_iterations <= cfg_iterations;
    open_comb <= cfg_comb;
    open_threshold <= cfg_threshold;
  end

  // ACCUMULATOR COMMAND
  logic cmd_clk;
  logic cmd_info_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_sum <= 1'b0;
      cmd_start <= 1'b0;
      cmd_close <= 1'b0;
      cmd_last <= 1'b0;
    end else if (active) begin
      cmd_sum <= est_sum;
      cmd_start <= est_start;
      cmd_close <= est_close;
      cmd_last <= est_sum & ~est_start & cell_end;
    end
  end

  always_ff @(posedge clk) begin
    if (active & est_sum) begin
      cmd_first_rep <= est_start | (open_reps == 6'd0);
      cmd_last_rep <= est_start ? (cfg_reps == 6'd1) : (open_reps == last_rep);
      cmd_addr <= est_start ? 8'd0 : open_position;
    end
  end

  fpe_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (active & est_sum),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= in_data;
  end

  fpe_clock_gate u_cmd_info_gate (
    .clk         (clk),
    .enable      (active & (est_close | (est_sum & cell_end))),
    .test_enable (scan_en),
    .gated_clk   (cmd_info_clk)
  );

  always_ff @(posedge cmd_info_clk) begin
    cmd_cell <= open_cell;
    cmd_reps <= est_close ? open_reps : open_r;
    cmd_n <= open_n;
    cmd_window <= open_window;
    cmd_iterations <= open_iterations;
    cmd_comb <= open_comb;
    cmd_threshold <= open_threshold;
  end

  // DROPPED BEATS
  // The count stops at 65,535, with a flag set one beat ahead so the increment stays off the
  // compare.
  logic        beat_drop;
  logic        dropped_full;
  logic [15:0] dropped_plus;

  assign beat_drop = est_drop | is_reserved | (is_config & ~cfg_legal) | (is_seed & ~seed_good);
  assign dropped_plus = dropped + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
      dropped_full <= 1'b0;
    end else if (active) begin
      if (header_written) begin
        dropped <= {15'd0, beat_drop};
        dropped_full <= 1'b0;
      end else if (beat_drop & ~dropped_full) begin
        dropped <= dropped_plus;
        dropped_full <= (dropped == 16'hfffe);
      end
    end
  end

  // CREDITS
  // Halves not held by a cell, queue entries in use and complete cells that still need the seeds.
  logic [1:0] half_credits;
  logic [2:0] cells_pending;
  logic [2:0] spectra_pending;
  logic       cell_complete;

  assign cell_complete = est_sum & ~est_start & cell_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_credits <= 2'd2;
      cells_pending <= 3'd0;
      spectra_pending <= 3'd0;
    end else if (active) begin
      half_credits <= half_credits + {1'b0, half_release} + {1'b0, est_close} - {1'b0, est_start};
      cells_pending <= cells_pending + {2'd0, est_close | cell_complete} - {2'd0, cell_pop};
      spectra_pending <= spectra_pending + {2'd0, cell_complete} - {2'd0, spectrum_end};
    end
  end

  // INPUT FLOW CONTROL
  // TREADY for the next cycle is decided from the beat on the pins now, which the source holds.
  logic       phase_q;        // active cycle parity
  logic       phase_next;
  logic [1:0] seed_gap;       // active cycles still to wait after a seed beat
  logic [1:0] seed_gap_next;
  logic       pin_estimate;
  logic       pin_start;
  logic       pin_seed_first;
  logic       start_room;
  logic       queue_room;
  logic       seed_room;
  logic       beat_room;
  logic       ready_next;

  assign phase_next = phase_q ^ active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b1;
      seed_gap <= 2'd0;
    end else begin
      phase_q <= phase_next;
      seed_gap <= seed_gap_next;
    end
  end

  always_comb begin
    seed_gap_next = seed_gap;
    if (active) begin
      if (take & (s_axis_tuser[17:16] == 2'd2)) begin
        seed_gap_next = 2'd3;
      end else if (seed_gap != 2'd0) begin
        seed_gap_next = seed_gap - 2'd1;
      end
    end
  end

  assign pin_estimate = s_axis_tuser[17:16] == 2'd0;
  assign pin_start = pin_estimate & (s_axis_tuser[9:0] == 10'd0) & s_axis_tuser[18];
  assign pin_seed_first = (s_axis_tuser[17:16] == 2'd2) & (s_axis_tuser[9:0] == 10'd0) & ~s_axis_tlast;

  // A beat in the input register is counted as if it took a credit, which is conservative.
  assign start_room = (half_credits > {1'b0, in_valid & in_start & ~cell_open})
                    | (cell_open & ~in_valid);
  assign queue_room = ({1'b0, cells_pending} + {3'd0, in_valid}) < 4'(QUEUE_DEPTH);
  assign seed_room = (spectra_pending == 3'd0) & ~is_estimate;
  assign beat_room = pin_estimate ? (queue_room & (~pin_start | start_room))
                                  : (~pin_seed_first | seed_room);

  // The parity starts odd, so a beat waiting in the first cycle after reset is taken one cycle later.
  assign ready_next = s_axis_tvalid
                    & ~take
                    & ~stall_next
                    & ~phase_next
                    & (seed_gap_next == 2'd0)
                    & beat_room;

  // TREADY clears one cycle ahead of the internal reset, so no beat is taken in its first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_port_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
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
    if (rst_n === 1'b1 && reset_seen[1]) begin
      if (stall_q) begin
        assert (!take) else $error("beat taken while stalled");
      end
      if (take) begin
        assert (!phase_q) else $error("beat taken in an odd active cycle");
      end
      if (active & est_start) begin
        assert (half_credits != 2'd0 || est_close) else $error("cell started without a free ACC half");
      end
      assert (cells_pending <= 3'(QUEUE_DEPTH)) else $error("cell queue overflow");
      if (active & seed_write) begin
        assert (!seed_busy) else $error("seed beat before the previous one is written");
        assert (spectra_pending == 3'd0 || !seed_restart) else $error("seed packet started under a spectrum");
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                   stall_q |=> $stable(in_valid) && $stable(cmd_sum) && $stable(cmd_close) && $stable(dropped))
    else $error("decoder state moved under a stall");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                   stall_q |=> $stable(seed_wr_ce) && $stable(seed_wr_addr) && $stable(seed_wr_data))
    else $error("seed request moved under a stall");

endmodule
