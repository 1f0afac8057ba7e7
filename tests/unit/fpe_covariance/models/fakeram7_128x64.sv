// Behavioural COV macro that overwrites on write and shows noise when not read.
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [128];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {$urandom, $urandom};
        end
    end

endmodule
