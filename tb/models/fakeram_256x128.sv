module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // Read data is valid only in the cycle after a read, so a write or an idle cycle leaves rd_out unknown.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // unknown enable or address on a write
      for (int i = 0; i < 256; i++) begin
        if ($isunknown(addr_in) || i == int'(addr_in))
          memory[i] <= 'x;
      end
    end
  end

endmodule
