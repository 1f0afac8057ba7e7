// Unit testbench of the peak rules on hand-made and random energy streams.
`timescale 1ns / 1ps
module tb_fpe_spectrum_peaks;

  localparam int MAX_PATTERNS = 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall_q = 1'b0;
  logic        clear = 1'b0;
  logic [7:0]  window = 8'd0;
  logic [19:0] threshold = 20'd0;
  logic        energy_valid = 1'b0;
  logic [19:0] energy = 20'd0;
  logic        finished;
  logic        first_found;
  logic [7:0]  first_delay;
  logic [19:0] first_energy;
  logic [3:0]  peak_valid;
  logic [31:0] peak_delay;
  logic [79:0] peak_energy;

  always #1 clk = !clk;

  fpe_spectrum_peaks u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall_q      (stall_q),
    .scan_en      (1'b0),
    .clear        (clear),
    .window       (window),
    .threshold    (threshold),
    .energy_valid (energy_valid),
    .energy       (energy),
    .finished     (finished),
    .first_found  (first_found),
    .first_delay  (first_delay),
    .first_energy (first_energy),
    .peak_valid   (peak_valid),
    .peak_delay   (peak_delay),
    .peak_energy  (peak_energy)
  );

  logic [19:0] energy_words [MAX_PATTERNS * 256];
  logic [31:0] config_words [MAX_PATTERNS * 32];
  int          errors = 0;
  int          finish_pulses = 0;

  // Inputs change at the falling edge, and finished is counted there too.
  always @(negedge clk) begin
    if (finished && !stall_q) finish_pulses <= finish_pulses + 1;
  end

  task automatic check(input string what, input longint got, input longint want, input int index);
    if (got != want) begin
      errors++;
      if (errors <= 20) $display("FAIL pattern %0d %s: got %0d, expected %0d", index, what, got, want);
    end
  endtask

  // One active cycle with the given inputs; random held cycles before it.
  task automatic active_cycle(input int stall_percent);
    do begin
      stall_q = ($urandom_range(99) < stall_percent);
      @(negedge clk);
    end while (stall_q);
  endtask

  task automatic run_pattern(input int index, input int stall_percent);
    @(negedge clk);
    window    = config_words[index * 32 + 1][7:0];
    threshold = config_words[index * 32 + 2][19:0];
    clear     = 1'b1;
    active_cycle(stall_percent);
    clear = 1'b0;
    check("finished early", finish_pulses, 0, index);
    for (int s = 0; s < 256; s++) begin
      energy_valid = 1'b1;
      energy       = energy_words[index * 256 + s];
      active_cycle(stall_percent);
      energy_valid = 1'b0;
      energy       = 20'hx_xxxx;
      repeat ($urandom_range(2)) active_cycle(stall_percent);
    end
    repeat (4) active_cycle(stall_percent);
    stall_q = 1'b0;
    check("finished pulses", finish_pulses, 1, index);
    finish_pulses = 0;
    check("first_found", first_found, config_words[index * 32 + 3], index);
    check("first_delay", first_delay, config_words[index * 32 + 4], index);
    check("first_energy", first_energy, config_words[index * 32 + 5], index);
    for (int q = 0; q < 4; q++) begin
      check($sformatf("peak %0d valid", q), peak_valid[q], config_words[index * 32 + 6 + 3 * q], index);
      check($sformatf("peak %0d delay", q), peak_delay[8 * q +: 8], config_words[index * 32 + 7 + 3 * q], index);
      check($sformatf("peak %0d energy", q), peak_energy[20 * q +: 20],
            config_words[index * 32 + 8 + 3 * q], index);
    end
  endtask

  initial begin
    string folder;
    int    patterns;
    int    file;

    if (!$value$plusargs("cases=%s", folder)) folder = "cases";
    file = $fopen({folder, "/peaks_count.txt"}, "r");
    if (file == 0) $fatal(1, "no patterns in %s", folder);
    void'($fscanf(file, "%d", patterns));
    $fclose(file);
    $readmemh({folder, "/peaks_energy.hex"}, energy_words);
    $readmemh({folder, "/peaks_config.hex"}, config_words);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check("valid after reset", {first_found, peak_valid}, 0, -1);
    for (int index = 0; index < patterns; index++) begin
      run_pattern(index, 0);
      run_pattern(index, 20);
    end
    if (errors == 0) begin
      $display("PASS fpe_spectrum_peaks: %0d patterns with and without stalls", patterns);
      $finish;
    end else begin
      $fatal(1, "FAIL fpe_spectrum_peaks: %0d errors", errors);
    end
  end

endmodule
