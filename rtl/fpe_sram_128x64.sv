// Wrapper of the fakeram7_128x64 macro with bank output and stall hold registers.
module fpe_sram_128x64 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           stall_next,
  input  logic           scan_en,
  input  logic           req_ce,
  input  logic           req_we,
  input  logic [6:0]     req_addr,
  input  logic [63:0]    req_wdata,
  output logic [63:0]    rdata
);

  logic           macro_ce;
  logic           macro_clk;
  logic [63:0]    macro_rdata;

  // MACRO
  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (req_addr),
    .we_in   (req_we),
    .wd_in   (req_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // OUTPUT AND HOLD REGISTERS
  fpe_sram_port #(
    .WIDTH (64)
  ) u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall_next  (stall_next),
    .scan_en     (scan_en),
    .req_ce      (req_ce),
    .req_we      (req_we),
    .macro_ce    (macro_ce),
    .macro_clk   (macro_clk),
    .macro_rdata (macro_rdata),
    .rdata       (rdata)
  );

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  // Every write is also a request, so the macro enable decides on reads alone.
  write_enabled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) req_we |-> req_ce)
    else $error("write request without enable");

endmodule
