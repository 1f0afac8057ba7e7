// Wrapper of the fakeram7_256x32 macro with bank output and stall hold registers.
module fpe_sram_256x32 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           stall_next,
  input  logic           scan_en,
  input  logic           req_ce,
  input  logic           req_we,
  input  logic [7:0]     req_addr,
  input  logic [31:0]    req_wdata,
  output logic [31:0]    rdata
);

  logic           macro_ce;
  logic           macro_clk;
  logic [31:0]    macro_rdata;

  // MACRO
  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (req_addr),
    .we_in   (req_we),
    .wd_in   (req_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // OUTPUT AND HOLD REGISTERS
  fpe_sram_port #(
    .WIDTH (32)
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

endmodule
