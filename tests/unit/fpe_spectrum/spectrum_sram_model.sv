// Behavioural SRAM wrapper for the spectrum bench: bank output and hold registers.
module spectrum_sram_model #(
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stall_next,
  input  logic                 req_ce,
  input  logic                 req_we,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [DATA_BITS-1:0] req_wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] memory [1 << ADDR_BITS];
  logic                 stall_q;
  logic                 read_done;
  logic [DATA_BITS-1:0] macro_out;     // valid in the cycle after a read only
  logic                 hold_valid;
  logic [DATA_BITS-1:0] hold;

  function automatic logic [DATA_BITS-1:0] garbage();
    logic [DATA_BITS-1:0] word;
    for (int part = 0; part < DATA_BITS; part += 32) word[part +: 32] = $urandom;
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_q    <= 1'b0;
      read_done  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      stall_q   <= stall_next;
      read_done <= req_ce & !req_we & !stall_q;
      macro_out <= (req_ce & !req_we & !stall_q) ? memory[req_addr] : garbage();
      if (req_ce & req_we & !stall_q) begin
        memory[req_addr] <= req_wdata;
      end
      if (read_done & stall_q) begin
        hold       <= macro_out;
        hold_valid <= 1'b1;
      end
      if (!stall_q) begin
        if (read_done) begin
          rdata <= macro_out;
        end else if (hold_valid) begin
          rdata      <= hold;
          hold_valid <= 1'b0;
        end
      end
    end
  end

endmodule
