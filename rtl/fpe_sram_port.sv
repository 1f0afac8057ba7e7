// Stall copy, macro clock gate, bank output register and hold register shared by the SRAM wrappers.
module fpe_sram_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall_next,
  input  logic             scan_en,
  input  logic             req_ce,
  input  logic             req_we,
  output logic             macro_ce,
  output logic             macro_clk,
  input  logic [WIDTH-1:0] macro_rdata,
  output logic [WIDTH-1:0] rdata
);

  // STALL COPY
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // MACRO ENABLE
  assign macro_ce = req_ce & ~stall_q;

  // MACRO CLOCK GATE
  // The gate opens on the request alone, without the stall, so a stalled request still clocks the
  // macro with its enable low and the stall acts at the macro enable as at every other.
  fpe_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (req_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // READ TRACKING
  // These two flags follow every edge, stalled or not, because the macro output lasts one cycle only.
  logic read_done_q;                  // macro output valid this cycle
  logic hold_valid_q;                 // hold register owes rdata a word

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      read_done_q <= macro_ce & ~req_we;
      if (read_done_q & stall_q) begin
        hold_valid_q <= 1'b1;
      end else if (~stall_q) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  // HOLD REGISTER
  logic hold_clk;
  logic [WIDTH-1:0] hold_q;

  fpe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done_q & stall_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= macro_rdata;
  end

  // BANK OUTPUT REGISTER
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (read_done_q | hold_valid_q) & ~stall_q;

  fpe_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (hold_valid_q) begin
      rdata <= hold_q;
    end else begin
      rdata <= macro_rdata;
    end
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  // A read performed at an edge reaches rdata at the end of the next active cycle, from the macro
  // or, after a stall, from the hold register.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |-> !macro_ce)
   else $error("macro enabled while stalled");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) !(read_done_q && hold_valid_q))
   else $error("read result overwrites a held word");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) read_done_q && stall_q |=> hold_valid_q)
   else $error("read result not held");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) (read_done_q || hold_valid_q) && !stall_q |-> rdata_load)
   else $error("read result not loaded");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) rdata_load && hold_valid_q |=> rdata == $past(hold_q))
   else $error("held word lost");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) rdata_load && !hold_valid_q |=> rdata == $past(macro_rdata))
   else $error("read word lost");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1]) stall_q |=> $stable(rdata))
   else $error("bank output register moved under a stall");

endmodule
