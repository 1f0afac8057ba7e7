// Test of the three SRAM wrappers: every word read reaches the consumer across stalls, gated cycles and writes.
`timescale 1ns/1ps

module sram_bench #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic clk,
  output int   failures,
  output logic done
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int RING = 16;
  localparam int LATENCY = 3;         // active edges from the request register to the consumer
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  typedef struct packed {
    logic [1:0]   kind;
    logic [7:0]   address;
    logic [127:0] data;
  } op_t;

  // DUT
  logic                    rst_n = 1'b0;
  logic                    stall_next = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    req_ce = 1'b0;
  logic                    req_we = 1'b0;
  logic [ADDRESS_BITS-1:0] req_addr = '0;
  logic [BITS-1:0]         req_wdata = '0;
  logic [BITS-1:0]         rdata;
  logic                    macro_clk;
  logic                    macro_ce;
  logic [BITS-1:0]         macro_rdata;
  logic                    port_stall;
  logic                    port_read_done;

  if (WORDS == 256 && BITS == 128) begin : g_dut
    fpe_sram_256x128 dut (.clk, .rst_n, .stall_next, .scan_en, .req_ce, .req_we, .req_addr, .req_wdata, .rdata);
    assign macro_clk = dut.macro_clk;
    assign macro_ce = dut.macro_ce;
    assign macro_rdata = dut.macro_rdata;
    assign port_stall = dut.u_port.stall_q;
    assign port_read_done = dut.u_port.read_done_q;
  end
  else if (WORDS == 128 && BITS == 64) begin : g_dut
    fpe_sram_128x64 dut (.clk, .rst_n, .stall_next, .scan_en, .req_ce, .req_we, .req_addr, .req_wdata, .rdata);
    assign macro_clk = dut.macro_clk;
    assign macro_ce = dut.macro_ce;
    assign macro_rdata = dut.macro_rdata;
    assign port_stall = dut.u_port.stall_q;
    assign port_read_done = dut.u_port.read_done_q;
  end
  else begin : g_dut
    fpe_sram_256x32 dut (.clk, .rst_n, .stall_next, .scan_en, .req_ce, .req_we, .req_addr, .req_wdata, .rdata);
    assign macro_clk = dut.macro_clk;
    assign macro_ce = dut.macro_ce;
    assign macro_rdata = dut.macro_rdata;
    assign port_stall = dut.u_port.stall_q;
    assign port_read_done = dut.u_port.read_done_q;
  end

  // REQUESTER AND CONSUMER
  // Both keep their own copy of the stall, as every unit does: the request register holds and the
  // consumer register loads only in active cycles.
  op_t             ops [$];
  logic [BITS-1:0] shadow [WORDS];
  logic [BITS-1:0] expected [RING];
  bit              expect_read [RING];
  int              cycle = 0;
  int              active = 0;
  bit              stall_q = 1'b0;
  bit              checking = 1'b1;
  bit              scan_request = 1'b0;
  int              stall_start = -1;  // planned stall, in cycles
  int              stall_length = 0;
  bit              random_stalls = 1'b0;
  int              random_left = 0;
  int              reads_checked = 0;

  // RESULTS
  string name;
  string scenario = "reset";
  int    scenario_errors = 0;
  string first_error;

  task automatic fail(input string message);
    if (scenario_errors == 0)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    scenario_errors++;
    failures++;
  endtask

  task automatic begin_scenario(input string label);
    scenario = label;
    scenario_errors = 0;
  endtask

  task automatic end_scenario();
    if (scenario_errors > 0)
      $display("FAIL %s %s: %0d errors, first at %s", name, scenario, scenario_errors, first_error);
  endtask

  function automatic logic [BITS-1:0] word_of(input int address, input int generation);
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = 32'h9e37_79b9 * (address + 1) + 32'h0101_0101 * i + 32'h3c6e_f372 * generation;
    value[0] = 1'b1;                  // never zero, the value two states give an X
    return value[BITS-1:0];
  endfunction

  function automatic int random_length();
    int draw;
    draw = $urandom_range(99);
    if (draw < 40) return 1;
    if (draw < 65) return 2;
    if (draw < 90) return $urandom_range(8, 3);
    return $urandom_range(60, 20);
  endfunction

  always @(posedge clk) begin : requester
    op_t op;
    int  slot;
    bit  stall_now;

    if (rst_n && !stall_q) begin
      slot = active % RING;
      if (expect_read[slot]) begin
        if ($isunknown(rdata))
          fail($sformatf("unknown word taken, expected %h", expected[slot]));
        else if (rdata !== expected[slot])
          fail($sformatf("word %h taken, expected %h", rdata, expected[slot]));
        reads_checked++;
        expect_read[slot] = 1'b0;
      end

      op = '0;
      if (ops.size() > 0)
        op = ops.pop_front();
      req_ce <= op.kind != IDLE;
      req_we <= op.kind == WRITE;
      req_addr <= op.kind == IDLE ? 'x : op.address[ADDRESS_BITS-1:0];
      req_wdata <= op.kind == WRITE ? op.data[BITS-1:0] : 'x;
      slot = (active + LATENCY) % RING;
      if (op.kind == READ) begin
        expected[slot] = shadow[op.address[ADDRESS_BITS-1:0]];
        expect_read[slot] = checking;
      end
      if (op.kind == WRITE)
        shadow[op.address[ADDRESS_BITS-1:0]] = op.data[BITS-1:0];
      active++;
    end
    stall_q = rst_n && stall_next;

    // stall of the cycle after this edge
    cycle++;
    stall_now = stall_start >= 0 && cycle >= stall_start && cycle < stall_start + stall_length;
    if (random_left > 0) begin
      random_left--;
      stall_now = 1'b1;
    end
    else if (random_stalls) begin
      if ($urandom_range(99) < 8) begin
        random_left = random_length() - 1;
        stall_now = 1'b1;
      end
    end
    stall_next <= stall_now;
    scan_en <= scan_request;
  end

  // MACRO CLOCK
  // The gate must pass an edge exactly when req_ce was high before it, stalled or not, and every
  // edge while scan_en is high.
  int macro_edges = 0;
  bit due_request = 1'b0;
  bit due_scan = 1'b0;
  bit due_stalled = 1'b0;
  int gated_cycles = 0;
  int stalled_edges = 0;
  int scan_edges = 0;

  always @(posedge macro_clk) macro_edges++;

  always @(posedge clk) begin
    due_request <= req_ce;
    due_scan <= scan_en;
    due_stalled <= req_ce & port_stall;
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 2) begin
      if (macro_edges != int'(due_request | due_scan))
        fail($sformatf("%0d macro clock edges with req_ce %b and scan_en %b before the edge", macro_edges,
                       due_request, due_scan));
      if (!due_request && !due_scan)
        gated_cycles++;
      if (macro_edges == 1 && due_stalled)
        stalled_edges++;
      if (macro_edges == 1 && due_scan && !due_request)
        scan_edges++;
    end
    macro_edges = 0;
  end

`ifdef SRAM_X_MODEL
`ifndef VERILATOR
  // MODEL CHECK
  // The strict model must hold the word for one cycle after its read edge and give X afterwards.
  bit read_edge = 1'b0;
  bit read_seen = 1'b0;

  always @(posedge macro_clk) read_edge = macro_ce === 1'b1 && req_we === 1'b0;

  always @(negedge clk) begin
    if (read_edge && $isunknown(macro_rdata))
      fail("model gave X in the cycle after a read");
    else if (!read_edge && read_seen && !$isunknown(macro_rdata))
      fail($sformatf("model still gives %h after the cycle of its read", macro_rdata));
    read_seen |= read_edge;
    read_edge = 1'b0;
  end
`endif
`endif

  // COVERAGE
  // A stall starts on a read when the wrapper's stall copy rises while read_done_q is high, so the
  // hold register must take the word. It is gated when no request waits behind the read.
  int  stall_run = 0;
  bit  run_on_read = 1'b0;
  bit  run_gated = 1'b0;
  bit  run_after_read = 1'b0;
  bit  run_on_request = 1'b0;
  bit  previous_read_done = 1'b0;
  int  on_read_gated [3];
  int  on_read_clocked [3];
  int  after_read = 0;
  int  on_request = 0;
  int  back_to_back = 0;
  int  writes = 0;

  always @(posedge clk) begin : coverage
    if (rst_n && port_stall) begin
      if (stall_run == 0) begin
        run_on_read = port_read_done;
        run_gated = !req_ce;
        run_after_read = previous_read_done && !port_read_done;
        run_on_request = req_ce && !req_we && !port_read_done;
      end
      stall_run++;
    end
    else if (stall_run > 0) begin
      if (run_on_read && run_gated)
        on_read_gated[stall_run > 3 ? 2 : stall_run - 1]++;
      if (run_on_read && !run_gated)
        on_read_clocked[stall_run > 3 ? 2 : stall_run - 1]++;
      after_read += int'(run_after_read);
      on_request += int'(run_on_request);
      stall_run = 0;
    end
    if (rst_n && port_read_done && previous_read_done)
      back_to_back++;
    if (rst_n && macro_ce && req_we)
      writes++;
    previous_read_done = rst_n && port_read_done;
  end

  // SCENARIOS
  function automatic op_t make_op(input logic [1:0] kind, input int address, input int generation);
    op_t op;
    op.kind = kind;
    op.address = 8'(address % WORDS);
    op.data = 128'(word_of(address % WORDS, generation));
    return op;
  endfunction

  task automatic drain();
    int target;
    while (ops.size() > 0 || cycle < stall_start + stall_length || random_left > 0)
      @(negedge clk);
    target = active + LATENCY + 4;
    while (active < target)
      @(negedge clk);
  endtask

  // Letters of a shape: R read, W write, I idle. Every op of a trial takes the address of the
  // next read, so W then R reads the word just written.
  task automatic trial(input string shape, input int offset, input int length, input int number);
    int base;
    int reads;

    @(negedge clk);
    begin_scenario($sformatf("sweep %s o%0d L%0d", shape, offset, length));
    base = (number * 5) % WORDS;
    reads = 0;
    ops.push_back(make_op(IDLE, 0, 0));
    ops.push_back(make_op(IDLE, 0, 0));
    for (int i = 0; i < shape.len(); i++) begin
      case (shape[i])
        "R": begin
          ops.push_back(make_op(READ, base + reads, 0));
          reads++;
        end
        "W": ops.push_back(make_op(WRITE, base + reads, number + 1));
        default: ops.push_back(make_op(IDLE, 0, 0));
      endcase
    end
    // the first op sits in the request register in cycle now + 3
    stall_start = cycle + 3 + offset;
    stall_length = length;
    drain();
    end_scenario();
  endtask

  task automatic random_ops(input int count, input int idle_percent, input int write_percent);
    int draw;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (ops.size() < 2) begin
        draw = $urandom_range(99);
        if (draw < idle_percent)
          ops.push_back(make_op(IDLE, 0, 0));
        else if (draw < idle_percent + write_percent)
          ops.push_back(make_op(WRITE, $urandom_range(WORDS - 1), i + 1000));
        else
          ops.push_back(make_op(READ, $urandom_range(WORDS - 1), 0));
      end
    end
  endtask

  string shapes [12] = '{"R", "RR", "RRRR", "RIR", "RIIR", "IRIIR", "RRIRR", "WR", "RW", "RWR", "WRR", "RIW"};
  int    lengths [5] = '{1, 2, 3, 6, 40};

  task automatic require(input string label, input int count);
    if (count == 0) begin
      $display("FAIL %s coverage: no %s", name, label);
      failures++;
    end
  endtask

  initial begin : script
    int number;
    logic [BITS-1:0] held_word;

    name = $sformatf("%0dx%0d", WORDS, BITS);
    failures = 0;
    done = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // FILL
    // Writes in runs of three with a gated cycle after each run
    begin_scenario("fill");
    for (int address = 0; address < WORDS; address++) begin
      ops.push_back(make_op(WRITE, address, 0));
      if (address % 3 == 2)
        ops.push_back(make_op(IDLE, 0, 0));
    end
    drain();
    end_scenario();

    // STREAM
    begin_scenario("stream");
    for (int i = 0; i < 96; i++)
      ops.push_back(make_op(READ, i, 0));
    drain();
    end_scenario();

    // SWEEP
    number = 0;
    foreach (shapes[s]) begin
      foreach (lengths[l]) begin
        for (int offset = -1; offset <= shapes[s].len() + 1; offset++) begin
          trial(shapes[s], offset, lengths[l], number);
          number++;
        end
      end
    end
    for (int offset = -1; offset <= 2; offset++) begin
      trial("R", offset, 300, number++);
      trial("RRRR", offset, 300, number++);
    end

    // RANDOM
    begin_scenario("random");
    random_stalls = 1'b1;
    random_ops(4000, 35, 15);
    random_stalls = 1'b0;
    drain();
    end_scenario();

    // SCAN
    // Every gate is open while scan_en is high, so the data go unchecked and no stall is raised,
    // which the port's assertions would take for a lost word.
    begin_scenario("scan");
    checking = 1'b0;
    scan_request = 1'b1;
    random_ops(60, 50, 10);
    scan_request = 1'b0;
    drain();
    checking = 1'b1;
    end_scenario();

    begin_scenario("after scan");
    for (int i = 0; i < 8; i++)
      ops.push_back(make_op(READ, i * 3, 0));
    drain();
    end_scenario();

    // RESET IN TRAFFIC
    // The reset clears control state only, so the bank output register keeps the word of the last
    // read through it, after a write too, and a read in the first cycle after it is served.
    begin_scenario("reset in traffic");
    ops.push_back(make_op(READ, 5, 0));
    ops.push_back(make_op(WRITE, 9, 77));
    drain();
    held_word = rdata;
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (rdata !== held_word)
        fail($sformatf("bank output register changed to %h in reset, held %h", rdata, held_word));
    end
    rst_n = 1'b1;
    ops.push_back(make_op(READ, 9, 0));
    @(negedge clk);
    if (rdata !== held_word)
      fail($sformatf("bank output register changed to %h as the reset ended, held %h", rdata, held_word));
    drain();
    end_scenario();

    require("checked read", reads_checked);
    require("write", writes);
    require("back-to-back reads", back_to_back);
    require("gated cycle", gated_cycles);
    require("stalled macro edge", stalled_edges);
    require("scan edge with req_ce low", scan_edges);
    require("gated stall of 1 cycle on a read", on_read_gated[0]);
    require("gated stall of 2 cycles on a read", on_read_gated[1]);
    require("gated stall of 3 or more cycles on a read", on_read_gated[2]);
    require("clocked stall of 1 cycle on a read", on_read_clocked[0]);
    require("clocked stall of 2 cycles on a read", on_read_clocked[1]);
    require("clocked stall of 3 or more cycles on a read", on_read_clocked[2]);
    require("stall in the cycle after a read", after_read);
    require("stall on a waiting read request", on_request);
    $display("%s: %0d reads checked, %0d writes, %0d back-to-back, %0d gated cycles, %0d stalled edges, %0d scan edges",
             name, reads_checked, writes, back_to_back, gated_cycles, stalled_edges, scan_edges);
    $display("%s: stalls on a read, gated %0d/%0d/%0d, clocked %0d/%0d/%0d (1, 2, 3+ cycles), %0d after a read, %0d on a request",
             name, on_read_gated[0], on_read_gated[1], on_read_gated[2], on_read_clocked[0], on_read_clocked[1],
             on_read_clocked[2], after_read, on_request);
    done = 1'b1;
  end

endmodule

module tb_sram_stall;

  logic clk = 1'b0;
  int   failures [3];
  logic done [3];

  always #0.5 clk = ~clk;

  sram_bench #(.WORDS(128), .BITS(64)) bench_128x64 (.clk(clk), .failures(failures[0]), .done(done[0]));
  sram_bench #(.WORDS(256), .BITS(128)) bench_256x128 (.clk(clk), .failures(failures[1]), .done(done[1]));
  sram_bench #(.WORDS(256), .BITS(32)) bench_256x32 (.clk(clk), .failures(failures[2]), .done(done[2]));

  initial begin
    wait (done[0] === 1'b1 && done[1] === 1'b1 && done[2] === 1'b1);
    @(negedge clk);
`ifdef SRAM_X_MODEL
    $display("model: strict, X one cycle after each read");
`else
    $display("model: project's");
`endif
    if (failures[0] + failures[1] + failures[2] == 0)
      $display("PASS three wrappers");
    else
      $display("FAIL three wrappers: %0d errors", failures[0] + failures[1] + failures[2]);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
