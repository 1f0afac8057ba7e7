`timescale 1ns / 1ps
module tb_decoder;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_port_n;
  logic         stall_next = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [18:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         cmd_sum;
  logic         cmd_first_rep;
  logic         cmd_last_rep;
  logic         cmd_last;
  logic         cmd_start;
  logic         cmd_close;
  logic [7:0]   cmd_addr;
  logic [127:0] cmd_data;
  logic [5:0]   cmd_cell;
  logic [5:0]   cmd_reps;
  logic [10:0]  cmd_n;
  logic [7:0]   cmd_window;
  logic [3:0]   cmd_iterations;
  logic [3:0]   cmd_comb;
  logic [19:0]  cmd_threshold;
  logic         seed_wr_ce;
  logic [7:0]   seed_wr_addr;
  logic [31:0]  seed_wr_data;
  logic         seed_loaded;
  logic         half_release = 1'b0;
  logic         cell_pop = 1'b0;
  logic         spectrum_end = 1'b0;
  logic         header_written = 1'b0;
  logic [15:0]  dropped;

  always #1 clk = ~clk;

  assign rst_port_n = rst_n;

  fpe_decoder dut (.*, .scan_en(1'b0));

  // STALL COPY AND STALL PATTERN
  logic stall_q = 1'b0;
  int   stall_mode = 0;
  int   seed = 1;
  int   run_left = 0;
  int   stall_left = 0;
  int   lengths [5] = '{1, 1, 3, 40, 300};

  always_ff @(posedge clk) begin
    stall_q <= rst_n ? stall_next : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stall_mode != 0 && rst_n) begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        stall_next <= (stall_left > 1);
        if (stall_left == 1) begin
          run_left <= 1 + ($urandom % 60);
        end
      end else if (run_left > 0) begin
        run_left <= run_left - 1;
      end else begin
        stall_left <= lengths[$urandom % 5];
        stall_next <= 1'b1;
      end
    end
  end

  // LOG
  int log_file;
  int total_dropped = 0;

  always_ff @(posedge clk) begin
    if (rst_n && !stall_q) begin
      if (cmd_sum || cmd_close) begin
        if (cmd_close || cmd_last) begin
          $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %02x %032x %02x %02x %03x %02x %x %x %05x\n",
                  cmd_sum, cmd_sum & cmd_first_rep, cmd_sum & cmd_last_rep, cmd_last, cmd_start, cmd_close,
                  cmd_sum ? cmd_addr : 8'd0, cmd_sum ? cmd_data : 128'd0, cmd_cell, cmd_reps, cmd_n, cmd_window, cmd_iterations,
                  cmd_comb, cmd_threshold);
        end else begin
          $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %02x %032x\n", cmd_sum, cmd_first_rep,
                  cmd_last_rep, cmd_last, cmd_start, cmd_close, cmd_addr, cmd_data);
        end
      end
      if (seed_wr_ce) begin
        $fwrite(log_file, "W %02x %08x\n", seed_wr_addr, seed_wr_data);
      end
    end
  end

  // SEQUENCER STAND-IN
  // Closed cells are popped after a random wait, complete ones hold an ACC half and the seeds a
  // while longer.
  int queued = 0;
  int complete_queue [$];
  int release_wait [$];
  int spectrum_wait [$];
  int pop_wait = 0;

  always_ff @(posedge clk) begin
    if (rst_n && !stall_q) begin
      if (cmd_close) begin
        complete_queue.push_back(0);
      end
      if (cmd_last) begin
        complete_queue.push_back(1);
      end
      if (cell_pop) begin
        cell_pop <= 1'b0;
        header_written <= 1'b0;
        total_dropped += dropped;
      end else if (complete_queue.size() > 0 && pop_wait == 0) begin
        cell_pop <= 1'b1;
        header_written <= 1'b1;
        if (complete_queue.pop_front() == 1) begin
          release_wait.push_back(5 + ($urandom % 80));
        end
        pop_wait <= $urandom % 50;
      end else if (pop_wait > 0) begin
        pop_wait <= pop_wait - 1;
      end
      if (half_release) begin
        half_release <= 1'b0;
      end else if (release_wait.size() > 0) begin
        if (release_wait[0] == 0) begin
          void'(release_wait.pop_front());
          half_release <= 1'b1;
          spectrum_wait.push_back($urandom % 100);
        end else begin
          release_wait[0] = release_wait[0] - 1;
        end
      end
      if (spectrum_end) begin
        spectrum_end <= 1'b0;
      end else if (spectrum_wait.size() > 0) begin
        if (spectrum_wait[0] == 0) begin
          void'(spectrum_wait.pop_front());
          spectrum_end <= 1'b1;
        end else begin
          spectrum_wait[0] = spectrum_wait[0] - 1;
        end
      end
    end
  end

  // TREADY RULES
  logic took_q = 1'b0;
  logic valid_q = 1'b0;
  int   seed_since = 99;
  int   errors = 0;

  always_ff @(posedge clk) begin
    took_q <= s_axis_tvalid & s_axis_tready;
    valid_q <= s_axis_tvalid;
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser[17:16] == 2'd2) begin
      seed_since <= 0;
    end else begin
      seed_since <= seed_since + 1;
    end
    if (s_axis_tready) begin
      if (took_q) begin
        $display("ERROR: TREADY in the cycle after a beat was taken");
        errors++;
      end
      if (!valid_q) begin
        $display("ERROR: TREADY without TVALID in the cycle before");
        errors++;
      end
      if (stall_q) begin
        $display("ERROR: TREADY while stalled");
        errors++;
      end
      if (seed_since < 3) begin
        $display("ERROR: TREADY %0d cycles after a seed beat", seed_since + 1);
        errors++;
      end
      if (!rst_n) begin
        $display("ERROR: TREADY during reset");
        errors++;
      end
    end
  end

  // BEAT DRIVER
  string case_name;
  string log_name;
  int    in_file;
  int    gap;
  int    count;
  int    last;
  int    user;
  logic [127:0] data;
  int    cycles = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    if (!$value$plusargs("CASE=%s", case_name)) begin
      $fatal(1, "no CASE");
    end
    if (!$value$plusargs("LOG=%s", log_name)) begin
      $fatal(1, "no LOG");
    end
    void'($value$plusargs("STALL=%d", stall_mode));
    void'($value$plusargs("SEED=%d", seed));
    void'($urandom(seed));
    in_file = $fopen(case_name, "r");
    log_file = $fopen(log_name, "w");
    // Inputs change at the falling edge, away from the sampling edge.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(in_file, "%h %h %h %h %h", count, gap, last, user, data) == 5) begin
      repeat (count) begin
        repeat (gap) @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tlast = last[0];
        s_axis_tuser = user[18:0];
        s_axis_tdata = data;
        while (!s_axis_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
      end
    end
    repeat (2000) @(posedge clk);
    while (stall_q || stall_next) begin
      @(posedge clk);
    end
    $fwrite(log_file, "L %0d\n", seed_loaded);
    $fwrite(log_file, "D %0x\n", total_dropped + int'(dropped));
    $fclose(log_file);
    $display("cycles %0d errors %0d", cycles, errors);
    if (errors != 0) begin
      $fatal(1, "decoder bench failed");
    end
    $finish;
  end

endmodule
