// Covariance builder: first-row lag sums on the lanes, then the shift recursion into the COV banks.
module fpe_covariance #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         stall_next,
    input  logic         scan_en,
    input  logic         start,
    input  logic [10:0]  cfg_n,
    input  logic [3:0]   e_in,
    output logic         done,
    output logic [4:0]   e_cov,
    output logic         acc_release,
    output logic [1:0]   acc_rd_ce,
    output logic [7:0]   acc_rd_addr0,
    output logic [7:0]   acc_rd_addr1,
    input  logic [127:0] acc_rd_data0,
    input  logic [127:0] acc_rd_data1,
    output logic [7:0]   cov_we,
    output logic [55:0]  cov_addr,
    output logic [511:0] cov_wdata,
    output logic         lane_valid,
    output logic [1:0]   lane_op,
    output logic [1:0]   lane_acc,
    output logic         lane_clear,
    output logic [1:0]   lane_local,
    output logic [2:0]   lane_cov_offset,
    output logic         lane_phasor_start,
    output logic [31:0]  lane_bcast,
    output logic [31:0]  lane_chain,
    output logic [3:0]   drain_lane,
    output logic [1:0]   drain_acc,
    input  logic [79:0]  drain_data
);

    localparam int PASSES = (32 + LANES - 1) / LANES;
    localparam int PASS_MIN = 2 * LANES + 8;       // last count of a short pass
    localparam int DRAIN_LAST = 7 + LANES - 1;      // drain timer at the last lane
    localparam logic [1:0] LOCAL_HOLD = 2'd0;
    localparam logic [1:0] LOCAL_CHAIN = 2'd2;

    // STALL COPY
    logic stall_q;
    logic advance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= stall_next;
        end
    end

    assign advance = ~stall_q;

    // FUNCTIONS
    function automatic logic [15:0] scale_sum(input logic [23:0] sum, input logic [3:0] shift, input logic [10:0] round);
        logic signed [24:0] rounded;
        logic signed [24:0] shifted;
        rounded = $signed({sum[23], sum}) + $signed({14'd0, round});
        shifted = rounded >>> shift;
        if (shifted > 25'sd32767) begin
            scale_sum = 16'h7fff;
        end else if (shifted < -25'sd32768) begin
            scale_sum = 16'h8000;
        end else begin
            scale_sum = shifted[15:0];
        end
    endfunction

    // PHASES
    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_LAG,
        PHASE_REC_MEASURE,
        PHASE_REC_SETTLE,
        PHASE_REC_MAIN,
        PHASE_REC_FINISH
    } phase_t;

    phase_t     phase_q;
    logic [2:0] settle_q;
    logic [5:0] capture_count_q;                // lag sums stored so far
    logic       lag_complete;
    logic       rec_written_last;

    // CELL CONFIGURATION
    logic [10:0] k_q;
    logic [3:0]  shift_q;
    logic [10:0] round_q;

    always_ff @(posedge clk) begin
        if (advance && start) begin
            k_q <= cfg_n - 11'd31;
            shift_q <= e_in;
            round_q <= (e_in == 4'd0) ? 11'd0 : 11'(11'd1 << (e_in - 4'd1));
        end
    end

    // LAG FRONT
    // The front runs four cycles ahead of the lane issue, so that the ACC words are read and converted in time.
    // With an odd pass base the chain starts one subcarrier early, so that both streams start on a word.
    // The extra fill shifts one more value through the chain, which the first valid op never sees.
    logic        front_run_q;
    logic        flush_q;
    logic [3:0]  pass_q;
    logic [5:0]  base_q;
    logic [10:0] count_q;
    logic        odd;
    logic [10:0] ops_length;
    logic [10:0] a_start;
    logic        in_ops;
    logic        use_a;                      // broadcast stream, h[k]
    logic        use_b;                      // chain stream, h[k + base + LANES - 1]
    logic [10:0] element_a;
    logic [10:0] element_b;
    logic        pass_end;
    logic        last_pass;

    assign odd = base_q[0];
    assign ops_length = k_q + 11'(LANES - 1) + 11'(odd);
    assign a_start = 11'(LANES - 1) + 11'(odd);
    assign in_ops = front_run_q && (count_q < ops_length);
    assign use_b = in_ops;
    assign use_a = in_ops && (count_q >= a_start);
    assign element_a = count_q - a_start;
    assign element_b = 11'(base_q) - 11'(odd) + count_q;
    assign pass_end = front_run_q && (count_q > ops_length) && (count_q >= 11'(PASS_MIN));
    assign last_pass = (pass_q == 4'(PASSES - 1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front_run_q <= 1'b0;
            flush_q <= 1'b0;
        end else if (advance) begin
            flush_q <= 1'b0;
            if (phase_q == PHASE_IDLE && start) begin
                front_run_q <= 1'b1;
            end else if (pass_end && last_pass) begin
                front_run_q <= 1'b0;
                flush_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            if (phase_q == PHASE_IDLE && start) begin
                pass_q <= 4'd0;
                base_q <= 6'd0;
                count_q <= 11'd0;
            end else if (pass_end) begin
                pass_q <= pass_q + 4'd1;
                base_q <= base_q + 6'(LANES);
                count_q <= 11'd0;
            end else if (front_run_q) begin
                count_q <= count_q + 11'd1;
            end
        end
    end

    // OPERATION PIPELINE
    // Stage 4 is the lane issue register, stage 5 selects the operands for the broadcast and chain registers.
    logic [5:1]  op_valid_q;
    logic [5:1]  op_clear_q;
    logic [5:1]  op_chain_q;
    logic [5:1]  op_drain_q;
    logic [5:1]  op_release_q;
    logic [5:1]  op_use_a_q;
    logic [1:0]  op_element_a_q [5:1];
    logic [10:0] op_element_b_q [5:1];
    logic        first_a;

    assign first_a = use_a && (element_a == 11'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op_valid_q <= '0;
            op_clear_q <= '0;
            op_chain_q <= '0;
            op_drain_q <= '0;
            op_release_q <= '0;
            op_use_a_q <= '0;
        end else if (advance) begin
            op_valid_q <= {op_valid_q[4:1], use_a | flush_q};
            op_clear_q <= {op_clear_q[4:1], first_a | flush_q};
            op_chain_q <= {op_chain_q[4:1], use_b};
            op_drain_q <= {op_drain_q[4:1], (first_a && pass_q != 4'd0) | flush_q};
            op_release_q <= {op_release_q[4:1], flush_q};
            op_use_a_q <= {op_use_a_q[4:1], use_a};
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            op_element_a_q[1] <= element_a[1:0];
            op_element_b_q[1] <= element_b;
            for (int s = 2; s <= 5; s++) begin
                op_element_a_q[s] <= op_element_a_q[s-1];
                op_element_b_q[s] <= op_element_b_q[s-1];
            end
        end
    end

    assign lane_valid = op_valid_q[4];
    assign lane_clear = op_clear_q[4];
    assign lane_local = op_chain_q[4] ? LOCAL_CHAIN : LOCAL_HOLD;
    assign lane_op = 2'd2;
    assign lane_acc = 2'd0;
    assign lane_cov_offset = 3'd0;
    assign lane_phasor_start = 1'b0;
    assign drain_acc = 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_release <= 1'b0;
        end else if (advance) begin
            acc_release <= op_release_q[4];
        end
    end

    // ACC READ REQUESTS
    // Both streams read a word every other cycle. The broadcast stream waits one cycle when it would
    // fall in the chain stream's cycle, so each cycle has one read at most.
    logic       read_a;
    logic       read_b;
    logic       defer_a;
    logic       late_a_q;
    logic [9:0] late_word_q;
    logic       read_any;
    logic       read_stream_a;
    logic [9:0] read_word;

    assign read_a = use_a && !element_a[0];
    assign read_b = use_b && !element_b[0];
    assign defer_a = !a_start[0];

    always_comb begin
        read_any = 1'b1;
        read_stream_a = 1'b0;
        read_word = element_b[10:1];
        if (read_b) begin
            read_word = element_b[10:1];
        end else if (read_a && !defer_a) begin
            read_stream_a = 1'b1;
            read_word = element_a[10:1];
        end else if (late_a_q) begin
            read_stream_a = 1'b1;
            read_word = late_word_q;
        end else begin
            read_any = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_a_q <= 1'b0;
            acc_rd_ce <= 2'b00;
        end else if (advance) begin
            late_a_q <= read_a && defer_a;
            acc_rd_ce <= {read_any & read_word[0], read_any & ~read_word[0]};
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            late_word_q <= element_a[10:1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_rd_addr0 <= 8'd0;
            acc_rd_addr1 <= 8'd0;
        end else if (advance && read_any) begin
            acc_rd_addr0 <= read_word[8:1];
            acc_rd_addr1 <= read_word[8:1];
        end
    end

    // READ TAGS
    logic [2:0] tag_valid_q;
    logic [2:0] tag_stream_a_q;
    logic [2:0] tag_half_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid_q <= '0;
        end else if (advance) begin
            tag_valid_q <= {tag_valid_q[1:0], read_any};
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            tag_stream_a_q <= {tag_stream_a_q[1:0], read_stream_a};
            tag_half_q <= {tag_half_q[1:0], read_word[0]};
        end
    end

    // OPERAND CONVERSION
    logic [127:0] read_data;
    logic [63:0]  converted;

    assign read_data = tag_half_q[2] ? acc_rd_data1 : acc_rd_data0;
    assign converted = {scale_sum(read_data[95:72], shift_q, round_q), scale_sum(read_data[71:48], shift_q, round_q),
                        scale_sum(read_data[47:24], shift_q, round_q), scale_sum(read_data[23:0], shift_q, round_q)};

    // OPERAND WINDOWS
    // Two words a stream, word w in half w mod 2, subcarrier 2w in the low 32 bits. The word arrays
    // here and below are packed, so that each word is a register of its own under its clock gate
    // and never an array with a write port a word.
    logic [1:0][63:0] window_a_q;
    logic [1:0][63:0] window_b_q;

    for (genvar h = 0; h < 2; h++) begin : g_window
        logic window_a_clk;
        logic window_b_clk;

        fpe_clock_gate u_window_a_gate (
            .clk         (clk),
            .enable      (advance & tag_valid_q[2] & tag_stream_a_q[2] & (tag_half_q[2] == 1'(h))),
            .test_enable (scan_en),
            .gated_clk   (window_a_clk)
        );

        fpe_clock_gate u_window_b_gate (
            .clk         (clk),
            .enable      (advance & tag_valid_q[2] & ~tag_stream_a_q[2] & (tag_half_q[2] == 1'(h))),
            .test_enable (scan_en),
            .gated_clk   (window_b_clk)
        );

        always_ff @(posedge window_a_clk) begin
            window_a_q[h] <= converted;
        end

        always_ff @(posedge window_b_clk) begin
            window_b_q[h] <= converted;
        end
    end

    // BROADCAST AND CHAIN REGISTERS
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic        bcast_clk;
    logic        chain_clk;
    logic        chain_take_q;
    logic [10:0] chain_element_q;

    assign word_a = window_a_q[op_element_a_q[5][1]];
    assign word_b = window_b_q[op_element_b_q[5][1]];

    fpe_clock_gate u_bcast_gate (
        .clk         (clk),
        .enable      (advance & op_use_a_q[5]),
        .test_enable (scan_en),
        .gated_clk   (bcast_clk)
    );

    fpe_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (advance & op_chain_q[5]),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always_ff @(posedge bcast_clk) begin
        lane_bcast <= op_element_a_q[5][0] ? word_a[63:32] : word_a[31:0];
    end

    always_ff @(posedge chain_clk) begin
        lane_chain <= op_element_b_q[5][0] ? word_b[63:32] : word_b[31:0];
        chain_element_q <= op_element_b_q[5];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chain_take_q <= 1'b0;
        end else if (advance) begin
            chain_take_q <= op_chain_q[5];
        end
    end

    // RECURSION OPERANDS
    // h[0..30] and h[K..N-1] are picked off the chain stream as it passes.
    logic [30:0][31:0] h_low_q;
    logic [30:0][31:0] h_high_q;
    logic [10:0] high_offset;
    logic        low_hit;
    logic        high_hit;

    assign high_offset = chain_element_q - k_q;
    assign low_hit = chain_take_q && (chain_element_q < 11'd31);
    assign high_hit = chain_take_q && (chain_element_q >= k_q) && (high_offset < 11'd31);

    for (genvar x = 0; x < 31; x++) begin : g_h_store
        logic low_clk;
        logic high_clk;

        fpe_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (advance & low_hit & (chain_element_q[4:0] == 5'(x))),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        fpe_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (advance & high_hit & (high_offset[4:0] == 5'(x))),
            .test_enable (scan_en),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge low_clk) begin
            h_low_q[x] <= lane_chain;
        end

        always_ff @(posedge high_clk) begin
            h_high_q[x] <= lane_chain;
        end
    end

    // DRAIN
    // A drain run starts when the clear of the next pass (or the flush) is issued and reads lane l
    // at issue + 8 + l, after that clear has moved the pass into the shadows.
    logic [4:0] drain_timer_q;
    logic [5:0] drain_count_q;              // lag index of the next drain
    logic       drain_request_q;
    logic [2:1] drain_tag_q;
    logic       drain_window;

    assign drain_window = (drain_timer_q >= 5'd7) && (drain_timer_q <= 5'(DRAIN_LAST));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_timer_q <= 5'd0;
            drain_request_q <= 1'b0;
            drain_tag_q <= '0;
        end else if (advance) begin
            if (op_drain_q[4]) begin
                drain_timer_q <= 5'd1;
            end else if (drain_timer_q == 5'(DRAIN_LAST)) begin
                drain_timer_q <= 5'd0;
            end else if (drain_timer_q != 5'd0) begin
                drain_timer_q <= drain_timer_q + 5'd1;
            end
            drain_request_q <= drain_window && (drain_count_q < 6'd32);
            drain_tag_q <= {drain_tag_q[1], drain_request_q};
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            if (phase_q == PHASE_IDLE && start) begin
                drain_count_q <= 6'd0;
            end else if (drain_window) begin
                drain_count_q <= drain_count_q + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_lane <= 4'd0;
        end else if (advance && drain_window) begin
            drain_lane <= 4'(drain_timer_q - 5'd7);
        end
    end

    // LAG SUMS
    // A shift register: the drains enter at the top in lag order and the recursion takes r[d] from the bottom.
    logic [79:0] lag_q [32];
    logic        lag_take;
    logic        lag_clk;

    fpe_clock_gate u_lag_gate (
        .clk         (clk),
        .enable      (advance & (drain_tag_q[2] | lag_take)),
        .test_enable (scan_en),
        .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
        lag_q[31] <= drain_data;
        for (int j = 0; j < 31; j++) begin
            lag_q[j] <= lag_q[j+1];
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            if (phase_q == PHASE_IDLE && start) begin
                capture_count_q <= 6'd0;
            end else if (drain_tag_q[2]) begin
                capture_count_q <= capture_count_q + 6'd1;
            end
        end
    end

    assign lag_complete = drain_tag_q[2] && (capture_count_q == 6'd31);

    // RECURSION ISSUE
    logic       rec_valid_q;
    logic       rec_measure_q;
    logic [4:0] rec_d_q;
    logic [4:0] rec_i_q;
    logic       rec_split;
    logic [6:0] diagonal_sum;
    logic       rec_end_of_diagonal;
    logic       rec_last_entry;

    assign diagonal_sum = {1'b0, rec_i_q, 1'b0} + {2'b0, rec_d_q};
    assign rec_split = rec_valid_q && !rec_measure_q && (diagonal_sum > 7'd31) &&
                       (((rec_d_q[2:0] == 3'd0) && (rec_d_q != 5'd0)) || (rec_d_q[0] && (diagonal_sum[2:0] == 3'd7)));
    assign rec_end_of_diagonal = ({1'b0, rec_i_q} + {1'b0, rec_d_q}) == 6'd31;
    assign rec_last_entry = rec_d_q == 5'd31;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            rec_valid_q <= 1'b0;
            rec_measure_q <= 1'b0;
            settle_q <= 3'd0;
            done <= 1'b0;
        end else if (advance) begin
            done <= 1'b0;
            case (phase_q)
                PHASE_IDLE: begin
                    if (start) begin
                        phase_q <= PHASE_LAG;
                    end
                end
                PHASE_LAG: begin
                    if (lag_complete) begin
                        phase_q <= PHASE_REC_MEASURE;
                        rec_valid_q <= 1'b1;
                        rec_measure_q <= 1'b1;
                    end
                end
                PHASE_REC_MEASURE: begin
                    if (rec_i_q == 5'd31) begin
                        phase_q <= PHASE_REC_SETTLE;
                        rec_valid_q <= 1'b0;
                        rec_measure_q <= 1'b0;
                        settle_q <= 3'd0;
                    end
                end
                PHASE_REC_SETTLE: begin
                    settle_q <= settle_q + 3'd1;
                    if (settle_q == 3'd3) begin
                        phase_q <= PHASE_REC_MAIN;
                        rec_valid_q <= 1'b1;
                    end
                end
                PHASE_REC_MAIN: begin
                    if (rec_valid_q && rec_last_entry) begin
                        phase_q <= PHASE_REC_FINISH;
                        rec_valid_q <= 1'b0;
                    end else if (rec_split) begin
                        rec_valid_q <= 1'b0;
                    end else begin
                        rec_valid_q <= 1'b1;
                    end
                end
                PHASE_REC_FINISH: begin
                    if (rec_written_last) begin
                        phase_q <= PHASE_IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    phase_q <= PHASE_IDLE;
                end
            endcase
        end
    end

    // The counters move on with every issued entry, so after a split the bubble already holds the next one.
    always_ff @(posedge clk) begin
        if (advance) begin
            if (lag_complete || (phase_q == PHASE_REC_SETTLE)) begin
                rec_d_q <= 5'd0;
                rec_i_q <= 5'd0;
            end else if (rec_valid_q) begin
                if (rec_measure_q) begin
                    rec_i_q <= rec_i_q + 5'd1;
                end else if (rec_end_of_diagonal) begin
                    rec_d_q <= rec_d_q + 5'd1;
                    rec_i_q <= 5'd0;
                end else begin
                    rec_i_q <= rec_i_q + 5'd1;
                end
            end
        end
    end

    // OPERAND SELECTION
    // Entry i of a diagonal needs h at m = i - 1 and m + d, near the start and near K.
    logic [4:0]  rec_m;
    logic [4:0]  rec_md;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;
    logic [31:0] operand_e;

    assign rec_m = rec_i_q - 5'd1;
    assign rec_md = rec_m + rec_d_q;
    assign operand_a = (rec_m < 5'd31) ? h_low_q[rec_m] : 32'd0;
    assign operand_b = (rec_md < 5'd31) ? h_low_q[rec_md] : 32'd0;
    assign operand_c = (rec_m < 5'd31) ? h_high_q[rec_m] : 32'd0;
    assign operand_e = (rec_md < 5'd31) ? h_high_q[rec_md] : 32'd0;

    // RECURSION DATAPATH
    fpe_covariance_recursion u_recursion (
        .clk          (clk),
        .rst_n        (rst_n),
        .advance      (advance),
        .scan_en      (scan_en),
        .start        (advance & start & (phase_q == PHASE_IDLE)),
        .issue_valid  (rec_valid_q),
        .issue_measure(rec_measure_q),
        .issue_d      (rec_d_q),
        .issue_i      (rec_i_q),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .operand_c    (operand_c),
        .operand_e    (operand_e),
        .lag_head     (lag_q[0]),
        .lag_take     (lag_take),
        .e_cov        (e_cov),
        .cov_we       (cov_we),
        .cov_addr     (cov_addr),
        .cov_wdata    (cov_wdata),
        .written_last (rec_written_last)
    );

    // ASSERTIONS
    // The checks wait one edge past the first reset, because random start values can hold rst_n high
    // before the reset has reached this unit. The flag is read by assertions only.
    logic [1:0] reset_seen = 2'b00;

    always_ff @(posedge clk) begin
        reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
    end

    logic        past_stall_q;
    logic        past_rst_n_q;
    logic [1:0]  past_acc_ce_q;
    logic [15:0] past_acc_addr_q;
    logic [7:0]  past_cov_we_q;
    logic [55:0] past_cov_addr_q;
    logic [4:0]  past_control_q;
    logic [10:0] past_count_q;

    always_ff @(posedge clk) begin
        past_stall_q <= stall_q;
        past_rst_n_q <= rst_n;
        past_acc_ce_q <= acc_rd_ce;
        past_acc_addr_q <= {acc_rd_addr1, acc_rd_addr0};
        past_cov_we_q <= cov_we;
        past_cov_addr_q <= cov_addr;
        past_control_q <= {lane_valid, lane_clear, lane_local, done};
        past_count_q <= count_q;
        if (rst_n === 1'b1 && reset_seen[1] && past_rst_n_q === 1'b1) begin
            if (past_stall_q) begin
                assert (acc_rd_ce === past_acc_ce_q && {acc_rd_addr1, acc_rd_addr0} === past_acc_addr_q)
                    else $error("ACC request changed under a stall");
                assert (cov_we === past_cov_we_q && cov_addr === past_cov_addr_q)
                    else $error("COV request changed under a stall");
                assert ({lane_valid, lane_clear, lane_local, done} === past_control_q)
                    else $error("lane control changed under a stall");
                assert (count_q === past_count_q)
                    else $error("front counter moved under a stall");
            end
            assert (32'(read_b) + 32'(read_a && !defer_a) + 32'(late_a_q) <= 1)
                else $error("two ACC reads in one cycle");
            assert (!(op_drain_q[4] && drain_timer_q != 5'd0))
                else $error("drain runs overlap");
            assert (!(drain_tag_q[2] && lag_take))
                else $error("lag sum stored and taken in one cycle");
            if (phase_q == PHASE_IDLE) begin
                assert (!rec_valid_q) else $error("recursion entry issued while idle");
            end
            if (advance && start) begin
                assert (phase_q == PHASE_IDLE) else $error("start while the builder is busy");
            end
        end
    end

endmodule
