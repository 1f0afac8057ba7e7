// Unit testbench of fpe_report and fpe_stall under write bursts and backpressure.
`timescale 1ns / 1ps
module tb_fpe_report;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall_next;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_last;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [2:0]  occupancy;
  logic        out_valid;
  logic        ready_q;

  always #1 clk = !clk;

  fpe_report u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_port_n    (rst_n),
    .stall_next    (stall_next),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .occupancy     (occupancy),
    .out_valid     (out_valid),
    .ready_q       (ready_q)
  );

  fpe_stall u_stall (
    .clk        (clk),
    .rst_n      (rst_n),
    .occupancy  (occupancy),
    .out_valid  (out_valid),
    .ready_q    (ready_q),
    .stall_next (stall_next)
  );

  // WRITER
  // Stands in for the sequencer: its registers hold while its own stall
  // copy is set, and a beat leaves it at every active edge with wr_valid.
  int          burst_percent = 50;
  int          ready_mode = 0;       // 0 toggle, 1 random, 2 low, 3 high
  logic        writer_stall_q;
  logic [31:0] next_number;
  logic        writing = 1'b0;

  function automatic logic [63:0] beat(input logic [31:0] number);
    return {number[1:0], 30'(number * 32'h9E37_79B1), number};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_stall_q <= 1'b0;
      wr_valid       <= 1'b0;
      next_number    <= 0;
    end else begin
      writer_stall_q <= stall_next;
      if (!writer_stall_q) begin
        if (writing && $urandom_range(99) < burst_percent) begin
          wr_valid    <= 1'b1;
          wr_data     <= beat(next_number);
          wr_last     <= (next_number[1:0] == 2'd3);
          next_number <= next_number + 1;
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end
  end

  // SINK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      case (ready_mode)
        0:       m_axis_tready <= !m_axis_tready;
        1:       m_axis_tready <= ($urandom_range(1) == 1);
        2:       m_axis_tready <= 1'b0;
        default: m_axis_tready <= 1'b1;
      endcase
    end
  end

  // CHECKS
  // Sampled at the falling edge, where every register is settled.
  logic [31:0] written = 0;
  logic [31:0] sent = 0;
  int          errors = 0;
  int          stall_sets = 0;
  int          stall_clears = 0;
  int          writes_at_stall = 0;
  int          full_cycles = 0;
  logic        last_stall = 1'b0;
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;
  int          spoil = -1;         // +spoil=N expects a wrong beat N

  initial void'($value$plusargs("spoil=%d", spoil));

  always @(negedge clk) begin
    if (rst_n) begin
      if (wr_valid && !u_report.stall_q) begin
        if (wr_data != beat(written)) begin
          errors++;
          $display("FAIL writer out of step at beat %0d", written);
        end
        written <= written + 1;
        if (stall_next) writes_at_stall++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        logic [63:0] expected;
        expected = beat(sent) ^ 64'(sent == spoil);
        if (m_axis_tdata != expected || m_axis_tlast != (sent[1:0] == 2'd3)) begin
          errors++;
          if (errors <= 20) $display("FAIL beat %0d: got %h, expected %h", sent, m_axis_tdata, expected);
        end
        sent <= sent + 1;
      end
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != held_beat)) begin
        errors++;
        $display("FAIL waiting beat changed before it was taken");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat  <= {m_axis_tlast, m_axis_tdata};
      if (stall_next && !last_stall) stall_sets++;
      if (!stall_next && last_stall) stall_clears++;
      if (occupancy == 3'd4) full_cycles++;
      last_stall <= stall_next;
    end else begin
      held_valid <= 1'b0;
    end
  end

  task automatic phase(input int cycles, input int mode, input int percent);
    ready_mode    = mode;
    burst_percent = percent;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid) begin
      errors++;
      $display("FAIL m_axis_tvalid in the cycle after reset");
    end
    writing = 1'b1;

    phase(2000, 0, 100);
    phase(2000, 0, 40);
    phase(400, 2, 100);
    phase(300, 3, 100);
    phase(3000, 1, 70);
    for (int round = 0; round < 20; round++) begin
      phase($urandom_range(300, 1), $urandom_range(3), $urandom_range(100));
    end
    phase(600, 2, 100);

    // drain what is left
    writing = 1'b0;
    phase(60, 3, 0);
    if (written != sent) begin
      errors++;
      $display("FAIL %0d beats written, %0d sent", written, sent);
    end
    if (stall_sets == 0 || stall_clears != stall_sets || writes_at_stall == 0 || full_cycles == 0) begin
      errors++;
      $display("FAIL stall not exercised: %0d sets, %0d clears, %0d writes as it was set, %0d full cycles",
               stall_sets, stall_clears, writes_at_stall, full_cycles);
    end

    // reset with beats inside
    writing = 1'b1;
    phase(200, 2, 100);
    writing = 1'b0;
    rst_n   = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid || occupancy != 3'd0) begin
      errors++;
      $display("FAIL buffer not empty after reset");
    end

    $display("%0d beats, stall set %0d times, %0d writes as it was set, %0d cycles full",
             sent, stall_sets, writes_at_stall, full_cycles);
    if (errors == 0) begin
      $display("PASS fpe_report");
      $finish;
    end else begin
      $fatal(1, "FAIL fpe_report: %0d errors", errors);
    end
  end

endmodule
