`timescale 1ns/1ps

module fpe_tb;

  // CASE STORAGE
  localparam int SCRIPT_WORDS = 65536;
  localparam int EXPECT_WORDS = 8192;
  localparam int QUIET_CYCLES = 2000;
  localparam int START_RESET_CYCLES = 8;
  localparam int RESET_SETTLE_CYCLES = 3;   // pin register and two cycles to the units
  localparam int unsigned NO_LIMIT = 32'hffff_ffff;

  localparam logic [1:0] EVENT_BEAT = 2'd0;
  localparam logic [1:0] EVENT_WAIT_OUT = 2'd1;
  localparam logic [1:0] EVENT_RESET = 2'd2;
  localparam logic [1:0] EVENT_END = 2'd3;

  localparam logic [1:0] KIND_SEEDS = 2'd2;

  localparam int REPORT_BEATS = 4;
  localparam int SWEEP_TAIL = 10;   // swept cycles after the last beat of an unstalled report
  localparam int SWEEP_OFFSETS = REPORT_BEATS + SWEEP_TAIL;
  localparam int SWEEP_REPORTS = 2 * SWEEP_OFFSETS;
  localparam int MAX_CLOSED = 256;

  logic [151:0] script [SCRIPT_WORDS];
  logic [67:0] expected [EXPECT_WORDS];
  int unsigned cut_limit [SCRIPT_WORDS];   // report beats to take before the next reset

  int script_count;
  int expected_count;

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
  logic m_axis_tready = 1'b0;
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

  // CLOCK
  real period_ns = 0.678;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // SETTINGS
  string case_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int unsigned bubble_percent = 0;
  int unsigned bp_percent = 0;
  int unsigned bp_hold = 0;
  bit bp_toggle = 1'b0;
  int unsigned sink_wait = 0;
  int unsigned bp_sweep = 0;
  longint unsigned max_cycles = 400_000;
  longint unsigned watchdog_cycles = 100_000;

  task automatic read_settings();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bubble=%d", bubble_percent));
    void'($value$plusargs("bp=%d", bp_percent));
    void'($value$plusargs("bp_hold=%d", bp_hold));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("sink_wait=%d", sink_wait));
    void'($value$plusargs("bp_sweep=%d", bp_sweep));
    bp_toggle = $test$plusargs("bp_toggle");
  endtask

  // RESULT
  longint unsigned cycle = 0;

  // Park the calling process after $finish, so that nothing prints after the verdict.
  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge core_clk);
  endtask

  function automatic logic [1:0] event_type(input int index);
    return script[index][151:150];
  endfunction

  function automatic int unsigned event_argument(input int index);
    return script[index][31:0];
  endfunction

  // CASE LOADING
  task automatic load_case();
    string in_path;
    string exp_path;
    int unsigned limit;

    in_path = {case_dir, "/", case_name, ".in"};
    exp_path = {case_dir, "/", case_name, ".exp"};
    $readmemh(in_path, script);
    $readmemh(exp_path, expected);

    script_count = -1;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      if (script[i][151:150] === EVENT_END) begin
        script_count = i + 1;
        break;
      end
    end
    if (script_count < 0)
      fail($sformatf("%s has no END event within %0d words", in_path, SCRIPT_WORDS));

    expected_count = -1;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (expected[i] === '1) begin
        expected_count = i;
        break;
      end
    end
    if (expected_count < 0)
      fail($sformatf("%s has no end marker within %0d words", exp_path, EXPECT_WORDS));

    // A WAIT_OUT just before a RESET caps the beats taken up to that reset
    limit = NO_LIMIT;
    for (int i = script_count - 1; i >= 0; i--) begin
      cut_limit[i] = limit;
      if (event_type(i) == EVENT_RESET) begin
        cut_limit[i] = NO_LIMIT;
        limit = NO_LIMIT;
        if (i > 0 && event_type(i - 1) == EVENT_WAIT_OUT)
          limit = event_argument(i - 1);
      end
    end

    $display("case %s: %0d events, %0d report beats, seed %0d, bubble %0d%%, bp %0d%%, bp_toggle %0d, bp_hold %0d, sink_wait %0d, bp_sweep %0d, period %0.3f ns",
             case_name, script_count, expected_count, seed, bubble_percent, bp_percent, bp_toggle, bp_hold, sink_wait,
             bp_sweep, period_ns);
  endtask

  // SCRIPT STATE
  int pc = 0;
  bit driving = 1'b0;
  bit in_reset = 1'b1;
  bit start_reset = 1'b1;
  bit fresh_reset = 1'b0;
  int reset_remaining = START_RESET_CYCLES;
  longint unsigned quiet_start = 0;
  bit quiet = 1'b0;

  // MONITOR STATE
  int low_run = 0;
  int last_low_run = 0;
  int high_run = 0;
  bit reset_acted = 1'b0;
  bit previous_in_valid = 1'b0;
  bit previous_in_taken = 1'b0;
  longint unsigned since_seed = 100;
  bit previous_out_valid = 1'b0;
  bit previous_out_ready = 1'b0;
  logic [63:0] previous_out_data;
  logic previous_out_last;
  longint unsigned last_move = 0;
  int unsigned received = 0;
  int unsigned beats_sent = 0;

  // SINK STATE
  int unsigned hold_left = 0;
  bit after_single = 1'b0;
  int unsigned valid_seen = 0;
  bit sink_ready = 1'b0;

  // SWEEP STATE
  int drive_report = -1;
  int drive_header_beat = -1;
  longint unsigned drive_start = 0;
  int watch_report = -1;
  int watch_header_beat = -1;
  longint unsigned watch_start = 0;
  bit low_open = 1'b0;
  int low_report = -1;
  longint unsigned low_begin = 0;
  longint unsigned low_offset = 0;
  bit covered [2][SWEEP_OFFSETS];
  int cells_closed = 0;
  longint unsigned close_cycle [MAX_CLOSED];
  int next_ready = 0;
  longint unsigned least_lead = 0;

  // FIGURES
  longint unsigned last_beat_cycle [2];
  int report_count = 0;
  longint unsigned accumulate_start [2];
  longint unsigned accumulate_end [2];
  int unsigned accumulate_beats [2];
  int cell_count = 0;
  logic [5:0] open_cell;

  task automatic drive_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    s_axis_tuser <= 19'($urandom);
    s_axis_tlast <= 1'($urandom);
  endtask

  task automatic drive_beat(input int index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= script[index][127:0];
    s_axis_tuser <= script[index][148:130];
    s_axis_tlast <= script[index][149];
  endtask

  task automatic print_figures();
    if (case_name != "workload")
      return;
    if (report_count >= 2)
      $display("FIGURE cycles_per_cell %0d", last_beat_cycle[1] - last_beat_cycle[0]);
    else
      $display("note: fewer than two reports, no cycles_per_cell");
    for (int i = 0; i < 2 && i < cell_count; i++) begin
      $display("FIGURE accumulate_cycles_cell%0d %0d", i, accumulate_end[i] - accumulate_start[i] + 1);
      $display("FIGURE accumulate_beats_cell%0d %0d", i, accumulate_beats[i]);
    end
    if (cell_count >= 2 && report_count >= 2)
      $display("FIGURE drain_cycles_cell1 %0d", longint'(last_beat_cycle[1]) - longint'(accumulate_end[1]));
  endtask

  // INPUT CHECKS
  task automatic check_input(input bit in_valid, input bit in_taken);
    if (reset_acted && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b", s_axis_tready, m_axis_tvalid, m_axis_tlast));

    if ((low_run > RESET_SETTLE_CYCLES || (high_run == 1 && last_low_run > 0)) && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in reset (rst_n low for %0d cycles, high for %0d)", s_axis_tready, m_axis_tvalid, low_run, high_run));

    if (reset_acted && s_axis_tready === 1'b1) begin
      if (!previous_in_valid || previous_in_taken)
        fail("s_axis_tready is 1 without a beat waiting in the previous cycle");
      if (since_seed <= 3)
        fail($sformatf("s_axis_tready is 1 in cycle %0d after a seed beat", since_seed));
    end
  endtask

  // REPORT CHECKS
  task automatic check_report(input bit out_taken, input bit near_reset);
    // idle beat is zero
    if (reset_acted && m_axis_tvalid === 1'b0 && (m_axis_tdata !== 64'd0 || m_axis_tlast !== 1'b0))
      fail($sformatf("m_axis_tdata %h, m_axis_tlast %b while m_axis_tvalid is 0", m_axis_tdata, m_axis_tlast));

    if (!near_reset && previous_out_valid && !previous_out_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell while report beat %0d waited", received));
      else if (m_axis_tdata !== previous_out_data || m_axis_tlast !== previous_out_last)
        fail($sformatf("report beat %0d changed while it waited: %h/%b became %h/%b", received, previous_out_data, previous_out_last, m_axis_tdata, m_axis_tlast));
    end

    if (out_taken) begin
      if (received >= expected_count)
        fail($sformatf("report beat %0d beyond the %0d expected: tdata %h tlast %b", received, expected_count, m_axis_tdata, m_axis_tlast));
      if ({m_axis_tlast, m_axis_tdata} !== expected[received][64:0])
        fail($sformatf("report beat %0d (beat number %0d): expected tdata %h tlast %b, got tdata %h tlast %b",
                       received, expected[received][63:62], expected[received][63:0], expected[received][64], m_axis_tdata, m_axis_tlast));
      if (m_axis_tlast) begin
        if (report_count < 2)
          last_beat_cycle[report_count] = cycle;
        report_count++;
      end
      received++;
    end
  endtask

  // INPUT FIGURES
  task automatic note_input(input logic [18:0] user, input bit last);
    if (user[17:16] != 2'd0)
      return;
    if (user[18] && user[9:0] == 10'd0) begin
      if (cell_count < 2) begin
        accumulate_start[cell_count] = cycle;
        accumulate_end[cell_count] = cycle;
        accumulate_beats[cell_count] = 0;
      end
      cell_count++;
      open_cell = user[15:10];
    end
    if (cell_count >= 1 && cell_count <= 2 && user[15:10] == open_cell) begin
      accumulate_beats[cell_count - 1]++;
      if (last)
        accumulate_end[cell_count - 1] = cycle;
    end
  endtask

  // SCRIPT STEP
  task automatic step_script();
    bit done;

    if (in_reset) begin
      reset_remaining--;
      if (reset_remaining == 0) begin
        rst_n <= 1'b1;
        in_reset = 1'b0;
        fresh_reset = 1'b1;
        last_move = cycle;
        if (!start_reset)
          pc++;
        start_reset = 1'b0;
      end
    end

    done = in_reset || driving;
    while (!done) begin
      done = 1'b1;
      case (event_type(pc))
        EVENT_BEAT: begin
          if (fresh_reset || $urandom_range(99) >= bubble_percent) begin
            drive_beat(pc);
            driving = 1'b1;
          end
          else begin
            drive_idle();
          end
        end
        EVENT_WAIT_OUT: begin
          if (received >= event_argument(pc)) begin
            pc++;
            done = 1'b0;
          end
          else begin
            drive_idle();
          end
        end
        EVENT_RESET: begin
          drive_idle();
          rst_n <= 1'b0;
          in_reset = 1'b1;
          reset_remaining = event_argument(pc);
          if (reset_remaining < 3)
            fail($sformatf("RESET event %0d holds rst_n low for %0d cycles, fewer than 3", pc, reset_remaining));
        end
        default: begin
          drive_idle();
          if (received >= expected_count && !quiet) begin
            quiet = 1'b1;
            quiet_start = cycle;
          end
          if (quiet && cycle - quiet_start >= QUIET_CYCLES) begin
            $display("case %s: %0d cycles, %0d input beats, %0d report beats", case_name, cycle, beats_sent, received);
            print_figures();
            check_sweep();
            $display("BENCH PASS");
            $finish;
            forever @(posedge core_clk);
          end
        end
      endcase
    end
    fresh_reset = 1'b0;
  endtask

  // SINK STEP
  task automatic step_sink(input bit out_valid, input bit out_taken);
    bit ready;
    int unsigned draw;

    ready = 1'b1;
    if (bp_toggle)
      ready = !m_axis_tready;
    if (bp_percent > 0 && $urandom_range(99) < bp_percent)
      ready = 1'b0;

    // Single-cycle stalls are drawn mostly while a beat waits, so they land at every offset of a report
    if (bp_hold > 0) begin
      draw = $urandom_range(1023);
      if (hold_left > 0) begin
        ready = 1'b0;
        hold_left--;
      end
      else if (after_single) begin
        after_single = 1'b0;
      end
      else if (draw < (out_valid ? 64 : 1)) begin
        ready = 1'b0;
        hold_left = bp_hold - 1;
      end
      else if (draw < (out_valid ? 320 : 9)) begin
        ready = 1'b0;
        after_single = 1'b1;
      end
    end

    // A slow sink raises TREADY only after a beat has waited sink_wait cycles
    if (sink_wait > 0) begin
      if (out_valid && !out_taken)
        valid_seen++;
      else
        valid_seen = 0;
      if (valid_seen < sink_wait)
        ready = 1'b0;
    end

    if (received >= cut_limit[pc])
      ready = 1'b0;
    if (in_reset && low_run < RESET_SETTLE_CYCLES)
      ready = 1'b0;
    sink_ready = ready;
  endtask

  // REPORT SWEEP
  // Report r of the first SWEEP_REPORTS takes one TREADY drop at offset r mod SWEEP_OFFSETS from the
  // first cycle of its header, one cycle long in the first half and bp_sweep cycles in the second.
  function automatic int sweep_offset(input int report);
    return report % SWEEP_OFFSETS;
  endfunction

  function automatic longint unsigned sweep_hold(input int report);
    return report < SWEEP_OFFSETS ? 1 : bp_sweep;
  endfunction

  function automatic bit new_header(input int header_beat);
    return bp_sweep > 0 && reset_acted && rst_n === 1'b1 && m_axis_tvalid === 1'b1 &&
           received % REPORT_BEATS == 0 && int'(received) != header_beat;
  endfunction

  // The drop at offset 0 falls in the cycle in which the header first shows, so TREADY is driven at
  // the falling edge, once the report outputs have settled. The port still changes once a cycle.
  always @(negedge core_clk) begin : drive_tready
    longint unsigned now;
    longint unsigned offset;
    bit drop;

    now = cycle + 1;
    drop = 1'b0;
    if (new_header(drive_header_beat)) begin
      drive_report++;
      drive_header_beat = received;
      drive_start = now;
    end
    if (drive_report >= 0 && drive_report < SWEEP_REPORTS) begin
      offset = now - drive_start;
      drop = offset >= sweep_offset(drive_report) && offset < sweep_offset(drive_report) + sweep_hold(drive_report);
    end
    m_axis_tready = sink_ready && !drop;
  end

  // Coverage is counted from the ports alone: a low run of TREADY counts when it starts at the planned
  // offset from the header's first cycle and lasts exactly the planned length.
  task automatic watch_sweep();
    if (bp_sweep == 0)
      return;
    if (new_header(watch_header_beat)) begin
      watch_report++;
      watch_header_beat = received;
      watch_start = cycle;
      if (watch_report < SWEEP_REPORTS && cells_closed >= watch_report + 2) begin
        if (next_ready == 0 || cycle - close_cycle[watch_report + 1] < least_lead)
          least_lead = cycle - close_cycle[watch_report + 1];
        next_ready++;
      end
    end

    if (m_axis_tready === 1'b0 && !low_open) begin
      low_open = 1'b1;
      low_begin = cycle;
      low_report = watch_report;
      low_offset = cycle - watch_start;
    end
    else if (m_axis_tready === 1'b1 && low_open) begin
      low_open = 1'b0;
      if (low_report >= 0 && low_report < SWEEP_REPORTS && low_offset == longint'(sweep_offset(low_report)) &&
          cycle - low_begin == sweep_hold(low_report))
        covered[low_report >= SWEEP_OFFSETS][sweep_offset(low_report)] = 1'b1;
    end
  endtask

  // The sweep's case has one repetition a cell, so a repetition end closes a cell.
  task automatic note_closed(input logic [18:0] user, input bit last);
    if (bp_sweep == 0 || user[17:16] != 2'd0 || !last)
      return;
    if (cells_closed < MAX_CLOSED)
      close_cycle[cells_closed] = cycle;
    cells_closed++;
  endtask

  task automatic check_sweep();
    int count;
    bit incomplete;

    if (bp_sweep == 0)
      return;
    incomplete = 1'b0;
    for (int length = 0; length < 2; length++) begin
      count = 0;
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
        count += covered[length][offset];
      $display("STALL %0d-cycle hold: offsets covered %0d of %0d", sweep_hold(length * SWEEP_OFFSETS), count,
               SWEEP_OFFSETS);
      if (count < SWEEP_OFFSETS)
        incomplete = 1'b1;
    end
    $display("STALL next cell closed before the header: %0d of %0d reports, at least %0d cycles before",
             next_ready, SWEEP_REPORTS, least_lead);
    if (next_ready < SWEEP_REPORTS)
      incomplete = 1'b1;
    if (incomplete)
      fail("report sweep incomplete");
  endtask

  // MAIN LOOP
  initial begin
    read_settings();
    load_case();
  end

  always @(posedge core_clk) begin : main
    bit in_valid;
    bit in_taken;
    bit out_taken;
    bit near_reset;
    logic [18:0] in_user;
    bit in_last;

    cycle++;
    if (cycle == 1)
      void'($urandom(seed));

    // sample before the edge takes effect
    in_valid = s_axis_tvalid;
    in_user = s_axis_tuser;
    in_last = s_axis_tlast;
    in_taken = in_valid && s_axis_tready === 1'b1;
    out_taken = m_axis_tvalid === 1'b1 && m_axis_tready;

    if (rst_n == 1'b0) begin
      low_run++;
      high_run = 0;
    end
    else begin
      if (high_run == 0)
        last_low_run = low_run;
      high_run++;
      low_run = 0;
    end
    if (low_run > RESET_SETTLE_CYCLES)
      reset_acted = 1'b1;
    near_reset = low_run > 0 || high_run <= RESET_SETTLE_CYCLES + 1;
    since_seed++;

    check_input(in_valid, in_taken);
    watch_sweep();
    check_report(out_taken, near_reset);

    if (in_taken) begin
      if (!driving)
        fail("input beat taken while the bench was not driving one");
      note_input(in_user, in_last);
      note_closed(in_user, in_last);
      if (in_user[17:16] == KIND_SEEDS)
        since_seed = 0;
      driving = 1'b0;
      pc++;
      beats_sent++;
    end
    if (in_taken || out_taken)
      last_move = cycle;

    previous_in_valid = in_valid;
    previous_in_taken = in_taken;
    previous_out_valid = m_axis_tvalid === 1'b1;
    previous_out_ready = m_axis_tready;
    previous_out_data = m_axis_tdata;
    previous_out_last = m_axis_tlast;

    step_script();
    step_sink(m_axis_tvalid === 1'b1, out_taken);

    if (cycle - last_move > watchdog_cycles)
      fail($sformatf("nothing moved for %0d cycles: event %0d of %0d (type %0d), %0d of %0d report beats",
                     watchdog_cycles, pc, script_count, event_type(pc), received, expected_count));
    if (cycle > max_cycles)
      fail($sformatf("case exceeded %0d cycles: event %0d of %0d, %0d of %0d report beats",
                     max_cycles, pc, script_count, received, expected_count));
  end

endmodule
