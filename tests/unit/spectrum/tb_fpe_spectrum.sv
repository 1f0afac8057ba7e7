// Unit testbench of fpe_spectrum with behavioural lanes and SRAM wrappers.
`timescale 1ns / 1ps
`ifndef LANE_MODEL
`define LANE_MODEL spectrum_lanes_model
`endif
module tb_fpe_spectrum;

  parameter int LANES = 8;

  localparam int MAX_CASES = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stall_next = 1'b0;
  logic             stall_q;
  logic             start = 1'b0;
  logic             v_bank = 1'b0;
  logic [7:0]       cfg_window = 8'd0;
  logic [19:0]      cfg_threshold = 20'd0;
  logic             done;
  logic             first_found;
  logic [7:0]       first_delay;
  logic [19:0]      first_energy;
  logic [3:0]       peak_valid;
  logic [31:0]      peak_delay;
  logic [79:0]      peak_energy;
  logic [1:0]       sub_ce;
  logic [6:0]       sub_addr0;
  logic [6:0]       sub_addr1;
  logic [63:0]      sub_rdata0;
  logic [63:0]      sub_rdata1;
  logic             seed_ce;
  logic [7:0]       seed_addr;
  logic [31:0]      seed_rdata;
  logic [LANES-1:0] lane_seed_we;
  logic [31:0]      lane_seed_data;
  logic             lane_valid;
  logic [1:0]       lane_op;
  logic [1:0]       lane_acc;
  logic             lane_clear;
  logic [1:0]       lane_local;
  logic [2:0]       lane_cov_offset;
  logic             lane_phasor_start;
  logic [31:0]      lane_bcast;
  logic [31:0]      lane_chain;
  logic [3:0]       drain_lane;
  logic [1:0]       drain_acc;
  logic [79:0]      drain_data;

  always #1 clk = !clk;

  // UNIT AND STAND-INS
  fpe_spectrum #(.LANES(LANES)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall_next        (stall_next),
    .scan_en           (1'b0),
    .start             (start),
    .v_bank            (v_bank),
    .cfg_window        (cfg_window),
    .cfg_threshold     (cfg_threshold),
    .done              (done),
    .first_found       (first_found),
    .first_delay       (first_delay),
    .first_energy      (first_energy),
    .peak_valid        (peak_valid),
    .peak_delay        (peak_delay),
    .peak_energy       (peak_energy),
    .sub_ce            (sub_ce),
    .sub_addr0         (sub_addr0),
    .sub_addr1         (sub_addr1),
    .sub_rdata0        (sub_rdata0),
    .sub_rdata1        (sub_rdata1),
    .seed_ce           (seed_ce),
    .seed_addr         (seed_addr),
    .seed_rdata        (seed_rdata),
    .lane_seed_we      (lane_seed_we),
    .lane_seed_data    (lane_seed_data),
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

  fpe_sram_128x64 u_sub0 (
    .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
    .req_ce (sub_ce[0]), .req_we (1'b0), .req_addr (sub_addr0), .req_wdata (64'd0),
    .rdata (sub_rdata0)
  );

  fpe_sram_128x64 u_sub1 (
    .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
    .req_ce (sub_ce[1]), .req_we (1'b0), .req_addr (sub_addr1), .req_wdata (64'd0),
    .rdata (sub_rdata1)
  );

  fpe_sram_256x32 u_seed (
    .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
    .req_ce (seed_ce), .req_we (1'b0), .req_addr (seed_addr), .req_wdata (32'd0),
    .rdata (seed_rdata)
  );

  `LANE_MODEL #(.LANES(LANES)) u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall_next        (stall_next),
    .ctrl_valid        (lane_valid),
    .ctrl_op           (lane_op),
    .ctrl_acc          (lane_acc),
    .ctrl_clear        (lane_clear),
    .ctrl_local        (lane_local),
    .ctrl_phasor_start (lane_phasor_start),
    .bcast_data        (lane_bcast),
    .seed_we           (lane_seed_we),
    .seed_data         (lane_seed_data),
    .drain_lane        (drain_lane),
    .drain_acc         (drain_acc),
    .drain_strobe      (u_dut.drain_valid[0]),
    .drain_data        (drain_data)
  );

  // CASES
  logic [63:0] sub_words [MAX_CASES * 256];
  logic [31:0] seed_words [MAX_CASES * 256];
  logic [19:0] energy_words [MAX_CASES * 256];
  logic [31:0] config_words [MAX_CASES * 32];

  // STALLS
  bit     stalls_on = 1'b0;
  int     stall_left = 0;
  int     stall_count = 0;
  int     long_stalls = 0;

  always_ff @(posedge clk) begin
    stall_q <= rst_n ? stall_next : 1'b0;
  end

  // The bench drives its inputs at the falling edge, clear of the design's edge.
  always @(negedge clk) begin
    if (!stalls_on) begin
      stall_next <= 1'b0;
    end else if (stall_left > 0) begin
      stall_next <= 1'b1;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < 3) begin
      int pick;
      int length;
      pick = $urandom_range(99);
      if (pick < 55) length = 1;
      else if (pick < 90) length = $urandom_range(10, 2);
      else length = $urandom_range(400, 100);
      stall_next  <= 1'b1;
      stall_left  <= length - 1;
      stall_count <= stall_count + 1;
      if (length >= 100) long_stalls <= long_stalls + 1;
    end else begin
      stall_next <= 1'b0;
    end
  end

  // ENERGY MONITOR
  logic [19:0] seen [256];
  int          seen_count;
  longint      active_cycles;
  bit          running = 1'b0;

  always @(negedge clk) begin
    if (running && !stall_q) begin
      active_cycles <= active_cycles + 1;
      if (u_dut.energy_valid) begin
        if (seen_count < 256) seen[seen_count] <= u_dut.energy;
        seen_count <= seen_count + 1;
      end
    end
  end

  int errors = 0;

  task automatic check(input string what, input longint got, input longint want, input int index);
    if (got != want) begin
      errors++;
      if (errors <= 20) $display("FAIL case %0d %s: got %0d, expected %0d", index, what, got, want);
    end
  endtask

  task automatic run_case(input int index, input bit with_stalls, output longint cycles);
    for (int word = 0; word < 128; word++) begin
      u_sub0.u_macro.memory[word] = sub_words[index * 256 + word];
      u_sub1.u_macro.memory[word] = sub_words[index * 256 + 128 + word];
    end
    for (int word = 0; word < 256; word++) u_seed.u_macro.memory[word] = seed_words[index * 256 + word];
    @(negedge clk);
    v_bank        <= config_words[index * 32][0];
    cfg_window    <= config_words[index * 32 + 1][7:0];
    cfg_threshold <= config_words[index * 32 + 2][19:0];
    stalls_on     <= with_stalls;
    seen_count    <= 0;
    active_cycles <= 0;
    repeat ($urandom_range(7, 1)) @(negedge clk);

    // Like the sequencer's register, start stays until an active cycle takes it.
    start   = 1'b1;
    running = 1'b1;
    while (stall_q) @(negedge clk);
    @(negedge clk);
    start = 1'b0;
    while (!(done && !stall_q)) @(negedge clk);
    running   <= 1'b0;
    stalls_on <= 1'b0;
    cycles = active_cycles;
    repeat (3) @(negedge clk);

    check("energy count", seen_count, 256, index);
    for (int s = 0; s < 256; s++) begin
      if (seen[s] != energy_words[index * 256 + s]) begin
        errors++;
        if (errors <= 20)
          $display("FAIL case %0d E[%0d] = %0d, expected %0d", index, s, seen[s],
                   energy_words[index * 256 + s]);
      end
    end
    check("first_found", first_found, config_words[index * 32 + 3], index);
    check("first_delay", first_delay, config_words[index * 32 + 4], index);
    check("first_energy", first_energy, config_words[index * 32 + 5], index);
    for (int q = 0; q < 4; q++) begin
      check($sformatf("peak %0d valid", q), peak_valid[q], config_words[index * 32 + 6 + 3 * q], index);
      check($sformatf("peak %0d delay", q), peak_delay[8 * q +: 8], config_words[index * 32 + 7 + 3 * q], index);
      check($sformatf("peak %0d energy", q), peak_energy[20 * q +: 20], config_words[index * 32 + 8 + 3 * q], index);
    end
  endtask

  initial begin
    string  folder;
    int     cases;
    int     file;
    longint plain_cycles;
    longint stalled_cycles;
    longint budget;

    if (!$value$plusargs("cases=%s", folder)) folder = "cases";
    file = $fopen({folder, "/spectrum_count.txt"}, "r");
    if (file == 0) $fatal(1, "no cases in %s", folder);
    void'($fscanf(file, "%d", cases));
    $fclose(file);
    $readmemh({folder, "/spectrum_sub.hex"}, sub_words);
    $readmemh({folder, "/spectrum_seed.hex"}, seed_words);
    $readmemh({folder, "/spectrum_energy.hex"}, energy_words);
    $readmemh({folder, "/spectrum_config.hex"}, config_words);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    budget = (4400 * 8 + LANES - 1) / LANES;
    for (int index = 0; index < cases; index++) begin
      run_case(index, 1'b0, plain_cycles);
      run_case(index, 1'b1, stalled_cycles);
      check("active cycles with stalls", stalled_cycles, plain_cycles, index);
      if (index == 0) begin
        $display("LANES %0d: %0d cycles from start to done, budget %0d", LANES, plain_cycles, budget);
        check("cycle budget", plain_cycles > budget, 0, index);
      end
    end
    $display("%0d stalls, %0d of them 100 cycles or longer", stall_count, long_stalls);
    if (errors == 0) begin
      $display("PASS fpe_spectrum LANES %0d: %0d cases with and without stalls", LANES, cases);
      $finish;
    end else begin
      $fatal(1, "FAIL fpe_spectrum LANES %0d: %0d errors", LANES, errors);
    end
  end

endmodule
