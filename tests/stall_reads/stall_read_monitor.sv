// Counts the stalls of one SRAM wrapper that begin on a read and last two cycles or more.
module stall_read_monitor (
  input logic clk,
  input logic rst_n,
  input logic stall_q,
  input logic read_done_q,
  input logic req_ce,
  input logic macro_ce,
  input logic req_we
);

  // COUNTS
  // A stall begins on a read when the wrapper's stall copy rises in the cycle in which read_done_q
  // is high, so the hold register must keep the word. It is gated when no request waits behind the
  // read. Nearest is the fewest cycles from the last read's data cycle to the first cycle of any stall.
  longint unsigned cycle = 0;
  longint unsigned last_done = 0;
  bit              done_seen = 1'b0;
  int unsigned     reads = 0;
  int unsigned     stalls = 0;
  int unsigned     on_read = 0;
  int unsigned     covered = 0;
  int unsigned     gated = 0;
  int unsigned     longest = 0;
  longint          nearest = -1;
  int unsigned     run = 0;
  bit              run_on_read = 1'b0;
  bit              run_gated = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      run = 0;
    end
    else begin
      if (stall_q === 1'b1) begin
        if (run == 0) begin
          stalls++;
          run_on_read = read_done_q === 1'b1;
          run_gated = req_ce !== 1'b1;
          on_read += int'(run_on_read);
          if (done_seen && (nearest < 0 || longint'(cycle - last_done) < nearest))
            nearest = cycle - last_done;
          if (run_on_read)
            nearest = 0;
        end
        run++;
        if (run_on_read && run == 2) begin
          covered++;
          gated += int'(run_gated);
        end
        if (run_on_read && run > longest)
          longest = run;
      end
      else begin
        run = 0;
      end
      if (read_done_q === 1'b1) begin
        last_done = cycle;
        done_seen = 1'b1;
      end
      if (macro_ce === 1'b1 && req_we === 1'b0)
        reads++;
    end
  end

  // RESULT
  string path;
  int    file;

  final begin
    if ($value$plusargs("stall_reads=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "%m reads %0d stalls %0d on_read %0d covered %0d gated %0d longest %0d nearest %0d", reads,
                stalls, on_read, covered, gated, longest, nearest);
      $fclose(file);
    end
  end

endmodule
