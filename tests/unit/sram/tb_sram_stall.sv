// Directed test of an SRAM wrapper: a stream of reads keeps every word across stalls that start at each offset.
`timescale 1ns/1ps
module tb_sram_stall;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall_next;
  logic        req_ce = 1'b0;
  logic        req_we = 1'b0;
  logic [6:0]  req_addr = '0;
  logic [63:0] req_wdata = '0;
  logic [63:0] rdata;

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

  // REQUESTER AND CONSUMER
  // Both keep their own copy of the stall, as every unit does: the request register holds and the
  // consumer register loads only in active cycles.
  logic        stall_q = 1'b0;
  logic        streaming = 1'b0;
  logic [63:0] seen [0:511];
  int          seen_count = 0;
  int          issued = 0;
  int          step = 0;
  int          pattern = 0;

  function automatic logic [63:0] word_of(input int address);
    return {32'(address) ^ 32'h5a5a_0f0f, 32'(address * 7919)};
  endfunction

  // STALL PATTERNS
  // A stall of one cycle at eight offsets, one of 300 cycles, a periodic one and a scattered one.
  function automatic logic stall_at(input int cycle);
    case (pattern)
      0: return 1'b0;
      1, 2, 3, 4, 5, 6, 7, 8: return cycle == 10 + pattern;
      9: return cycle >= 20 && cycle < 320;
      10: return (cycle % 5) == 3;
      default: return ((cycle * 37) % 11) < 3;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    stall_q <= rst_n ? stall_next : 1'b0;
    if (streaming) begin
      step <= step + 1;
      if (!stall_q) begin
        // the address register moves on, the consumer takes the bank output register
        if (issued < 96) begin
          req_ce <= 1'b1;
          req_addr <= 7'(issued);
          issued <= issued + 1;
        end else begin
          req_ce <= 1'b0;
        end
        if (seen_count < 512) begin
          seen[seen_count] <= rdata;
          seen_count <= seen_count + 1;
        end
      end
    end
  end

  always_comb begin
    stall_next = streaming && stall_at(step);
  end

  task automatic run_stream(output logic [63:0] result [0:511], output int count);
    @(negedge clk);
    seen_count = 0;
    issued = 0;
    step = 0;
    req_we = 1'b0;
    streaming = 1'b1;
    repeat (500) @(posedge clk);
    @(negedge clk);
    streaming = 1'b0;
    req_ce = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 512; i++) begin
      result[i] = seen[i];
    end
    count = seen_count;
  endtask

  logic [63:0] reference [0:511];
  logic [63:0] trial [0:511];
  int reference_count;
  int trial_count;
  int failures = 0;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // FILL
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      req_ce = 1'b1;
      req_we = 1'b1;
      req_addr = 7'(address);
      req_wdata = word_of(address);
    end
    @(negedge clk);
    req_ce = 1'b0;
    req_we = 1'b0;

    pattern = 0;
    run_stream(reference, reference_count);
    for (int i = 0; i < 96; i++) begin
      if (reference[i + 3] !== word_of(i)) begin
        $display("FAIL stall-free read %0d gave %h", i, reference[i + 3]);
        failures++;
      end
    end

    for (pattern = 1; pattern <= 11; pattern++) begin
      run_stream(trial, trial_count);
      for (int i = 3; i < 99; i++) begin
        if (trial[i] !== reference[i]) begin
          $display("FAIL pattern %0d: active sample %0d is %h, %h without stalls", pattern, i, trial[i], reference[i]);
          failures++;
          break;
        end
      end
    end

    if (failures == 0) begin
      $display("PASS 11 stall patterns, 96 consecutive reads each");
    end
    $finish;
  end

endmodule
