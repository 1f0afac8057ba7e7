// Enabled cycles, writes and reads of the 15 SRAM macros on a run of the bench.
`timescale 1ns/1ps
module power_enables_tb;

  fpe_tb bench ();

  localparam int MACROS = 15;
  localparam int PHASES = 6;    // IDLE, LAG, REC, ITER, SPEC, REPORT
  localparam int WINDOWS = 6;   // run, cell 0, cell 1, period, accumulation 0, accumulation 1

  localparam int W_RUN = 0;
  localparam int W_CELL0 = 1;
  localparam int W_CELL1 = 2;
  localparam int W_PERIOD = 3;
  localparam int W_ACC0 = 4;
  localparam int W_ACC1 = 5;

  string names [MACROS] = '{"u_acc_ram_0", "u_acc_ram_1", "u_acc_ram_2", "u_acc_ram_3",
                            "u_cov_ram_0", "u_cov_ram_1", "u_cov_ram_2", "u_cov_ram_3",
                            "u_cov_ram_4", "u_cov_ram_5", "u_cov_ram_6", "u_cov_ram_7",
                            "u_sub_ram_0", "u_sub_ram_1", "u_seed_ram"};
  string phase_names [PHASES] = '{"IDLE", "LAG", "REC", "ITER", "SPEC", "REPORT"};

  // SIGNALS
  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] req;
  logic [MACROS-1:0] we;

  `define FPE_PORT(index, path) \
    assign ce[index] = bench.dut.path.macro_ce; \
    assign req[index] = bench.dut.path.req_ce; \
    assign we[index] = bench.dut.path.req_we;

  `FPE_PORT(0, u_acc_ram_0)
  `FPE_PORT(1, u_acc_ram_1)
  `FPE_PORT(2, u_acc_ram_2)
  `FPE_PORT(3, u_acc_ram_3)
  `FPE_PORT(4, u_cov_ram_0)
  `FPE_PORT(5, u_cov_ram_1)
  `FPE_PORT(6, u_cov_ram_2)
  `FPE_PORT(7, u_cov_ram_3)
  `FPE_PORT(8, u_cov_ram_4)
  `FPE_PORT(9, u_cov_ram_5)
  `FPE_PORT(10, u_cov_ram_6)
  `FPE_PORT(11, u_cov_ram_7)
  `FPE_PORT(12, u_sub_ram_0)
  `FPE_PORT(13, u_sub_ram_1)
  `FPE_PORT(14, u_seed_ram)
  `undef FPE_PORT

  // The sequencer's state (IDLE 0, COVARIANCE 1, SUBSPACE 2, SPECTRUM 3, REPORT 4) and the
  // covariance builder's phase (PHASE_LAG 1).
  logic [2:0] state;
  logic [2:0] cov_phase;
  logic       half_owned;
  logic       proc_half;
  logic       v_bank;
  logic       stall;

  assign state = bench.dut.u_sequencer.state;
  assign cov_phase = bench.dut.u_covariance.phase_q;
  assign half_owned = bench.dut.u_sequencer.half_owned;
  assign proc_half = bench.dut.u_sequencer.proc_half;
  assign v_bank = bench.dut.u_sequencer.sub_v_bank;
  assign stall = bench.dut.u_sequencer.stall_q;

  // COUNTERS
  longint unsigned cycles [WINDOWS];
  longint unsigned enabled [WINDOWS][MACROS];
  longint unsigned requested [WINDOWS][MACROS];
  longint unsigned writes [WINDOWS][MACROS];
  longint unsigned reads [WINDOWS][MACROS];
  longint unsigned phase_cycles [2][PHASES];
  longint unsigned phase_enabled [2][PHASES][MACROS];
  longint unsigned stalled = 0;
  longint unsigned v_bank_spec [2] = '{0, 0};

  int cur_cell = -1;          // the cell being processed, counted from 0
  int accumulating = 0;       // cell that the accumulator sums: its half flips with each cell
  bit in_period = 1'b0;
  bit acc_seen = 1'b0;
  longint unsigned acc_first [2] = '{0, 0};   // first and last edge of the accumulator's requests for a cell
  longint unsigned acc_last [2] = '{0, 0};
  logic acc_half_seen = 1'b0;

  function automatic int phase_of(input logic [2:0] s, input logic [2:0] p);
    case (s)
      3'd0: return 0;
      3'd1: return (p == 3'd1) ? 1 : 2;
      3'd2: return 3;
      3'd3: return 4;
      default: return 5;
    endcase
  endfunction

  task automatic count(input int window, input int index);
    enabled[window][index]++;
    if (we[index])
      writes[window][index]++;
    else
      reads[window][index]++;
  endtask

  always @(posedge bench.core_clk) begin : sample
    int phase;
    bit acc_access [MACROS];

    phase = phase_of(state, cov_phase);

    // The accumulator's requests name its half, which flips with each cell that it sums.
    if (bench.dut.u_sequencer.acc_req_ce === 1'b1) begin
      if (acc_seen && bench.dut.u_sequencer.acc_req_half !== acc_half_seen)
        accumulating++;
      acc_seen = 1'b1;
      acc_half_seen = bench.dut.u_sequencer.acc_req_half;
      if (accumulating < 2) begin
        if (acc_first[accumulating] == 0)
          acc_first[accumulating] = cycles[W_RUN] + 1;
        acc_last[accumulating] = cycles[W_RUN] + 1;
      end
    end

    for (int i = 0; i < MACROS; i++) begin
      acc_access[i] = 1'b0;
      if (i < 4)
        acc_access[i] = ce[i] && !(half_owned && proc_half == 1'(i / 2));
    end

    cycles[W_RUN]++;
    if (stall === 1'b1)
      stalled++;
    if (cur_cell >= 0 && cur_cell < 2 && state != 3'd0)
      cycles[W_CELL0 + cur_cell]++;
    if (in_period)
      cycles[W_PERIOD]++;
    if (cur_cell >= 0 && cur_cell < 2 && state != 3'd0) begin
      phase_cycles[cur_cell][phase]++;
      if (phase == 4)
        v_bank_spec[v_bank]++;
    end

    for (int i = 0; i < MACROS; i++) begin
      if (req[i] === 1'b1)
        requested[W_RUN][i]++;
      if (ce[i] === 1'b1) begin
        count(W_RUN, i);
        if (cur_cell >= 0 && cur_cell < 2 && state != 3'd0) begin
          count(W_CELL0 + cur_cell, i);
          phase_enabled[cur_cell][phase][i]++;
        end
        if (in_period)
          count(W_PERIOD, i);
        if (acc_access[i] && accumulating < 2)
          count(W_ACC0 + accumulating, i);
      end
    end

    // The period window opens after cell 0's REPORT and closes with cell 1's.
    if (state == 3'd4 && bench.dut.u_sequencer.beat == 2'd3 && stall !== 1'b1) begin
      if (cur_cell == 0)
        in_period = 1'b1;
      else if (cur_cell == 1)
        in_period = 1'b0;
    end
  end

  // The cell number moves on at the edge that takes the sequencer out of IDLE; it is read at the
  // next edge, the first edge of the cell's processing.
  always @(posedge bench.core_clk) begin : cells
    if (state == 3'd0 && bench.dut.u_sequencer.cell_valid === 1'b1 && bench.dut.u_sequencer.cell_pop === 1'b0 &&
        bench.dut.u_sequencer.active === 1'b1 && bench.rst_n === 1'b1)
      cur_cell <= cur_cell + 1;
  end

  // RECORDS
  // One line a count, for tests/power/run_enables.sh to make the table from:
  //   POWER edges WINDOW N
  //   POWER macro NAME WINDOW enabled N requested N writes N reads N
  //   POWER phase CELL PHASE N
  //   POWER phase_enabled CELL NAME PHASE N
  //   POWER stalled N
  //   POWER v_bank_spec BANK N
  string window_keys [WINDOWS] = '{"run", "cell0", "cell1", "period", "accumulation0", "accumulation1"};

  final begin
    for (int c = 0; c < 2; c++)
      cycles[W_ACC0 + c] = acc_first[c] == 0 ? 0 : acc_last[c] - acc_first[c] + 1;
    for (int w = 0; w < WINDOWS; w++)
      $display("POWER edges %s %0d", window_keys[w], cycles[w]);
    for (int w = 0; w < WINDOWS; w++)
      for (int i = 0; i < MACROS; i++)
        $display("POWER macro %s %s enabled %0d requested %0d writes %0d reads %0d", names[i], window_keys[w],
                 enabled[w][i], w == W_RUN ? requested[w][i] : enabled[w][i], writes[w][i], reads[w][i]);
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < PHASES; p++)
        $display("POWER phase %0d %s %0d", c, phase_names[p], phase_cycles[c][p]);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < MACROS; i++)
        for (int p = 0; p < PHASES; p++)
          $display("POWER phase_enabled %0d %s %s %0d", c, names[i], phase_names[p], phase_enabled[c][p][i]);
    $display("POWER stalled %0d", stalled);
    $display("POWER v_bank_spec 0 %0d", v_bank_spec[0]);
    $display("POWER v_bank_spec 1 %0d", v_bank_spec[1]);
  end

endmodule
