// Unit testbench of fpe_subspace with the SRAM wrappers and a behavioural lane array.
module tb_fpe_subspace;

  parameter int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall_next = 1'b0;
  logic start = 1'b0;
  logic [3:0] iterations = 4'd8;

  always #1 clk = ~clk;

  // DEVICE
  logic         done;
  logic         v_bank;
  logic [7:0]   cov_rd_ce;
  logic [55:0]  cov_rd_addr;
  logic [1:0]   sub_ce;
  logic [1:0]   sub_we;
  logic [6:0]   sub_addr0;
  logic [6:0]   sub_addr1;
  logic [63:0]  sub_wdata0;
  logic [63:0]  sub_wdata1;
  logic [63:0]  sub_rdata0;
  logic [63:0]  sub_rdata1;
  logic         lane_valid;
  logic [1:0]   lane_op;
  logic [1:0]   lane_acc;
  logic         lane_clear;
  logic [1:0]   lane_local;
  logic [2:0]   lane_cov_offset;
  logic         lane_phasor_start;
  logic [31:0]  lane_bcast;
  logic [31:0]  lane_chain;
  logic [3:0]   drain_lane;
  logic [1:0]   drain_acc;
  logic [79:0]  drain_data;
  logic [63:0]  cov_rdata [8];
  logic [383:0] cov_data;

  fpe_subspace #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall_next        (stall_next),
    .scan_en           (1'b0),
    .start             (start),
    .cfg_iterations    (iterations),
    .done              (done),
    .v_bank            (v_bank),
    .cov_rd_ce         (cov_rd_ce),
    .cov_rd_addr       (cov_rd_addr),
    .sub_ce            (sub_ce),
    .sub_we            (sub_we),
    .sub_addr0         (sub_addr0),
    .sub_addr1         (sub_addr1),
    .sub_wdata0        (sub_wdata0),
    .sub_wdata1        (sub_wdata1),
    .sub_rdata0        (sub_rdata0),
    .sub_rdata1        (sub_rdata1),
    .lane_valid        (lane_valid),
    .lane_op           (lane_op),
    .lane_acc          (lane_acc),
    .lane_clear        (lane_clear),
    .lane_local        (lane_local),
    .lane_cov_offset   (lane_cov_offset),
    .lane_phasor_start (lane_phasor_start),
    .lane_bcast        (lane_bcast),
    .lane_chain        (lane_chain),
    .drain_lane        (drain_lane),
    .drain_acc         (drain_acc),
    .drain_data        (drain_data)
  );

  // MEMORIES
  logic [63:0] cov_image [1024];

  for (genvar bank = 0; bank < 8; bank++) begin : g_cov
    fpe_sram_128x64 u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall_next (stall_next),
      .scan_en    (1'b0),
      .req_ce     (cov_rd_ce[bank]),
      .req_we     (1'b0),
      .req_addr   (cov_rd_addr[7*bank +: 7]),
      .req_wdata  ('0),
      .rdata      (cov_rdata[bank])
    );

    assign cov_data[48*bank +: 48] = cov_rdata[bank][47:0];

    initial begin
      #1;
      for (int word = 0; word < 128; word++) begin
        u_ram.u_macro.memory[word] = cov_image[128*bank + word];
      end
    end
  end

  fpe_sram_128x64 u_sub0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .scan_en    (1'b0),
    .req_ce     (sub_ce[0]),
    .req_we     (sub_we[0]),
    .req_addr   (sub_addr0),
    .req_wdata  (sub_wdata0),
    .rdata      (sub_rdata0)
  );

  fpe_sram_128x64 u_sub1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .scan_en    (1'b0),
    .req_ce     (sub_ce[1]),
    .req_we     (sub_we[1]),
    .req_addr   (sub_addr1),
    .req_wdata  (sub_wdata1),
    .rdata      (sub_rdata1)
  );

  initial begin
    #1;
    for (int word = 0; word < 128; word++) begin
      u_sub0.u_macro.memory[word] = {$urandom, $urandom};
      u_sub1.u_macro.memory[word] = {$urandom, $urandom};
    end
  end

  // LANES
  subspace_lanes_model #(.LANES(LANES)) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall_next      (stall_next),
    .ctrl_valid      (lane_valid),
    .ctrl_op         (lane_op),
    .ctrl_acc        (lane_acc),
    .ctrl_clear      (lane_clear),
    .ctrl_local      (lane_local),
    .ctrl_cov_offset (lane_cov_offset),
    .bcast_data      (lane_bcast),
    .cov_data        (cov_data),
    .drain_lane      (drain_lane),
    .drain_acc       (drain_acc),
    .drain_data      (drain_data)
  );

  // STALLS
  // Mode 1 gives single-cycle stalls at random offsets and, rarely, one of
  // 100 to 400 cycles.
  int stall_mode = 0;
  int stall_left = 0;

  always_ff @(posedge clk) begin
    if (stall_mode != 0 && rst_n) begin
      if (stall_left > 0) begin
        stall_next <= 1'b1;
        stall_left <= stall_left - 1;
      end else if ($urandom_range(0, 999) < 4) begin
        stall_next <= 1'b1;
        stall_left <= $urandom_range(99, 399);
      end else begin
        stall_next <= ($urandom_range(0, 99) < 12);
      end
    end else begin
      stall_next <= 1'b0;
    end
  end

  // RESULTS
  // After each Gram-Schmidt of a product the subspace in bank 0, the pass
  // exponents and the dropped columns are written out for the Python check, and
  // after the probe the final subspace and the columns it drops.
  localparam int PASSES = (32 + 4 * ((LANES < 8) ? LANES : 8) - 1) / (4 * ((LANES < 8) ? LANES : 8));

  int out_file;
  int iteration_count = 0;
  longint cycles = 0;
  longint active_cycles = 0;
  logic counting = 1'b0;

  always_ff @(posedge clk) begin
    if (counting) begin
      cycles <= cycles + 1;
      if (!dut.stall_q) begin
        active_cycles <= active_cycles + 1;
      end
    end
    if (rst_n && !dut.stall_q && (dut.product_start || dut.gs_start || dut.u_gs.done)) begin
      $display("PHASE %s at active cycle %0d",
               dut.product_start ? "product" : dut.gs_start ? "gram-schmidt" : "end", active_cycles);
    end
    if (rst_n && !dut.stall_q && dut.u_gs.done && !dut.probing) begin
      $fdisplay(out_file, "iteration %0d", iteration_count);
      for (int word = 0; word < 64; word++) begin
        $fdisplay(out_file, "%016h", u_sub0.u_macro.memory[word]);
      end
      $fwrite(out_file, "exponents");
      for (int column = 0; column < 4; column++) begin
        for (int pass = 0; pass < PASSES; pass++) begin
          $fwrite(out_file, " %0d", dut.pass_exponent[2*column + pass]);
        end
      end
      $fwrite(out_file, "\ndropped");
      for (int column = 0; column < 4; column++) begin
        $fwrite(out_file, " %0d", dut.dropped[column]);
      end
      $fwrite(out_file, "\n");
      iteration_count <= iteration_count + 1;
    end
  end

  initial begin
    string case_file;
    string out_name;
    int timeout;
    if (!$value$plusargs("cov=%s", case_file)) begin
      $fatal(1, "no +cov= file");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out= file");
    end
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("stall=%d", stall_mode));
    $readmemh(case_file, cov_image);
    out_file = $fopen(out_name, "w");

    // Stimulus changes at the falling edge, away from the design's edge.
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    start = 1'b1;
    counting = 1'b1;
    do begin
      @(negedge clk);
    end while (dut.state == 0);
    start = 1'b0;

    timeout = 0;
    while (!(done && !dut.stall_q)) begin
      @(negedge clk);
      timeout++;
      if (timeout > 400000) begin
        $fatal(1, "timeout");
      end
    end
    counting = 1'b0;
    @(negedge clk);
    $fdisplay(out_file, "final");
    for (int word = 0; word < 64; word++) begin
      $fdisplay(out_file, "%016h", u_sub0.u_macro.memory[word]);
    end
    $fwrite(out_file, "dropped");
    for (int column = 0; column < 4; column++) begin
      $fwrite(out_file, " %0d", dut.dropped[column]);
    end
    $fwrite(out_file, "\n");
    $fdisplay(out_file, "done v_bank %0d", v_bank);
    $fclose(out_file);
    $display("CYCLES lanes=%0d iterations=%0d active=%0d total=%0d", LANES, iterations,
             active_cycles, cycles);
    $finish;
  end

endmodule
