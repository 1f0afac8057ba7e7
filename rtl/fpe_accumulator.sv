// Repetition sums of the open cell in the ACC buffer and the queue of closed cells.
module fpe_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall_next,
  input  logic         scan_en,

  // beat command from the decoder
  input  logic         cmd_sum,
  input  logic         cmd_first_rep,
  input  logic         cmd_last_rep,
  input  logic         cmd_last,
  input  logic         cmd_start,
  input  logic         cmd_close,
  input  logic [7:0]   cmd_addr,
  input  logic [127:0] cmd_data,
  input  logic [5:0]   cmd_cell,
  input  logic [5:0]   cmd_reps,
  input  logic [10:0]  cmd_n,
  input  logic [7:0]   cmd_window,
  input  logic [3:0]   cmd_iterations,
  input  logic [3:0]   cmd_comb,
  input  logic [19:0]  cmd_threshold,

  // requests to both banks of one ACC half
  output logic         acc_req_ce,
  output logic         acc_req_we,
  output logic         acc_req_half,
  output logic [7:0]   acc_req_addr,
  output logic [127:0] acc_req_wdata0,
  output logic [127:0] acc_req_wdata1,
  input  logic [127:0] acc_rdata_0,      // u_acc_ram_0 to 3
  input  logic [127:0] acc_rdata_1,
  input  logic [127:0] acc_rdata_2,
  input  logic [127:0] acc_rdata_3,

  // queue head to the sequencer
  output logic         cell_valid,
  output logic         cell_partial,
  output logic         cell_half,
  output logic [5:0]   cell_index,
  output logic [5:0]   cell_reps,
  output logic [3:0]   cell_e_in,
  output logic [10:0]  cell_n,
  output logic [7:0]   cell_window,
  output logic [3:0]   cell_iterations,
  output logic [3:0]   cell_comb,
  output logic [19:0]  cell_threshold,
  input  logic         cell_pop,
  input  logic         half_release,     // the processing half is free again
  input  logic         release_half
);

  localparam int DEPTH = 4;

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

  // HALF STATE
  logic [1:0] half_busy;
  logic       sum_half;         // half of the open cell
  logic       start_half;
  logic       free_half;        // half 0 unless it is busy

  assign free_half = half_busy[0];
  assign start_half = cmd_close ? sum_half : free_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      sum_half <= 1'b0;
    end else if (active) begin
      if (cmd_start) begin
        sum_half <= start_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (cmd_start && start_half == h[0]) begin
          half_busy[h] <= 1'b1;
        end else if (cmd_close && !cmd_start && sum_half == h[0]) begin
          half_busy[h] <= 1'b0;
        end else if (half_release && release_half == h[0]) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  // QUEUE
  // An entry is reserved when its cell closes, in order, and becomes ready once the
  // last sums are written and the exponent is known.
  typedef struct packed {
    logic        partial;
    logic        half;
    logic [5:0]  index;
    logic [5:0]  reps;
    logic [10:0] n;
    logic [7:0]  window;
    logic [3:0]  iterations;
    logic [3:0]  comb;
    logic [19:0] threshold;
  } info_t;

  logic [DEPTH-1:0] entry_ready;
  info_t            entry_info [DEPTH];
  logic [3:0]       entry_e_in [DEPTH];
  info_t            push_info;
  info_t            head;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             push;
  logic             finish;
  logic [1:0]       finish_ptr;
  logic [3:0]       finish_e_in;

  assign push = active & (cmd_close | cmd_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else if (active) begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (cell_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, cell_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else if (active) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (finish && finish_ptr == e[1:0]) begin
          entry_ready[e] <= 1'b1;
        end else if (cell_pop && read_ptr == e[1:0]) begin
          entry_ready[e] <= 1'b0;
        end
      end
    end
  end

  assign push_info.partial = cmd_close;
  assign push_info.half = sum_half;
  assign push_info.index = cmd_cell;
  assign push_info.reps = cmd_reps;
  assign push_info.n = cmd_n;
  assign push_info.window = cmd_window;
  assign push_info.iterations = cmd_iterations;
  assign push_info.comb = cmd_comb;
  assign push_info.threshold = cmd_threshold;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clk;
    info_t info;

    fpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      info <= push_info;
    end

    assign entry_info[e] = info;
  end

  always_ff @(posedge clk) begin
    if (active & finish) begin
      entry_e_in[finish_ptr] <= finish_e_in;
    end
  end

  assign head = entry_info[read_ptr];
  assign cell_valid = entry_ready[read_ptr];
  assign cell_partial = head.partial;
  assign cell_half = head.half;
  assign cell_index = head.index;
  assign cell_reps = head.reps;
  assign cell_e_in = entry_e_in[read_ptr];
  assign cell_n = head.n;
  assign cell_window = head.window;
  assign cell_iterations = head.iterations;
  assign cell_comb = head.comb;
  assign cell_threshold = head.threshold;

  // PIPELINE FLAGS
  // Stage 3 presents the read, stage 5 has the old sums in the bank output registers and
  // stage 6 presents the write. Stages 7 and 8 finish the exponent.
  typedef struct packed {
    logic       sum;
    logic       first_rep;
    logic       last_rep;
    logic       last;
    logic       start;
    logic       close;
    logic [1:0] entry;
  } stage_t;

  stage_t stage3;
  stage_t stage4;
  stage_t stage5;
  stage_t stage6;
  stage_t stage7;
  stage_t stage8;
  stage_t stage2;

  assign stage2.sum = cmd_sum;
  assign stage2.first_rep = cmd_first_rep;
  assign stage2.last_rep = cmd_last_rep;
  assign stage2.last = cmd_last;
  assign stage2.start = cmd_start;
  assign stage2.close = cmd_close;
  assign stage2.entry = write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
      stage7 <= '0;
      stage8 <= '0;
    end else if (active) begin
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
      stage7 <= stage6;
      stage8 <= stage7;
    end
  end

  // Word address and half of a beat, up to its write.
  logic       half2;
  logic       half3;
  logic       half4;
  logic       half5;
  logic [7:0] addr3;
  logic [7:0] addr4;
  logic [7:0] addr5;

  assign half2 = cmd_start ? start_half : sum_half;

  always_ff @(posedge clk) begin
    if (active) begin
      half3 <= half2;
      half4 <= half3;
      half5 <= half4;
      addr3 <= cmd_addr;
      addr4 <= addr3;
      addr5 <= addr4;
    end
  end

  // BEAT DATA DELAY
  logic [127:0] data3;
  logic [127:0] data4;
  logic [127:0] data5;
  logic         data3_clk;
  logic         data4_clk;
  logic         data5_clk;

  fpe_clock_gate u_data3_gate (
    .clk         (clk),
    .enable      (active & cmd_sum),
    .test_enable (scan_en),
    .gated_clk   (data3_clk)
  );

  fpe_clock_gate u_data4_gate (
    .clk         (clk),
    .enable      (active & stage3.sum),
    .test_enable (scan_en),
    .gated_clk   (data4_clk)
  );

  fpe_clock_gate u_data5_gate (
    .clk         (clk),
    .enable      (active & stage4.sum),
    .test_enable (scan_en),
    .gated_clk   (data5_clk)
  );

  always_ff @(posedge data3_clk) begin
    data3 <= cmd_data;
  end

  always_ff @(posedge data4_clk) begin
    data4 <= data3;
  end

  always_ff @(posedge data5_clk) begin
    data5 <= data4;
  end

  // SUMS
  logic [127:0] old0;
  logic [127:0] old1;
  logic [23:0]  new_part [8];

  // The half select fans out to 256 multiplexers ahead of the adders, so each part has its own
  // pair of copies. A first repetition selects neither half and adds to zero.
  logic [7:0] select_low;
  logic [7:0] select_high;

  always_ff @(posedge clk) begin
    if (active) begin
      select_low <= {8{~half4 & ~stage4.first_rep}};
      select_high <= {8{half4 & ~stage4.first_rep}};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      old0[24 * p +: 24] = (acc_rdata_0[24 * p +: 24] & {24{select_low[p]}})
                         | (acc_rdata_2[24 * p +: 24] & {24{select_high[p]}});
      old1[24 * p +: 24] = (acc_rdata_1[24 * p +: 24] & {24{select_low[p + 4]}})
                         | (acc_rdata_3[24 * p +: 24] & {24{select_high[p + 4]}});
    end
    old0[127:96] = '0;
    old1[127:96] = '0;
  end

  // Part p is I (even p) or Q (odd p) of subcarrier k0 + p / 2.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic signed [15:0] x;
      logic signed [23:0] s;
      logic signed [24:0] total;
      x = data5[16 * p +: 16];
      if (p < 4) begin
        s = old0[24 * p +: 24];
      end else begin
        s = old1[24 * (p - 4) +: 24];
      end
      total = 25'(s) + 25'(x);
      if (total > 25'sd8388607) begin
        new_part[p] = 24'h7fffff;
      end else if (total < -25'sd8388608) begin
        new_part[p] = 24'h800000;
      end else begin
        new_part[p] = total[23:0];
      end
    end
  end

  // BANK REQUESTS
  // Reads come three active cycles after a take and writes six, and the decoder takes beats in
  // even active cycles only, so a read and a write never meet in one cycle.
  logic read_now;
  logic write_now;
  logic wdata_clk;

  assign read_now = cmd_sum & ~cmd_first_rep;
  assign write_now = stage5.sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req_ce <= 1'b0;
      acc_req_we <= 1'b0;
    end else if (active) begin
      acc_req_ce <= read_now | write_now;
      acc_req_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (active & (read_now | write_now)) begin
      if (write_now) begin
        acc_req_half <= half5;
        acc_req_addr <= addr5;
      end else begin
        acc_req_half <= half2;
        acc_req_addr <= cmd_addr;
      end
    end
  end

  fpe_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (active & write_now),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    acc_req_wdata0 <= {32'd0, new_part[3], new_part[2], new_part[1], new_part[0]};
    acc_req_wdata1 <= {32'd0, new_part[7], new_part[6], new_part[5], new_part[4]};
  end

  // LARGEST MAGNITUDE
  // The bit length of the largest |I| or |Q| equals that of the OR of all magnitudes. A part is
  // replaced by a value of the same bit length that needs no carry chain: x itself, or ~x for a
  // negative x, with one more bit where ~x is all ones from bit 0 up (x = -2^k).
  logic [23:0] cell_magnitude;

  function automatic logic [23:0] length_value(input logic [23:0] x);
    logic [23:0] ones;
    ones = x[23] ? ~x : x;
    if (x[23] && (&(ones[22:0] | ~ones[23:1]))) begin
      return {ones[22:0], 1'b1};
    end
    return ones;
  endfunction

  // The parts are registered apart and merged in stage 7, because the merge of eight after the
  // length rule does not fit one cycle.
  logic [7:0][23:0] part_length;
  logic             length_clk;
  logic [23:0]      beat_magnitude;

  fpe_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (active & stage6.sum & stage6.last_rep),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    for (int p = 0; p < 4; p++) begin
      part_length[p] <= length_value(acc_req_wdata0[24 * p +: 24]);
      part_length[p + 4] <= length_value(acc_req_wdata1[24 * p +: 24]);
    end
  end

  always_comb begin
    beat_magnitude = '0;
    for (int p = 0; p < 8; p++) begin
      beat_magnitude = beat_magnitude | part_length[p];
    end
  end

  always_ff @(posedge clk) begin
    if (active & stage7.sum) begin
      if (stage7.start) begin
        cell_magnitude <= stage7.last_rep ? beat_magnitude : 24'd0;
      end else if (stage7.last_rep) begin
        cell_magnitude <= cell_magnitude | beat_magnitude;
      end
    end
  end

  // FINISH
  logic [4:0] magnitude_length;

  // Only bits 13 up can give an exponent, so the length is taken from them alone. Synthesis then
  // drops the lower bits of every part however it treats the rest of the design.
  always_comb begin
    magnitude_length = 5'd0;
    for (int b = 13; b < 24; b++) begin
      if (cell_magnitude[b]) begin
        magnitude_length = 5'(b + 1);
      end
    end
  end

  assign finish = stage8.close | stage8.last;
  assign finish_ptr = stage8.entry;
  assign finish_e_in = (stage8.last && magnitude_length > 5'd13) ? 4'(magnitude_length - 5'd13) : 4'd0;

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      if (active) begin
        assert (!(read_now && write_now)) else $error("ACC read and write in one cycle");
        if (cmd_start) begin
          assert (cmd_close || half_busy != 2'b11) else $error("cell started with no free half");
        end
        if (push) begin
          assert (count < 3'(DEPTH) || cell_pop) else $error("cell queue overflow");
        end
        if (cell_pop) begin
          assert (cell_valid) else $error("pop of an empty queue");
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                   stall_q |=> $stable(acc_req_ce) && $stable(acc_req_we) && $stable(acc_req_addr))
    else $error("ACC request moved under a stall");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> $stable(stage5) && $stable(count))
    else $error("pipeline moved under a stall");

  // The input exponent is the smallest shift that brings the cell magnitude below 2^13, so no bit
  // of the magnitude under bit 13 can change it.
  input_exponent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                                   active && finish && stage8.last |->
                                   (cell_magnitude >> finish_e_in) < 24'd8192 &&
                                   (finish_e_in == 4'd0 || (cell_magnitude >> (finish_e_in - 4'd1)) >= 24'd8192))
    else $error("input exponent %0d does not fit the cell magnitude %h", finish_e_in, cell_magnitude);

endmodule
