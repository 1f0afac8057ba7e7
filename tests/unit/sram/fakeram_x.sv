// Strict SRAM models for the wrapper test: read data lasts exactly one cycle of the free clock.
`timescale 1ns/1ps

module sram_x_model #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  output logic [BITS-1:0]          rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [BITS-1:0]          wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [BITS-1:0] memory [WORDS];
  realtime read_time = -1.0;

  // MACRO EDGES
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      read_time = $realtime;
    end
    else begin
      rd_out <= 'x;
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int i = 0; i < WORDS; i++) begin
        if ($isunknown(addr_in) || i == int'(addr_in))
          memory[i] <= 'x;
      end
    end
  end

  // EXPIRY ON THE FREE CLOCK
  // A gated macro sees no edge, so the word is spoilt from the free clock instead (SRAM_X_CLOCK,
  // the wrapper test's clock unless defined). The X follows the edge by 1 ps, once every register
  // clocked at that edge has taken the word.
`ifndef SRAM_X_CLOCK
`define SRAM_X_CLOCK tb_sram_stall.clk
`endif

  always @(posedge `SRAM_X_CLOCK) begin : expiry
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    if (read_time != edge_time)
      rd_out = 'x;
  end

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  sram_x_model #(.WORDS(128), .BITS(64)) u_model (.*);

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  sram_x_model #(.WORDS(256), .BITS(128)) u_model (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  sram_x_model #(.WORDS(256), .BITS(32)) u_model (.*);

endmodule
