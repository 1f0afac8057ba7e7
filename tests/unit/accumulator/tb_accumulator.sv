`timescale 1ns / 1ps
module tb_accumulator;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall_next = 1'b0;

  always #1 clk = ~clk;

  // COMMAND PORTS
  logic         cmd_sum = 1'b0;
  logic         cmd_first_rep = 1'b0;
  logic         cmd_last_rep = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_start = 1'b0;
  logic         cmd_close = 1'b0;
  logic [7:0]   cmd_addr = '0;
  logic [127:0] cmd_data = '0;
  logic [5:0]   cmd_cell = '0;
  logic [5:0]   cmd_reps = '0;
  logic [10:0]  cmd_n = '0;
  logic [7:0]   cmd_window = '0;
  logic [3:0]   cmd_iterations = '0;
  logic [3:0]   cmd_comb = '0;
  logic [19:0]  cmd_threshold = '0;

  logic         acc_req_ce;
  logic         acc_req_we;
  logic         acc_req_half;
  logic [7:0]   acc_req_addr;
  logic [127:0] acc_req_wdata0;
  logic [127:0] acc_req_wdata1;
  logic [127:0] rdata [4];
  logic         cell_valid;
  logic         cell_partial;
  logic         cell_half;
  logic [5:0]   cell_index;
  logic [5:0]   cell_reps;
  logic [3:0]   cell_e_in;
  logic [10:0]  cell_n;
  logic [7:0]   cell_window;
  logic [3:0]   cell_iterations;
  logic [3:0]   cell_comb;
  logic [19:0]  cell_threshold;
  logic         cell_pop = 1'b0;
  logic         half_release = 1'b0;
  logic         release_half = 1'b0;

  fpe_accumulator dut (
    .*,
    .scan_en     (1'b0),
    .acc_rdata_0 (rdata[0]),
    .acc_rdata_1 (rdata[1]),
    .acc_rdata_2 (rdata[2]),
    .acc_rdata_3 (rdata[3])
  );

  // ACC BANKS AND THEIR MULTIPLEXER
  logic       reader_busy = 1'b0;
  logic       reader_half = 1'b0;
  logic       read_ce = 1'b0;
  logic [7:0] read_addr = '0;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       reader;

    assign reader = reader_busy & (reader_half == b[1]);
    assign ce = reader ? read_ce : (acc_req_ce & (acc_req_half == b[1]));
    assign we = reader ? 1'b0 : acc_req_we;
    assign addr = reader ? read_addr : acc_req_addr;

    fpe_sram_256x128 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall_next (stall_next),
      .scan_en    (1'b0),
      .req_ce     (ce),
      .req_we     (we),
      .req_addr   (addr),
      .req_wdata  (b[0] ? acc_req_wdata1 : acc_req_wdata0),
      .rdata      (rdata[b])
    );
  end

  // STALL COPY AND STALL PATTERN
  logic stall_q = 1'b0;
  int   stall_mode = 0;
  int   seed = 1;
  int   run_left = 0;
  int   stall_left = 0;
  int   lengths [5] = '{1, 1, 2, 30, 250};

  always_ff @(posedge clk) begin
    stall_q <= rst_n ? stall_next : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stall_mode != 0 && rst_n) begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        stall_next <= (stall_left > 1);
        if (stall_left == 1) begin
          run_left <= 1 + ($urandom % 80);
        end
      end else if (run_left > 0) begin
        run_left <= run_left - 1;
      end else begin
        stall_left <= lengths[$urandom % 5];
        stall_next <= 1'b1;
      end
    end
  end

  // COMMAND SOURCE
  // A command stands for one active cycle, in even active cycles only, like the decoder's.
  int           in_file;
  int           log_file;
  logic         parity = 1'b0;
  logic         more = 1'b1;
  int           gap = 0;
  int           free_halves = 2;
  int           queued = 0;
  int           fields;
  int           f_sum, f_first, f_last_rep, f_last, f_start, f_close, f_addr;
  int           f_cell, f_reps, f_n, f_window, f_iterations, f_comb, f_threshold;
  logic [127:0] f_data;
  logic         have = 1'b0;
  int           returned;

  // Halves come back on a release and when a cell closes as partial without a new start.
  assign returned = int'(half_release) + int'(cmd_close & ~cmd_start);

  always_ff @(posedge clk) begin
    if (rst_n && !stall_q) begin
      parity <= ~parity;
      if (!have && more) begin
        fields = $fscanf(in_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", f_sum, f_first, f_last_rep,
                         f_last, f_start, f_close, f_addr, f_data, f_cell, f_reps, f_n, f_window,
                         f_iterations, f_comb, f_threshold);
        if (fields == 15) begin
          have <= 1'b1;
        end else begin
          more <= 1'b0;
        end
        cmd_sum <= 1'b0;
        cmd_close <= 1'b0;
        cmd_start <= 1'b0;
        cmd_last <= 1'b0;
        queued <= queued - (cell_pop ? 1 : 0);
        free_halves <= free_halves + returned;
      end else if (have && parity && gap == 0 && queued < 4
                   && !(f_start != 0 && f_close == 0 && free_halves == 0)) begin
        // this command is presented in the next, even, active cycle
        cmd_sum <= f_sum[0];
        cmd_first_rep <= f_first[0];
        cmd_last_rep <= f_last_rep[0];
        cmd_last <= f_last[0];
        cmd_start <= f_start[0];
        cmd_close <= f_close[0];
        cmd_addr <= f_addr[7:0];
        cmd_data <= f_data;
        cmd_cell <= f_cell[5:0];
        cmd_reps <= f_reps[5:0];
        cmd_n <= f_n[10:0];
        cmd_window <= f_window[7:0];
        cmd_iterations <= f_iterations[3:0];
        cmd_comb <= f_comb[3:0];
        cmd_threshold <= f_threshold[19:0];
        have <= 1'b0;
        gap <= ($urandom % 4 == 0) ? 2 * ($urandom % 3) : 0;
        free_halves <= free_halves - ((f_start != 0 && f_close == 0) ? 1 : 0) + returned;
        queued <= queued + ((f_close != 0 || f_last != 0) ? 1 : 0) - (cell_pop ? 1 : 0);
      end else begin
        cmd_sum <= 1'b0;
        cmd_close <= 1'b0;
        cmd_start <= 1'b0;
        cmd_last <= 1'b0;
        if (gap > 0 && parity) begin
          gap <= gap - 2;
        end
        queued <= queued - (cell_pop ? 1 : 0);
        free_halves <= free_halves + returned;
      end
    end
  end

  // SEQUENCER STAND-IN
  // Pops a closed cell, reads both banks of its half at addresses 0 to N/4-1 and logs the pairs.
  int   read_count = 0;
  int   read_words = 0;
  logic read_1 = 1'b0;
  logic read_2 = 1'b0;
  int   read_index_1 = 0;
  int   read_index_2 = 0;
  int   wait_cycles = 0;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && !stall_q) begin
      cell_pop <= 1'b0;
      half_release <= 1'b0;
      read_1 <= read_ce;
      read_2 <= read_1;
      read_index_1 <= read_addr;
      read_index_2 <= read_index_1;
      if (read_2) begin
        $fwrite(log_file, "S %03x %024x\n", 2 * read_index_2, {rdata[2 * reader_half][95:0]});
        $fwrite(log_file, "S %03x %024x\n", 2 * read_index_2 + 1, {rdata[2 * reader_half + 1][95:0]});
      end
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (!reader_busy && cell_valid && !cell_pop) begin
        $fwrite(log_file, "C %0d %02x %02x %x %03x %02x %x %x %05x\n", cell_partial, cell_index,
                cell_reps, cell_e_in, cell_n, cell_window, cell_iterations, cell_comb, cell_threshold);
        cell_pop <= 1'b1;
        if (!cell_partial) begin
          reader_busy <= 1'b1;
          reader_half <= cell_half;
          read_count <= 0;
          read_words <= int'(cell_n) / 4;
        end
      end else if (reader_busy) begin
        if (read_count < read_words) begin
          read_ce <= 1'b1;
          read_addr <= 8'(read_count);
          read_count <= read_count + 1;
        end else begin
          read_ce <= 1'b0;
          if (!read_ce && !read_1 && !read_2) begin
            reader_busy <= 1'b0;
            half_release <= 1'b1;
            release_half <= reader_half;
            wait_cycles <= $urandom % 40;
          end
        end
      end
    end
  end

  int cycles = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    string case_name;
    string log_name;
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
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (!more);
    repeat (3000) @(negedge clk);
    $fclose(log_file);
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
