// Cell sequencer: phases of one cell, memory and lane multiplexers, and the report beats.
module fpe_sequencer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          stall_next,
  input  logic          scan_en,

  // queue head from the accumulator
  input  logic          cell_valid,
  input  logic          cell_partial,
  input  logic          cell_half,
  input  logic [5:0]    cell_index,
  input  logic [5:0]    cell_reps,
  input  logic [3:0]    cell_e_in,
  input  logic [10:0]   cell_n,
  input  logic [7:0]    cell_window,
  input  logic [3:0]    cell_iterations,
  input  logic [3:0]    cell_comb,
  input  logic [19:0]   cell_threshold,
  output logic          cell_pop,
  output logic          half_release,
  output logic          release_half,

  // decoder
  input  logic          seed_loaded,
  input  logic [15:0]   dropped,
  output logic          spectrum_end,
  output logic          header_written,
  input  logic          seed_wr_ce,
  input  logic [7:0]    seed_wr_addr,
  input  logic [31:0]   seed_wr_data,

  // accumulator requests
  input  logic          acc_req_ce,
  input  logic          acc_req_we,
  input  logic          acc_req_half,
  input  logic [7:0]    acc_req_addr,
  input  logic [127:0]  acc_req_wdata0,
  input  logic [127:0]  acc_req_wdata1,

  // covariance builder
  output logic          cov_start,
  output logic [10:0]   cov_n,
  output logic [3:0]    cov_e_in,
  input  logic          cov_done,
  input  logic [4:0]    cov_e_cov,
  input  logic          cov_acc_release,
  input  logic [1:0]    cov_acc_rd_ce,
  input  logic [7:0]    cov_acc_rd_addr0,
  input  logic [7:0]    cov_acc_rd_addr1,
  output logic [127:0]  cov_acc_rd_data0,
  output logic [127:0]  cov_acc_rd_data1,
  input  logic [7:0]    cov_we,
  input  logic [55:0]   cov_addr,
  input  logic [511:0]  cov_wdata,
  input  logic          cov_lane_valid,
  input  logic [1:0]    cov_lane_op,
  input  logic [1:0]    cov_lane_acc,
  input  logic          cov_lane_clear,
  input  logic [1:0]    cov_lane_local,
  input  logic [2:0]    cov_lane_cov_offset,
  input  logic          cov_lane_phasor_start,
  input  logic [31:0]   cov_lane_bcast,
  input  logic [31:0]   cov_lane_chain,
  input  logic [3:0]    cov_drain_lane,
  input  logic [1:0]    cov_drain_acc,

  // subspace unit
  output logic          sub_start,
  output logic [3:0]    sub_iterations,
  input  logic          sub_done,
  input  logic          sub_v_bank,
  input  logic [7:0]    sub_cov_rd_ce,
  input  logic [55:0]   sub_cov_rd_addr,
  input  logic [1:0]    sub_sub_ce,
  input  logic [1:0]    sub_sub_we,
  input  logic [6:0]    sub_sub_addr0,
  input  logic [6:0]    sub_sub_addr1,
  input  logic [63:0]   sub_sub_wdata0,
  input  logic [63:0]   sub_sub_wdata1,
  input  logic          sub_lane_valid,
  input  logic [1:0]    sub_lane_op,
  input  logic [1:0]    sub_lane_acc,
  input  logic          sub_lane_clear,
  input  logic [1:0]    sub_lane_local,
  input  logic [2:0]    sub_lane_cov_offset,
  input  logic          sub_lane_phasor_start,
  input  logic [31:0]   sub_lane_bcast,
  input  logic [31:0]   sub_lane_chain,
  input  logic [3:0]    sub_drain_lane,
  input  logic [1:0]    sub_drain_acc,

  // spectrum and peak unit
  output logic          spec_start,
  output logic          spec_v_bank,
  output logic [7:0]    spec_window,
  output logic [19:0]   spec_threshold,
  input  logic          spec_done,
  input  logic          spec_first_found,
  input  logic [7:0]    spec_first_delay,
  input  logic [19:0]   spec_first_energy,
  input  logic [3:0]    spec_peak_valid,
  input  logic [31:0]   spec_peak_delay,
  input  logic [79:0]   spec_peak_energy,
  input  logic [1:0]    spec_sub_ce,
  input  logic [6:0]    spec_sub_addr0,
  input  logic [6:0]    spec_sub_addr1,
  input  logic          spec_seed_ce,
  input  logic [7:0]    spec_seed_addr,
  input  logic          spec_lane_valid,
  input  logic [1:0]    spec_lane_op,
  input  logic [1:0]    spec_lane_acc,
  input  logic          spec_lane_clear,
  input  logic [1:0]    spec_lane_local,
  input  logic [2:0]    spec_lane_cov_offset,
  input  logic          spec_lane_phasor_start,
  input  logic [31:0]   spec_lane_bcast,
  input  logic [31:0]   spec_lane_chain,
  input  logic [3:0]    spec_drain_lane,
  input  logic [1:0]    spec_drain_acc,

  // lane array
  output logic          lane_valid,
  output logic [1:0]    lane_op,
  output logic [1:0]    lane_acc,
  output logic          lane_clear,
  output logic [1:0]    lane_local,
  output logic [2:0]    lane_cov_offset,
  output logic          lane_phasor_start,
  output logic [31:0]   lane_bcast,
  output logic [31:0]   lane_chain,
  output logic [3:0]    lane_drain_lane,
  output logic [1:0]    lane_drain_acc,

  // ACC banks, u_acc_ram_0 to 3
  output logic [3:0]    acc_ram_ce,
  output logic [3:0]    acc_ram_we,
  output logic [31:0]   acc_ram_addr,     // 8 bits a bank
  output logic [511:0]  acc_ram_wdata,    // 128 bits a bank
  input  logic [511:0]  acc_ram_rdata,

  // COV banks, u_cov_ram_0 to 7
  output logic [7:0]    cov_ram_ce,
  output logic [7:0]    cov_ram_we,
  output logic [55:0]   cov_ram_addr,
  output logic [511:0]  cov_ram_wdata,

  // SUB banks, u_sub_ram_0 and 1
  output logic [1:0]    sub_ram_ce,
  output logic [1:0]    sub_ram_we,
  output logic [6:0]    sub_ram_addr0,
  output logic [6:0]    sub_ram_addr1,
  output logic [63:0]   sub_ram_wdata0,
  output logic [63:0]   sub_ram_wdata1,

  // seed table, u_seed_ram
  output logic          seed_ram_ce,
  output logic          seed_ram_we,
  output logic [7:0]    seed_ram_addr,
  output logic [31:0]   seed_ram_wdata,

  // report buffer
  output logic          wr_valid,
  output logic [63:0]   wr_data,
  output logic          wr_last
);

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

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    COVARIANCE,
    SUBSPACE,
    SPECTRUM,
    REPORT
  } state_t;

  state_t     state;
  logic       phase_cov;        // covariance owns the lanes, the ACC half and the COV banks
  logic       phase_sub;
  logic       phase_spec;
  logic       proc_half;
  logic       released;
  logic       half_owned;       // covariance reads the processing half until it releases it
  logic       unit_started;
  logic [1:0] beat;

  logic        info_partial;
  logic [5:0]  info_index;
  logic [5:0]  info_reps;
  logic [3:0]  info_e_in;
  logic [7:0]  info_window;
  logic [3:0]  info_iterations;
  logic [3:0]  info_comb;
  logic [19:0] info_threshold;
  logic [4:0]  info_e_cov;
  logic        info_no_seed;
  logic        info_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase_cov <= 1'b0;
      phase_sub <= 1'b0;
      phase_spec <= 1'b0;
      released <= 1'b0;
      half_owned <= 1'b0;
      unit_started <= 1'b0;
      cell_pop <= 1'b0;
      cov_start <= 1'b0;
      sub_start <= 1'b0;
      spec_start <= 1'b0;
      half_release <= 1'b0;
      spectrum_end <= 1'b0;
      beat <= 2'd0;
    end else if (active) begin
      cell_pop <= 1'b0;
      cov_start <= 1'b0;
      sub_start <= 1'b0;
      spec_start <= 1'b0;
      half_release <= 1'b0;
      spectrum_end <= 1'b0;
      case (state)
        IDLE: begin
          if (cell_valid & ~cell_pop) begin
            cell_pop <= 1'b1;
            released <= 1'b0;
            unit_started <= 1'b0;
            if (cell_partial) begin
              state <= REPORT;
              beat <= 2'd0;
            end else begin
              state <= COVARIANCE;
              phase_cov <= 1'b1;
              half_owned <= 1'b1;
            end
          end
        end
        COVARIANCE: begin
          if (!unit_started) begin
            cov_start <= 1'b1;
            unit_started <= 1'b1;
          end
          if (cov_acc_release & ~released) begin
            half_release <= 1'b1;
            released <= 1'b1;
            half_owned <= 1'b0;
          end
          if (cov_done) begin
            half_owned <= 1'b0;
            if (!released && !cov_acc_release) begin
              half_release <= 1'b1;
            end
            state <= SUBSPACE;
            phase_cov <= 1'b0;
            phase_sub <= 1'b1;
            unit_started <= 1'b0;
          end
        end
        SUBSPACE: begin
          if (!unit_started) begin
            sub_start <= 1'b1;
            unit_started <= 1'b1;
          end
          if (sub_done) begin
            phase_sub <= 1'b0;
            unit_started <= 1'b0;
            if (seed_loaded) begin
              state <= SPECTRUM;
              phase_spec <= 1'b1;
            end else begin
              state <= REPORT;
              beat <= 2'd0;
              spectrum_end <= 1'b1;
            end
          end
        end
        SPECTRUM: begin
          if (!unit_started) begin
            spec_start <= 1'b1;
            unit_started <= 1'b1;
          end
          if (spec_done) begin
            phase_spec <= 1'b0;
            state <= REPORT;
            beat <= 2'd0;
            spectrum_end <= 1'b1;
          end
        end
        REPORT: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CELL INFORMATION
  fpe_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (active & (state == IDLE) & cell_valid & ~cell_pop),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_partial <= cell_partial;
    proc_half <= cell_half;
    info_index <= cell_index;
    info_reps <= cell_reps;
    info_e_in <= cell_partial ? 4'd0 : cell_e_in;
    cov_n <= cell_n;
    info_window <= cell_window;
    info_iterations <= cell_iterations;
    info_comb <= cell_comb;
    info_threshold <= cell_threshold;
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (state == IDLE) begin
        info_e_cov <= 5'd0;
        info_no_seed <= 1'b0;
      end else if (state == COVARIANCE && cov_done) begin
        info_e_cov <= cov_e_cov;
      end else if (state == SUBSPACE && sub_done) begin
        info_no_seed <= ~seed_loaded;
      end
    end
  end

  assign cov_e_in = info_e_in;
  assign sub_iterations = info_iterations;
  assign spec_v_bank = sub_v_bank;
  assign spec_window = info_window;
  assign spec_threshold = info_threshold;
  assign release_half = proc_half;

  // REPORT BEATS
  // The dropped count joins the header on its way out, so it is the count when the header is taken.
  logic        spectrum_ran;
  logic [63:0] beat_data;
  logic        wr_header;

  assign spectrum_ran = ~info_partial & ~info_no_seed;

  // Number of peaks that beats 2 and 3 report as valid, 0 to 4, for the header.
  logic [2:0]  peak_count;

  always_comb begin
    peak_count = 3'd0;
    for (int p = 0; p < 4; p++)
      peak_count = peak_count + {2'd0, spec_peak_valid[p]};
  end

  always_comb begin
    beat_data = 64'd0;
    case (beat)
      2'd0: begin
        beat_data[61:56] = info_index;
        beat_data[54] = spectrum_ran & ~spec_first_found;
        beat_data[53] = info_no_seed;
        beat_data[52] = info_partial;
        beat_data[51:48] = info_e_in;
        beat_data[47:43] = info_e_cov;
        beat_data[42:37] = info_reps;
        beat_data[36:33] = info_comb;
        beat_data[32:25] = info_window;
        beat_data[24:21] = info_iterations;
        if (spectrum_ran)
          beat_data[18:16] = peak_count;
      end
      2'd1: begin
        beat_data[63:62] = 2'd1;
        if (spectrum_ran & spec_first_found) begin
          beat_data[61] = 1'b1;
          beat_data[60:53] = spec_first_delay;
          beat_data[52:33] = spec_first_energy;
        end
      end
      default: begin
        beat_data[63:62] = beat;
        if (spectrum_ran & spec_peak_valid[2 * beat[0]]) begin
          beat_data[61] = 1'b1;
          beat_data[60:53] = spec_peak_delay[16 * beat[0] +: 8];
          beat_data[52:33] = spec_peak_energy[40 * beat[0] +: 20];
        end
        if (spectrum_ran & spec_peak_valid[2 * beat[0] + 1]) begin
          beat_data[30] = 1'b1;
          beat_data[29:22] = spec_peak_delay[16 * beat[0] + 8 +: 8];
          beat_data[21:2] = spec_peak_energy[40 * beat[0] + 20 +: 20];
        end
      end
    endcase
  end

  logic [63:0] wr_word;
  logic        wr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      wr_header <= 1'b0;
    end else if (active) begin
      wr_valid <= (state == REPORT);
      wr_last <= (state == REPORT) & (beat == 2'd3);
      wr_header <= (state == REPORT) & (beat == 2'd0);
    end
  end

  fpe_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (active & (state == REPORT)),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_word <= beat_data;
  end

  assign wr_data = {wr_word[63:16], wr_header ? dropped : wr_word[15:0]};
  assign header_written = wr_valid & wr_header;

  // LANE MULTIPLEXER
  always_comb begin
    lane_valid = (phase_cov & cov_lane_valid) | (phase_sub & sub_lane_valid) | (phase_spec & spec_lane_valid);
    lane_op = ({2{phase_cov}} & cov_lane_op) | ({2{phase_sub}} & sub_lane_op) | ({2{phase_spec}} & spec_lane_op);
    lane_acc = ({2{phase_cov}} & cov_lane_acc) | ({2{phase_sub}} & sub_lane_acc) | ({2{phase_spec}} & spec_lane_acc);
    lane_clear = (phase_cov & cov_lane_clear) | (phase_sub & sub_lane_clear) | (phase_spec & spec_lane_clear);
    lane_local = ({2{phase_cov}} & cov_lane_local) | ({2{phase_sub}} & sub_lane_local) | ({2{phase_spec}} & spec_lane_local);
    lane_cov_offset = ({3{phase_cov}} & cov_lane_cov_offset) | ({3{phase_sub}} & sub_lane_cov_offset)
                    | ({3{phase_spec}} & spec_lane_cov_offset);
    lane_phasor_start = (phase_cov & cov_lane_phasor_start) | (phase_sub & sub_lane_phasor_start)
                      | (phase_spec & spec_lane_phasor_start);
    lane_bcast = ({32{phase_cov}} & cov_lane_bcast) | ({32{phase_sub}} & sub_lane_bcast) | ({32{phase_spec}} & spec_lane_bcast);
    lane_chain = ({32{phase_cov}} & cov_lane_chain) | ({32{phase_sub}} & sub_lane_chain) | ({32{phase_spec}} & spec_lane_chain);
    lane_drain_lane = ({4{phase_cov}} & cov_drain_lane) | ({4{phase_sub}} & sub_drain_lane) | ({4{phase_spec}} & spec_drain_lane);
    lane_drain_acc = ({2{phase_cov}} & cov_drain_acc) | ({2{phase_sub}} & sub_drain_acc) | ({2{phase_spec}} & spec_drain_acc);
  end

  // ACC BANKS
  // The covariance builder reads the processing half until it releases it, and the accumulator
  // has the other one.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (half_owned && proc_half == h[0]) begin
        acc_ram_ce[2 * h] = cov_acc_rd_ce[0];
        acc_ram_ce[2 * h + 1] = cov_acc_rd_ce[1];
        acc_ram_we[2 * h] = 1'b0;
        acc_ram_we[2 * h + 1] = 1'b0;
        acc_ram_addr[16 * h +: 8] = cov_acc_rd_addr0;
        acc_ram_addr[16 * h + 8 +: 8] = cov_acc_rd_addr1;
      end else begin
        acc_ram_ce[2 * h] = acc_req_ce & (acc_req_half == h[0]);
        acc_ram_ce[2 * h + 1] = acc_req_ce & (acc_req_half == h[0]);
        acc_ram_we[2 * h] = acc_req_we;
        acc_ram_we[2 * h + 1] = acc_req_we;
        acc_ram_addr[16 * h +: 8] = acc_req_addr;
        acc_ram_addr[16 * h + 8 +: 8] = acc_req_addr;
      end
      acc_ram_wdata[256 * h +: 128] = acc_req_wdata0;
      acc_ram_wdata[256 * h + 128 +: 128] = acc_req_wdata1;
    end
  end

  // The read data select has a copy of the half for every 32 bits, to keep its fanout low.
  logic [7:0] data_half;

  always_ff @(posedge info_clk) begin
    data_half <= {8{cell_half}};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cov_acc_rd_data0[32 * k +: 32] = data_half[k] ? acc_ram_rdata[256 + 32 * k +: 32] : acc_ram_rdata[32 * k +: 32];
      cov_acc_rd_data1[32 * k +: 32] = data_half[k + 4] ? acc_ram_rdata[384 + 32 * k +: 32] : acc_ram_rdata[128 + 32 * k +: 32];
    end
  end

  // COV BANKS
  always_comb begin
    if (phase_cov) begin
      cov_ram_ce = cov_we;
      cov_ram_we = cov_we;
      cov_ram_addr = cov_addr;
    end else begin
      cov_ram_ce = sub_cov_rd_ce;
      cov_ram_we = 8'd0;
      cov_ram_addr = sub_cov_rd_addr;
    end
  end

  assign cov_ram_wdata = cov_wdata;

  // SUB BANKS
  always_comb begin
    if (phase_spec) begin
      sub_ram_ce = spec_sub_ce;
      sub_ram_we = 2'd0;
      sub_ram_addr0 = spec_sub_addr0;
      sub_ram_addr1 = spec_sub_addr1;
    end else begin
      sub_ram_ce = sub_sub_ce;
      sub_ram_we = sub_sub_we;
      sub_ram_addr0 = sub_sub_addr0;
      sub_ram_addr1 = sub_sub_addr1;
    end
  end

  assign sub_ram_wdata0 = sub_sub_wdata0;
  assign sub_ram_wdata1 = sub_sub_wdata1;

  // SEED TABLE
  always_comb begin
    if (phase_spec) begin
      seed_ram_ce = spec_seed_ce;
      seed_ram_we = 1'b0;
      seed_ram_addr = spec_seed_addr;
    end else begin
      seed_ram_ce = seed_wr_ce;
      seed_ram_we = 1'b1;
      seed_ram_addr = seed_wr_addr;
    end
  end

  assign seed_ram_wdata = seed_wr_data;

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      if (phase_spec) begin
        assert (!seed_wr_ce) else $error("seed write while the spectrum runs");
      end
      if (half_owned) begin
        assert (!(acc_req_ce && acc_req_half == proc_half)) else $error("accumulator request to the processing half");
        assert (phase_cov) else $error("processing half held outside the covariance phase");
      end
      if (!half_owned) begin
        assert (cov_acc_rd_ce == 2'b00) else $error("covariance reads a half it released");
      end
      assert ($onehot0({phase_cov, phase_sub, phase_spec})) else $error("two phases at once");
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> $stable(state) && $stable(beat))
    else $error("state moved under a stall");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> $stable(wr_valid) && $stable(wr_data[63:16]))
    else $error("report write moved under a stall");

endmodule
