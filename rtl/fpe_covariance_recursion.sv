// Shift recursion, block scaling, forward-backward average and COV bank writes of the covariance builder.
module fpe_covariance_recursion (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         scan_en,
    input  logic         start,
    input  logic         issue_valid,
    input  logic         issue_measure,   // diagonal 0 pass for the block exponent, no writes
    input  logic [4:0]   issue_d,
    input  logic [4:0]   issue_i,
    input  logic [31:0]  operand_a,       // h[i-1]
    input  logic [31:0]  operand_b,       // h[i-1+d]
    input  logic [31:0]  operand_c,       // h[K+i-1]
    input  logic [31:0]  operand_e,       // h[K+i-1+d]
    input  logic [79:0]  lag_head,        // r[d]
    output logic         lag_take,
    output logic [4:0]   e_cov,
    output logic [7:0]   cov_we,
    output logic [55:0]  cov_addr,
    output logic [511:0] cov_wdata,
    output logic         written_last
);

    // FUNCTIONS
    function automatic logic [39:0] sat40(input logic [40:0] value);
        if (value[40] != value[39]) begin
            sat40 = value[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
        end else begin
            sat40 = value[39:0];
        end
    endfunction

    function automatic logic [23:0] sat24(input logic signed [40:0] value);
        if (value > 41'sh7fffff) begin
            sat24 = 24'h7fffff;
        end else if (value < -41'sh800000) begin
            sat24 = 24'h800000;
        end else begin
            sat24 = value[23:0];
        end
    endfunction

    function automatic logic [23:0] scale_entry(input logic [39:0] value, input logic [4:0] shift, input logic [15:0] round);
        logic signed [40:0] rounded;
        rounded = $signed({value[39], value}) + $signed({25'd0, round});
        scale_entry = sat24(rounded >>> shift);
    endfunction

    // The rounded half of a sum of two 24-bit values always fits 24 bits, so sat24 is left out.
    function automatic logic [23:0] average(input logic [23:0] x, input logic [23:0] y);
        logic [24:0] total;
        total = {x[23], x} + {y[23], y} + 25'd1;
        average = total[24:1];
    endfunction

    function automatic logic [23:0] negate(input logic [23:0] value);
        negate = (value == 24'h800000) ? 24'h7fffff : -value;
    endfunction

    function automatic logic [4:0] exponent_of(input logic [39:0] value);
        exponent_of = 5'd0;
        for (int b = 23; b < 39; b++) begin
            if (value[b]) begin
                exponent_of = 5'(b - 22);
            end
        end
    endfunction

    // ENTRY FLAGS
    logic [6:0] diagonal_sum;               // 2i + d
    logic       second_half;
    logic       middle;
    logic       split;

    assign diagonal_sum = {1'b0, issue_i, 1'b0} + {2'b0, issue_d};
    assign second_half = diagonal_sum >= 7'd31;
    assign middle = diagonal_sum == 7'd31;
    assign split = second_half && !middle &&
                   (((issue_d[2:0] == 3'd0) && (issue_d != 5'd0)) || (issue_d[0] && (diagonal_sum[2:0] == 3'd7)));

    // STAGE 1 OPERANDS
    logic        s1_valid_q;
    logic        s1_measure_q;
    logic        s1_measure_last_q;
    logic        s1_first_q;
    logic        s1_write_q;
    logic        s1_middle_q;
    logic        s1_split_q;
    logic        s1_last_q;
    logic [4:0]  s1_d_q;
    logic [4:0]  s1_i_q;
    logic [15:0] multiplicand_q [4];        // a_i, a_q, c_i, c_q
    logic [23:0] digits_q [4];              // b_i, b_q, e_i, e_q
    logic [23:0] digits [4];
    logic        s1_clk;

    fpe_booth_encoder u_encode_b_i (
        .operand (operand_b[15:0]),
        .digits  (digits[0])
    );

    fpe_booth_encoder u_encode_b_q (
        .operand (operand_b[31:16]),
        .digits  (digits[1])
    );

    fpe_booth_encoder u_encode_e_i (
        .operand (operand_e[15:0]),
        .digits  (digits[2])
    );

    fpe_booth_encoder u_encode_e_q (
        .operand (operand_e[31:16]),
        .digits  (digits[3])
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
        end else if (advance) begin
            s1_valid_q <= issue_valid;
        end
    end

    fpe_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (advance & issue_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_measure_q <= issue_measure;
        s1_measure_last_q <= issue_measure && (issue_i == 5'd31);
        s1_first_q <= issue_i == 5'd0;
        s1_write_q <= second_half && !issue_measure;
        s1_middle_q <= middle;
        s1_split_q <= split && !issue_measure;
        s1_last_q <= (issue_d == 5'd31) && !issue_measure;
        s1_d_q <= issue_d;
        s1_i_q <= issue_i;
        multiplicand_q[0] <= operand_a[15:0];
        multiplicand_q[1] <= operand_a[31:16];
        multiplicand_q[2] <= operand_c[15:0];
        multiplicand_q[3] <= operand_c[31:16];
        for (int k = 0; k < 4; k++) begin
            digits_q[k] <= digits[k];
        end
    end

    // STAGE 2 PARTIAL PRODUCTS
    // Tree 0 is -Re(a conj(b)), tree 1 -Im(a conj(b)), tree 2 Re(c conj(e)), tree 3 Im(c conj(e)).
    logic [3:0][32:0] rows [4];
    logic [1:0]       correction [4];
    logic [3:0][32:0] rows_q [4];
    logic [1:0]       correction_q [4];
    logic [6:0]       s2_control_q;         // measure, measure_last, first, write, middle, split, last
    logic [4:0]       s2_d_q;
    logic [4:0]       s2_i_q;
    logic             s2_valid_q;
    logic             s2_clk;

    fpe_tree_front #(.WIDTH(33)) u_front_0 (
        .digits_a       (digits_q[0]),
        .flip_a         (1'b1),
        .multiplicand_a (multiplicand_q[0]),
        .digits_b       (digits_q[1]),
        .flip_b         (1'b1),
        .multiplicand_b (multiplicand_q[1]),
        .rows           (rows[0]),
        .correction     (correction[0])
    );

    fpe_tree_front #(.WIDTH(33)) u_front_1 (
        .digits_a       (digits_q[0]),
        .flip_a         (1'b1),
        .multiplicand_a (multiplicand_q[1]),
        .digits_b       (digits_q[1]),
        .flip_b         (1'b0),
        .multiplicand_b (multiplicand_q[0]),
        .rows           (rows[1]),
        .correction     (correction[1])
    );

    fpe_tree_front #(.WIDTH(33)) u_front_2 (
        .digits_a       (digits_q[2]),
        .flip_a         (1'b0),
        .multiplicand_a (multiplicand_q[2]),
        .digits_b       (digits_q[3]),
        .flip_b         (1'b0),
        .multiplicand_b (multiplicand_q[3]),
        .rows           (rows[2]),
        .correction     (correction[2])
    );

    fpe_tree_front #(.WIDTH(33)) u_front_3 (
        .digits_a       (digits_q[2]),
        .flip_a         (1'b0),
        .multiplicand_a (multiplicand_q[3]),
        .digits_b       (digits_q[3]),
        .flip_b         (1'b1),
        .multiplicand_b (multiplicand_q[2]),
        .rows           (rows[3]),
        .correction     (correction[3])
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid_q <= 1'b0;
        end else if (advance) begin
            s2_valid_q <= s1_valid_q;
        end
    end

    fpe_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (advance & s1_valid_q),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        for (int t = 0; t < 4; t++) begin
            rows_q[t] <= rows[t];
            correction_q[t] <= correction[t];
        end
        s2_control_q <= {s1_measure_q, s1_measure_last_q, s1_first_q, s1_write_q, s1_middle_q, s1_split_q, s1_last_q};
        s2_d_q <= s1_d_q;
        s2_i_q <= s1_i_q;
    end

    // STAGE 3 CARRY-SAVE PRODUCTS
    logic [32:0] tree_sum [4];
    logic [32:0] tree_carry [4];
    logic [32:0] tree_sum_q [4];
    logic [32:0] tree_carry_q [4];
    logic [6:0]  s3_control_q;
    logic [4:0]  s3_d_q;
    logic [4:0]  s3_i_q;
    logic        s3_valid_q;
    logic        s3_clk;

    for (genvar t = 0; t < 4; t++) begin : g_back
        fpe_tree_back #(.WIDTH(33)) u_back (
            .rows       (rows_q[t]),
            .correction (correction_q[t]),
            .sum        (tree_sum[t]),
            .carry      (tree_carry[t])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid_q <= 1'b0;
        end else if (advance) begin
            s3_valid_q <= s2_valid_q;
        end
    end

    fpe_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (advance & s2_valid_q),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        for (int t = 0; t < 4; t++) begin
            tree_sum_q[t] <= tree_sum[t];
            tree_carry_q[t] <= tree_carry[t];
        end
        s3_control_q <= s2_control_q;
        s3_d_q <= s2_d_q;
        s3_i_q <= s2_i_q;
    end

    // STAGE 4 DIFFERENCE OF PRODUCTS
    // The difference of the two products fits 33 bits, so the wrap of the trees is exact here.
    logic [32:0] merged_sum [2];
    logic [32:0] merged_carry [2];
    logic [32:0] delta [2];
    logic [32:0] delta_q [2];
    logic [6:0]  s4_control_q;
    logic [4:0]  s4_d_q;
    logic [4:0]  s4_i_q;
    logic        s4_valid_q;
    logic        s4_clk;

    for (genvar c = 0; c < 2; c++) begin : g_delta
        fpe_compressor_array #(.WIDTH(33)) u_merge (
            .in0   (tree_sum_q[c]),
            .in1   (tree_carry_q[c]),
            .in2   (tree_sum_q[c+2]),
            .in3   (tree_carry_q[c+2]),
            .sum   (merged_sum[c]),
            .carry (merged_carry[c])
        );

        // A plain sum lets synthesis build a prefix adder, because the 4:2 level ahead of it leaves
        // too little of the cycle for a carry-skip adder.
        assign delta[c] = merged_sum[c] + merged_carry[c];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid_q <= 1'b0;
        end else if (advance) begin
            s4_valid_q <= s3_valid_q;
        end
    end

    fpe_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (advance & s3_valid_q),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
        delta_q[0] <= delta[0];
        delta_q[1] <= delta[1];
        s4_control_q <= s3_control_q;
        s4_d_q <= s3_d_q;
        s4_i_q <= s3_i_q;
    end

    // STAGE 5 RECURSION
    logic [39:0] entry_q [2];               // R[i][i+d], I then Q
    logic [6:0]  s5_control_q;
    logic [4:0]  s5_d_q;
    logic [4:0]  s5_i_q;
    logic        s5_valid_q;
    logic        s5_clk;
    logic        s4_first;

    assign s4_first = s4_control_q[4];
    assign lag_take = s4_valid_q && s4_first && !s4_control_q[6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_valid_q <= 1'b0;
        end else if (advance) begin
            s5_valid_q <= s4_valid_q;
        end
    end

    fpe_clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (advance & s4_valid_q),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always_ff @(posedge s5_clk) begin
        for (int c = 0; c < 2; c++) begin
            if (s4_first) begin
                entry_q[c] <= lag_head[40*c +: 40];
            end else begin
                entry_q[c] <= sat40({entry_q[c][39], entry_q[c]} + {{8{delta_q[c][32]}}, delta_q[c]});
            end
        end
        s5_control_q <= s4_control_q;
        s5_d_q <= s4_d_q;
        s5_i_q <= s4_i_q;
    end

    // BLOCK EXPONENT
    logic [39:0] largest_q;
    logic        exponent_load_q;
    logic [15:0] round_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            exponent_load_q <= 1'b0;
            e_cov <= 5'd0;
            round_q <= 16'd0;
        end else if (advance) begin
            if (start) begin
                largest_q <= 40'd0;
            end else if (s5_valid_q && s5_control_q[6] && !entry_q[0][39] && (entry_q[0] > largest_q)) begin
                largest_q <= entry_q[0];
            end
            exponent_load_q <= s5_valid_q && s5_control_q[5];
            if (exponent_load_q) begin
                e_cov <= exponent_of(largest_q);
                round_q <= (exponent_of(largest_q) == 5'd0) ? 16'd0 : 16'(16'd1 << (exponent_of(largest_q) - 5'd1));
            end
        end
    end

    // STAGE 6 SCALING
    logic [23:0] scaled_q [2];
    logic [3:0]  s6_control_q;              // write, middle, split, last
    logic [4:0]  s6_d_q;
    logic [4:0]  s6_i_q;
    logic [4:0]  s6_partner_q;             // 31 - d - i
    logic        s6_valid_q;
    logic        s6_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s6_valid_q <= 1'b0;
        end else if (advance) begin
            s6_valid_q <= s5_valid_q && !s5_control_q[6];
        end
    end

    fpe_clock_gate u_s6_gate (
        .clk         (clk),
        .enable      (advance & s5_valid_q & ~s5_control_q[6]),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    always_ff @(posedge s6_clk) begin
        scaled_q[0] <= scale_entry(entry_q[0], e_cov, round_q);
        scaled_q[1] <= scale_entry(entry_q[1], e_cov, round_q);
        s6_control_q <= s5_control_q[3:0];
        s6_d_q <= s5_d_q;
        s6_i_q <= s5_i_q;
        s6_partner_q <= 5'd31 - s5_d_q - s5_i_q;
    end

    // DIAGONAL BUFFER
    // Entries of the first half of a diagonal (2i + d < 31, so i < 16) wait here for their partner
    // 31 - d - i, which comes later and writes both. The buffer is packed, so that each entry is a
    // register of its own under its clock gate.
    logic [15:0][47:0] diagonal_q;
    logic [47:0] partner;

    assign partner = s6_control_q[2] ? {scaled_q[1], scaled_q[0]} : diagonal_q[s6_partner_q[3:0]];

    for (genvar x = 0; x < 16; x++) begin : g_diagonal
        logic diagonal_clk;

        fpe_clock_gate u_diagonal_gate (
            .clk         (clk),
            .enable      (advance & s6_valid_q & ~s6_control_q[3] & (s6_i_q[3:0] == 4'(x))),
            .test_enable (scan_en),
            .gated_clk   (diagonal_clk)
        );

        always_ff @(posedge diagonal_clk) begin
            diagonal_q[x] <= {scaled_q[1], scaled_q[0]};
        end
    end

    // STAGE 7 AVERAGE
    logic [23:0] mean_q [2];
    logic        a_valid_q;
    logic        a_middle_q;
    logic        a_split_q;
    logic        a_last_q;
    logic [4:0]  a_d_q;
    logic [4:0]  a_i_q;
    logic [4:0]  a_partner_q;
    logic        a_load;
    logic        a_clk;

    assign a_load = s6_valid_q && s6_control_q[3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid_q <= 1'b0;
        end else if (advance) begin
            a_valid_q <= a_load;
        end
    end

    fpe_clock_gate u_a_gate (
        .clk         (clk),
        .enable      (advance & a_load),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always_ff @(posedge a_clk) begin
        mean_q[0] <= average(scaled_q[0], partner[23:0]);
        mean_q[1] <= average(scaled_q[1], partner[47:24]);
        a_middle_q <= s6_control_q[2];
        a_split_q <= s6_control_q[1];
        a_last_q <= s6_control_q[0];
        a_d_q <= s6_d_q;
        a_i_q <= s6_i_q;
        a_partner_q <= s6_partner_q;
    end

    // WRITE SELECTION
    // Writes 0..3 are (i, i+d), (i+d, i), (p, p+d), (p+d, p) with p the partner. A split entry
    // writes in two cycles, and the issue leaves a bubble behind it so that the second cycle is free.
    logic        second_phase_q;
    logic        diagonal_zero;
    logic        multiple_of_8;
    logic [3:0]  write_enable;
    logic [4:0]  write_row [4];
    logic [4:0]  write_column [4];
    logic [47:0] mean_word;
    logic [47:0] conj_word;
    logic [7:0]  bank_we;
    logic [6:0]  bank_addr [8];
    logic [47:0] bank_data [8];

    assign diagonal_zero = a_d_q == 5'd0;
    assign multiple_of_8 = a_d_q[2:0] == 3'd0;
    assign mean_word = {mean_q[1], mean_q[0]};
    assign conj_word = {negate(mean_q[1]), mean_q[0]};

    assign write_row[0] = a_i_q;
    assign write_column[0] = a_i_q + a_d_q;
    assign write_row[1] = a_i_q + a_d_q;
    assign write_column[1] = a_i_q;
    assign write_row[2] = a_partner_q;
    assign write_column[2] = a_partner_q + a_d_q;
    assign write_row[3] = a_partner_q + a_d_q;
    assign write_column[3] = a_partner_q;

    always_comb begin
        write_enable = 4'b0000;
        if (a_valid_q) begin
            if (!a_split_q) begin
                write_enable = {~diagonal_zero & ~a_middle_q, ~a_middle_q, ~diagonal_zero, 1'b1};
            end else if (multiple_of_8) begin
                write_enable = 4'b0101;
            end else begin
                write_enable = 4'b0011;
            end
        end else if (second_phase_q) begin
            write_enable = multiple_of_8 ? 4'b1010 : 4'b1100;
        end
    end

    always_comb begin
        bank_we = 8'd0;
        for (int b = 0; b < 8; b++) begin
            bank_addr[b] = 7'd0;
            bank_data[b] = mean_word;
            for (int w = 0; w < 4; w++) begin
                if (write_enable[w] && (write_row[w][2:0] == 3'(b))) begin
                    bank_we[b] = 1'b1;
                    bank_addr[b] = {write_row[w][4:3], write_column[w]};
                    bank_data[b] = w[0] ? conj_word : mean_word;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_phase_q <= 1'b0;
            cov_we <= 8'd0;
            written_last <= 1'b0;
        end else if (advance) begin
            second_phase_q <= a_valid_q && a_split_q;
            cov_we <= bank_we;
            written_last <= a_valid_q && a_last_q;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic bank_clk;

        fpe_clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (advance & bank_we[b]),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            cov_addr[7*b +: 7] <= bank_addr[b];
            cov_wdata[64*b +: 64] <= {16'd0, bank_data[b]};
        end
    end

    // ASSERTIONS
    // The checks wait one edge past the first reset, because random start values can hold rst_n high
    // before the reset has reached this unit. The flag is read by assertions only.
    logic [1:0] reset_seen = 2'b00;

    always_ff @(posedge clk) begin
        reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
    end

    always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && reset_seen[1]) begin
            for (int b = 0; b < 8; b++) begin
                assert ($countones({write_enable[0] && write_row[0][2:0] == 3'(b), write_enable[1] && write_row[1][2:0] == 3'(b),
                                    write_enable[2] && write_row[2][2:0] == 3'(b), write_enable[3] && write_row[3][2:0] == 3'(b)}) <= 1)
                    else $error("two COV writes to bank %0d in one cycle", b);
            end
            assert (!(second_phase_q && a_valid_q)) else $error("split entry not followed by a bubble");
            if (s6_valid_q) begin
                assert (s6_control_q[3] ? (s6_partner_q < 5'd16) : (s6_i_q < 5'd16)) else $error("diagonal buffer index out of range");
            end
            if (advance) begin
                assert (!(s1_valid_q && s1_split_q && issue_valid)) else $error("no bubble issued after a split entry");
            end
        end
    end

endmodule
