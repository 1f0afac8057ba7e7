// Test of the stall monitor on one wrapper: only stalls of two cycles or more that begin on a read count.
`timescale 1ns/1ps
module monitor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall_next = 1'b0;
  logic        req_ce = 1'b0;
  logic        req_we = 1'b0;
  logic [6:0]  req_addr = '0;
  logic [63:0] req_wdata = '0;
  logic [63:0] rdata;
  int          errors = 0;

  always #0.5 clk = ~clk;

  fpe_sram_128x64 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .scan_en    (1'b0),
    .req_ce     (req_ce),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rdata      (rdata)
  );

  // A read request and the stall raised together make the stall begin on the read; a stall raised
  // one cycle later begins after it. A write may wait behind the read, so the macro stays clocked.
  task automatic read_then_stall(input int delay, input int length, input bit write_waits = 1'b0);
    @(negedge clk);
    req_ce = 1'b1;
    req_we = 1'b0;
    stall_next = delay == 0;
    @(negedge clk);
    req_ce = write_waits;
    req_we = write_waits;
    stall_next = 1'b1;
    repeat (delay == 0 ? length - 1 : length) @(negedge clk);
    stall_next = 1'b0;
    @(negedge clk);
    req_ce = 1'b0;
    req_we = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic expect_count(input string label, input longint value, input longint wanted);
    if (value != wanted) begin
      $display("FAIL %s %0d, expected %0d", label, value, wanted);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    req_ce = 1'b1;
    req_we = 1'b1;
    @(negedge clk);
    req_ce = 1'b0;
    req_we = 1'b0;
    repeat (4) @(negedge clk);

    // STALLS
    read_then_stall(0, 1);
    read_then_stall(0, 2);
    read_then_stall(0, 5);
    read_then_stall(1, 4);
    read_then_stall(0, 3, 1'b1);
    @(negedge clk);
    stall_next = 1'b1;
    repeat (3) @(negedge clk);
    stall_next = 1'b0;
    repeat (4) @(negedge clk);

    expect_count("stalls", dut.u_port.u_stall_reads.stalls, 6);
    expect_count("stalls on a read", dut.u_port.u_stall_reads.on_read, 4);
    expect_count("covered", dut.u_port.u_stall_reads.covered, 3);
    expect_count("gated", dut.u_port.u_stall_reads.gated, 2);
    expect_count("longest", dut.u_port.u_stall_reads.longest, 5);
    expect_count("reads", dut.u_port.u_stall_reads.reads, 5);
    expect_count("nearest", dut.u_port.u_stall_reads.nearest, 0);
    if (errors == 0)
      $display("PASS stall monitor");
    $finish;
  end

endmodule
