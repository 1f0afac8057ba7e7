// Behavioural lane array for the covariance bench: seven edges from issue to accumulator, CHAIN and CONJB only.
module cov_lane_model #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stall_next,
    input  logic        drain_early,     // sample the shadow at edge d+1 instead of d+2
    input  logic        ctrl_valid,
    input  logic [1:0]  ctrl_op,
    input  logic [1:0]  ctrl_acc,
    input  logic        ctrl_clear,
    input  logic [1:0]  ctrl_local,
    input  logic [31:0] bcast_data,
    input  logic [31:0] chain_in,
    input  logic [3:0]  drain_lane,
    input  logic [1:0]  drain_acc,
    output logic [79:0] drain_data
);

    typedef struct packed {
        logic       valid;
        logic [1:0] op;
        logic [1:0] acc;
        logic       clear;
        logic [1:0] local_action;
    } control_t;

    function automatic logic [39:0] sat40(input logic signed [40:0] value);
        if (value > 41'sh7f_ffff_ffff) begin
            sat40 = 40'h7f_ffff_ffff;
        end else if (value < -41'sh80_0000_0000) begin
            sat40 = 40'h80_0000_0000;
        end else begin
            sat40 = value[39:0];
        end
    endfunction

    logic        stall_q;
    control_t    control_q [1:6];
    logic [31:0] x_q;
    logic [31:0] local_q [LANES];
    logic [79:0] product_q [4:6][LANES];
    logic [79:0] acc_q [LANES][4];
    logic [79:0] shadow_q [LANES][4];
    logic [5:0]  drain_select_q;
    logic [79:0] early_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= stall_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= 6; s++) begin
                control_q[s] <= '0;
            end
        end else if (!stall_q) begin
            // ROOT AND OPERAND REGISTERS
            control_q[1] <= '{ctrl_valid, ctrl_op, ctrl_acc, ctrl_clear, ctrl_local};
            for (int s = 2; s <= 6; s++) begin
                control_q[s] <= control_q[s-1];
            end
            x_q <= bcast_data;
            if (control_q[2].local_action == 2'd2) begin
                for (int l = 0; l < LANES - 1; l++) begin
                    local_q[l] <= local_q[l+1];
                end
                local_q[LANES-1] <= chain_in;
            end

            // PRODUCTS
            for (int l = 0; l < LANES; l++) begin
                logic signed [15:0] xr;
                logic signed [15:0] xi;
                logic signed [15:0] br;
                logic signed [15:0] bi;
                logic signed [31:0] rr;
                logic signed [31:0] ii;
                logic signed [31:0] ir;
                logic signed [31:0] ri;
                xr = x_q[15:0];
                xi = x_q[31:16];
                br = local_q[l][15:0];
                bi = local_q[l][31:16];
                rr = xr * br;
                ii = xi * bi;
                ir = xi * br;
                ri = xr * bi;
                product_q[4][l] <= {40'(ir) - 40'(ri), 40'(rr) + 40'(ii)};
                product_q[5][l] <= product_q[4][l];
                product_q[6][l] <= product_q[5][l];
            end

            // ACCUMULATORS
            if (control_q[6].valid) begin
                for (int l = 0; l < LANES; l++) begin
                    logic [79:0] old;
                    logic [79:0] product;
                    old = acc_q[l][control_q[6].acc];
                    product = product_q[6][l];
                    if (control_q[6].clear) begin
                        shadow_q[l][control_q[6].acc] <= old;
                        acc_q[l][control_q[6].acc] <= product;
                    end else begin
                        acc_q[l][control_q[6].acc] <= {sat40(41'(signed'(old[79:40])) + 41'(signed'(product[79:40]))),
                                                       sat40(41'(signed'(old[39:0])) + 41'(signed'(product[39:0])))};
                    end
                end
            end

            // DRAIN
            drain_select_q <= {drain_lane, drain_acc};
            early_q <= shadow_q[drain_lane][drain_acc];
            drain_data <= drain_early ? early_q : shadow_q[drain_select_q[5:2]][drain_select_q[1:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !stall_q && control_q[3].valid) begin
            assert (control_q[3].op == 2'd2) else $error("lane model: only CONJB is modelled");
        end
    end

endmodule
