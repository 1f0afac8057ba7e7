// Peak rules over the energy stream, in search order.
module fpe_spectrum_peaks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        clear,          // start of a spectrum
  input  logic [7:0]  window,
  input  logic [19:0] threshold,
  input  logic        energy_valid,
  input  logic [19:0] energy,
  output logic        finished,       // position 255 taken
  output logic        first_found,
  output logic [7:0]  first_delay,
  output logic [19:0] first_energy,
  output logic [3:0]  peak_valid,
  output logic [31:0] peak_delay,
  output logic [79:0] peak_energy
);

  logic        active;
  logic        take;
  logic [8:0]  position;           // 256 once the window is complete
  logic [7:0]  delay;
  logic [19:0] previous;
  logic        pending;            // a rise not yet followed by a fall
  logic [7:0]  candidate_delay;
  logic [19:0] candidate_energy;
  logic        candidate_above;
  logic [2:0]  peak_count;
  logic        rise;
  logic        fall;
  logic        record_first;
  logic [3:0]  record_peak;
  logic        stream_clk;
  logic        first_clk;
  logic [3:0]  peak_clk;

  assign active = !stall_q;
  assign take   = energy_valid & active;

  // RISE AND FALL
  // The candidate stays through a plateau and is confirmed by the first
  // lower energy, so a plateau counts once at its first position.
  assign rise = (position != 9'd0) && (energy > previous);
  assign fall = pending && (energy < candidate_energy);

  assign record_first = take & fall & candidate_above & !first_found;
  for (genvar slot = 0; slot < 4; slot++) begin : g_record
    assign record_peak[slot] = take & fall & (peak_count == 3'(slot));
  end

  // POSITION AND CANDIDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= 9'd0;
      pending    <= 1'b0;
      peak_count <= 3'd0;
      finished   <= 1'b0;
    end else if (active) begin
      finished <= take && (position == 9'd255);
      if (clear) begin
        position   <= 9'd0;
        pending    <= 1'b0;
        peak_count <= 3'd0;
      end else if (take) begin
        position <= position + 9'd1;
        if (rise) begin
          pending <= (position != 9'd255);
        end else if (fall) begin
          pending <= 1'b0;
        end
        if (fall && peak_count != 3'd4) begin
          peak_count <= peak_count + 3'd1;
        end
      end
    end
  end

  fpe_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      ((take | clear) & active),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (clear) begin
      delay <= window;
    end else begin
      delay    <= delay + 8'd1;
      previous <= energy;
      if (rise) begin
        candidate_delay  <= delay;
        candidate_energy <= energy;
        candidate_above  <= (energy >= threshold);
      end
    end
  end

  // FIRST PATH
  fpe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (!rst_n | ((record_first | clear) & active)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n || clear) begin
      first_found  <= 1'b0;
      first_delay  <= 8'd0;
      first_energy <= 20'd0;
    end else begin
      first_found  <= 1'b1;
      first_delay  <= candidate_delay;
      first_energy <= candidate_energy;
    end
  end

  // FOUR EARLIEST PEAKS
  for (genvar slot = 0; slot < 4; slot++) begin : g_peak
    fpe_clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (!rst_n | ((record_peak[slot] | clear) & active)),
      .test_enable (scan_en),
      .gated_clk   (peak_clk[slot])
    );

    logic        slot_valid;
    logic [7:0]  slot_delay;
    logic [19:0] slot_energy;

    always_ff @(posedge peak_clk[slot]) begin
      if (!rst_n || clear) begin
        slot_valid  <= 1'b0;
        slot_delay  <= 8'd0;
        slot_energy <= 20'd0;
      end else begin
        slot_valid  <= 1'b1;
        slot_delay  <= candidate_delay;
        slot_energy <= candidate_energy;
      end
    end

    assign peak_valid[slot]           = slot_valid;
    assign peak_delay[8*slot +: 8]    = slot_delay;
    assign peak_energy[20*slot +: 20] = slot_energy;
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
      assert (!(take && position == 9'd256))
        else $error("fpe_spectrum_peaks: energy beyond position 255");
      assert (!(take && clear))
        else $error("fpe_spectrum_peaks: energy in the start cycle");
    end
  end

endmodule
