`timescale 1ns/1ps

module models_tb;

  logic clk = 1'b0;
  logic probe = 1'bx;
  logic four_state;
  int errors [3];
  logic done [3];

  assign four_state = probe === 1'bx;

  always #1 clk = ~clk;

  // SRAM MODELS
  ram_check #(.WORDS(256), .BITS(128)) check_256x128 (.clk(clk), .four_state(four_state), .errors(errors[0]), .done(done[0]));
  ram_check #(.WORDS(128), .BITS(64)) check_128x64 (.clk(clk), .four_state(four_state), .errors(errors[1]), .done(done[1]));
  ram_check #(.WORDS(256), .BITS(32)) check_256x32 (.clk(clk), .four_state(four_state), .errors(errors[2]), .done(done[2]));

  // CLOCK GATE
  logic gate_clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gate_errors = 0;
  logic gate_done = 1'b0;
  int pulses = 0;

  ICGx1_ASAP7_75t_L gate (.GCLK(gated_clk), .CLK(gate_clk), .ENA(enable), .SE(test_enable));

  always @(posedge gated_clk)
    pulses++;

  task automatic count_pulses(input string step, input logic ena, input logic se, input int expected);
    enable = ena;
    test_enable = se;
    pulses = 0;
    repeat (4) begin
      #2 gate_clk = 1'b1;
      #2 gate_clk = 1'b0;
    end
    if (pulses != expected) begin
      $display("ERROR clock gate %s: %0d pulses, expected %0d", step, pulses, expected);
      gate_errors++;
    end
  endtask

  initial begin
    #1;
    gate_clk = 1'b0;
    #2;
    count_pulses("ENA 0 SE 0", 1'b0, 1'b0, 0);
    count_pulses("ENA 1 SE 0", 1'b1, 1'b0, 4);
    count_pulses("ENA 0 SE 1", 1'b0, 1'b1, 4);
    count_pulses("ENA 0 SE 0 again", 1'b0, 1'b0, 0);

    // enable rising while the clock is high must wait for the next cycle
    #2 gate_clk = 1'b1;
    #1 enable = 1'b1;
    #1;
    if (gated_clk !== 1'b0) begin
      $display("ERROR clock gate: GCLK rose with ENA in the high phase");
      gate_errors++;
    end
    gate_clk = 1'b0;

    // enable falling while the clock is high must not cut the pulse
    #2 gate_clk = 1'b1;
    #1 enable = 1'b0;
    #1;
    if (gated_clk !== 1'b1) begin
      $display("ERROR clock gate: GCLK pulse cut by ENA in the high phase");
      gate_errors++;
    end
    gate_clk = 1'b0;
    #2 gate_clk = 1'b1;
    #1;
    if (gated_clk !== 1'b0) begin
      $display("ERROR clock gate: GCLK still runs after ENA fell");
      gate_errors++;
    end
    gate_clk = 1'b0;
    gate_done = 1'b1;
  end

  // RESULT
  initial begin
    wait (done[0] && done[1] && done[2] && gate_done);
    #10;
    $display("four-state checks %s", four_state ? "on" : "off");
    if (errors[0] + errors[1] + errors[2] + gate_errors == 0) begin
      $display("MODELS PASS");
    end
    else begin
      $display("MODELS FAIL");
      $error("model test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("MODELS FAIL");
    $error("model test timed out");
    $finish;
  end

endmodule
