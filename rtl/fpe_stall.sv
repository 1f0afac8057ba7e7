// Next state of the global stall from the report buffer's registers.
module fpe_stall (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] occupancy,
  input  logic       out_valid,   // not used by the present rule
  input  logic       ready_q,     // not used by the present rule
  output logic       stall_next
);

  // STALL RULE
  // One more beat can be written in the cycle that stall_q is set, so three
  // beats already waiting is the limit for a buffer of four.
  assign stall_next = (occupancy >= 3'd3);

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      assert (occupancy <= 3'd4)
        else $error("fpe_stall: occupancy %0d beyond the buffer", occupancy);
    end
  end

endmodule
