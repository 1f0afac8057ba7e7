`timescale 1ns/1ps

module tb_seed_race;

  localparam int BEAT_WORDS = 256;
  localparam int REPORT_WORDS = 64;
  localparam int REPORT_BEATS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 400;
  localparam longint unsigned TIMEOUT_CYCLES = 60_000;

  localparam logic [1:0] GROUP_CELL = 2'd1;
  localparam logic [1:0] GROUP_LAST_SEED = 2'd2;

  logic [151:0] beats [BEAT_WORDS];         // group, TLAST, TUSER, TDATA
  logic [67:0] whole [REPORT_WORDS];        // every cell with the whole new table
  logic [67:0] unseeded [REPORT_WORDS];     // cell 0 without seeds, the later cells as above
  int beat_count = -1;
  int report_count = -1;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [18:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  fpe_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #0.5 core_clk = ~core_clk;

  // SETTINGS
  string case_dir = "tests/cases/seeds";
  longint unsigned delay = 0;
  longint unsigned cycle = 0;
  bit finished = 1'b0;

  // TIMING
  longint unsigned cell_taken = 0;
  longint unsigned seed_taken = 0;
  longint unsigned subspace_end = 0;

  // Cycles from the edge that took the cell's last beat
  function automatic string timing();
    string text = "";
    if (seed_taken > 0)
      text = $sformatf("; last seed beat taken at +%0d", seed_taken - cell_taken);
    if (subspace_end > 0)
      text = {text, $sformatf(", cell 0's subspace ended at +%0d", subspace_end - cell_taken)};
    return text;
  endfunction

  task automatic verdict(input bit pass, input string message);
    if (pass)
      $display("PASS delay %0d: %s%s", delay, message, timing());
    else
      $display("FAIL delay %0d: %s%s", delay, message, timing());
    finished = 1'b1;
    if (pass)
      $finish;
    else
      $fatal(1, "seed race check failed");
  endtask

  // CASE LOADING
  function automatic logic [1:0] group(input int index);
    return beats[index][151:150];
  endfunction

  function automatic int count_words(input int limit, ref logic [67:0] words [REPORT_WORDS]);
    for (int i = 0; i < limit; i++)
      if (words[i] === '1)
        return i;
    return -1;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      verdict(1'b0, {"cannot open ", path});
    $fclose(handle);
  endtask

  task automatic load_case();
    int unseeded_count;
    int last_seeds = 0;

    require_file({case_dir, "/race.in"});
    require_file({case_dir, "/whole.exp"});
    require_file({case_dir, "/unseeded.exp"});
    $readmemh({case_dir, "/race.in"}, beats);
    $readmemh({case_dir, "/whole.exp"}, whole);
    $readmemh({case_dir, "/unseeded.exp"}, unseeded);

    for (int i = 0; i < BEAT_WORDS; i++) begin
      if (beats[i] === '1) begin
        beat_count = i;
        break;
      end
      if (group(i) == GROUP_LAST_SEED)
        last_seeds += (i > 0 && group(i - 1) == GROUP_CELL) ? 1 : 2;
    end
    report_count = count_words(REPORT_WORDS, whole);
    unseeded_count = count_words(REPORT_WORDS, unseeded);

    if (beat_count <= 0)
      verdict(1'b0, "race.in has no beats or no end marker");
    if (last_seeds != 1)
      verdict(1'b0, "race.in needs one last seed beat, right after the raced cell's beats");
    if (report_count < 2 * REPORT_BEATS || report_count % REPORT_BEATS != 0 || unseeded_count != report_count)
      verdict(1'b0, $sformatf("expected files hold %0d and %0d beats, not two or more whole reports of equal length",
                              report_count, unseeded_count));
  endtask

  // REPORTS
  logic [64:0] cell_beats [REPORT_BEATS];
  int received = 0;
  bit raced_whole = 1'b0;

  function automatic string describe(input logic [63:0] header, input logic [63:0] first);
    if (header[53])
      return "no seeds";
    if (!first[61])
      return "no first path";
    return $sformatf("first path %0d (E %0d)", first[60:53], first[52:33]);
  endfunction

  function automatic bit same_report(input int start, ref logic [67:0] words [REPORT_WORDS]);
    for (int b = 0; b < REPORT_BEATS; b++)
      if (cell_beats[b] !== words[start + b][64:0])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string beats_text(input int start, ref logic [67:0] words [REPORT_WORDS]);
    string text = "";
    for (int b = 0; b < REPORT_BEATS; b++)
      text = {text, $sformatf(" %h", words[start + b][64:0])};
    return text;
  endfunction

  function automatic string cell_text();
    string text = "";
    for (int b = 0; b < REPORT_BEATS; b++)
      text = {text, $sformatf(" %h", cell_beats[b])};
    return text;
  endfunction

  // Cell 0 may take either table, and every later cell must match the whole table.
  int wrong_reports = 0;

  task automatic check_report(input int start);
    string got;
    string message = "";

    got = describe(cell_beats[0][63:0], cell_beats[1][63:0]);
    if (start == 0) begin
      raced_whole = same_report(0, whole);
      if (!raced_whole && !same_report(0, unseeded))
        message = $sformatf("cell 0 reports %s, the whole table gives %s and no seeds gives %s; got%s, expected%s or%s",
                            got, describe(whole[0][63:0], whole[1][63:0]), describe(unseeded[0][63:0], unseeded[1][63:0]),
                            cell_text(), beats_text(0, whole), beats_text(0, unseeded));
    end
    else if (!same_report(start, whole)) begin
      message = $sformatf("cell %0d reports %s, the whole table gives %s; got%s, expected%s", start / REPORT_BEATS,
                          got, describe(whole[start][63:0], whole[start + 1][63:0]), cell_text(), beats_text(start, whole));
    end
    if (message != "") begin
      $display("FAIL delay %0d: %s%s", delay, message, timing());
      wrong_reports++;
    end
  endtask

  task automatic take_report_beat();
    if (received >= report_count)
      verdict(1'b0, $sformatf("report beat %0d beyond the %0d expected: %h", received, report_count, {m_axis_tlast, m_axis_tdata}));
    cell_beats[received % REPORT_BEATS] = {m_axis_tlast, m_axis_tdata};
    received++;
    if (received % REPORT_BEATS == 0)
      check_report(received - REPORT_BEATS);
  endtask

  // SOURCE
  int next = 0;
  longint unsigned quiet_start = 0;

  // The packet's last beat is first seen by the block at the edge delay cycles after the one
  // that took the cell's last beat.
  task automatic drive(input bit in_taken);
    if (s_axis_tvalid && !in_taken)
      return;
    if (next < beat_count && !(group(next) == GROUP_LAST_SEED && cycle + 1 < cell_taken + delay)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats[next][127:0];
      s_axis_tuser <= beats[next][148:130];
      s_axis_tlast <= beats[next][149];
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser <= 19'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  endtask

  // MAIN LOOP
  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("delay=%d", delay))
      verdict(1'b0, "no +delay given");
    load_case();
  end

  always @(posedge core_clk) begin : main
    bit in_taken;
    bit out_taken;

    cycle++;
    in_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    out_taken = m_axis_tvalid === 1'b1 && m_axis_tready;

    if (!finished && rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        verdict(1'b0, $sformatf("unknown s_axis_tready %b or m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if (out_taken)
        take_report_beat();
      if (in_taken) begin
        if (group(next) == GROUP_CELL && group(next + 1) == GROUP_LAST_SEED)
          cell_taken = cycle;
        if (group(next) == GROUP_LAST_SEED)
          seed_taken = cycle;
        next++;
      end

      // The sequencer samples the seed-loaded flag as the raced cell's subspace phase ends.
      if (cell_taken > 0 && subspace_end == 0 && dut.u_sequencer.phase_sub && dut.u_sequencer.sub_done)
        subspace_end = cycle;
    end

    rst_n <= cycle >= RESET_CYCLES;
    if (rst_n)
      drive(in_taken);

    if (!finished && next == beat_count && received == report_count) begin
      if (quiet_start == 0)
        quiet_start = cycle;
      if (cycle - quiet_start >= QUIET_CYCLES && wrong_reports > 0)
        verdict(1'b0, $sformatf("%0d of %0d reports wrong", wrong_reports, report_count / REPORT_BEATS));
      else if (cycle - quiet_start >= QUIET_CYCLES && raced_whole)
        verdict(1'b1, $sformatf("cell 0 with the whole table, cells 1 to %0d too", report_count / REPORT_BEATS - 1));
      else if (cycle - quiet_start >= QUIET_CYCLES)
        verdict(1'b1, $sformatf("cell 0 without seeds, cells 1 to %0d with the whole table", report_count / REPORT_BEATS - 1));
    end
    if (!finished && cycle > TIMEOUT_CYCLES)
      verdict(1'b0, $sformatf("%0d of %0d beats sent and %0d of %0d report beats received after %0d cycles",
                              next, beat_count, received, report_count, cycle));
  end

endmodule
