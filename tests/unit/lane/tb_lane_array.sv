// Unit testbench of the lane array, replaying generated cases under random stalls.
module tb_lane_array;

  parameter int LANES = 8;
  localparam int VECTOR_BITS = 592;
  localparam int MAX_CYCLES = 16384;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // STIMULUS
  logic [VECTOR_BITS-1:0] vectors [MAX_CYCLES];
  logic [VECTOR_BITS-1:0] vector;
  int                     vector_count;
  int                     index;
  logic                   stall_next;
  logic                   stall_q;
  int                     stall_mode;
  int                     stall_left;

  assign vector = vectors[index];

  // DESIGN UNDER TEST
  logic [79:0] drain_data;

  fpe_lane_array #(.LANES(LANES)) u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall_next        (stall_next),
    .scan_en           (1'b0),
    .ctrl_valid        (vector[0]),
    .ctrl_op           (vector[2:1]),
    .ctrl_acc          (vector[4:3]),
    .ctrl_clear        (vector[5]),
    .ctrl_local        (vector[7:6]),
    .ctrl_cov_offset   (vector[10:8]),
    .ctrl_phasor_start (vector[11]),
    .bcast_data        (vector[43:12]),
    .chain_in          (vector[75:44]),
    .seed_we           (vector[76 +: LANES]),
    .seed_data         (vector[117:86]),
    .drain_lane        (vector[121:118]),
    .drain_acc         (vector[123:122]),
    .cov_data          (vector[588:205]),
    .drain_data        (drain_data)
  );

  // STALL PATTERN
  // Mode 0 never stalls, 1 stalls single cycles, 2 holds stalls of up to 400 cycles,
  // 3 mixes both.
  function automatic logic next_stall();
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      return 1'b1;
    end
    if ((stall_mode == 1 || stall_mode == 3) && $urandom_range(99) < 20) begin
      return 1'b1;
    end
    if ((stall_mode == 2 || stall_mode == 3) && $urandom_range(999) < 4) begin
      stall_left = $urandom_range(400, 100);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Inputs come from registers of stalled units, so they advance only after active cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      stall_next <= 1'b0;
    end else begin
      if (!stall_q && index < vector_count - 1) begin
        index <= index + 1;
      end
      stall_q <= stall_next;
      stall_next <= next_stall();
    end
  end

  // CHECKS
  int errors;
  int checks;
  int active_cycles;
  int total_cycles;
  int checked_index = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      total_cycles = total_cycles + 1;
      if (!stall_q && index != checked_index) begin
        checked_index = index;
        active_cycles = active_cycles + 1;
        if (vector[124]) begin
          checks = checks + 1;
          if (drain_data !== vector[204:125]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("MISMATCH cycle %0d lane %0d acc %0d: got %h expected %h", index,
                       vectors[index - 2][121:118], vectors[index - 2][123:122], drain_data, vector[204:125]);
            end
          end
        end
      end
    end
  end

  // RUN
  string case_file;
  int    seed;

  initial begin
    index = 0;
    errors = 0;
    checks = 0;
    active_cycles = 0;
    total_cycles = 0;
    stall_left = 0;
    stall_next = 1'b0;
    stall_q = 1'b0;
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE given");
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int k = 0; k < MAX_CYCLES; k++) begin
      vectors[k] = '0;
    end
    $readmemh(case_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_CYCLES && vectors[vector_count][589]) begin
      vector_count = vector_count + 1;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (checked_index == vector_count - 1);
    @(posedge clk);
    $display("%s LANES=%0d stall=%0d: %0d checks, %0d errors, %0d active of %0d cycles",
             case_file, LANES, stall_mode, checks, errors, active_cycles, total_cycles);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
