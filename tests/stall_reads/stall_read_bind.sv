// Places a stall monitor in every SRAM wrapper's port.
bind fpe_sram_port stall_read_monitor u_stall_reads (
  .clk         (clk),
  .rst_n       (rst_n),
  .stall_q     (stall_q),
  .read_done_q (read_done_q),
  .req_ce      (req_ce),
  .macro_ce    (macro_ce),
  .req_we      (req_we)
);
