// Unit testbench of the covariance builder with behavioural lanes and macros.
module tb_fpe_covariance;

    parameter int LANES = 8;
    parameter bit LANE_RTL = 1'b0;              // the lane array RTL instead of the model

    // PLUSARGS
    string       case_dir;
    int          cfg_n_value;
    int          e_in_value;
    int          stall_seed;
    int          stall_mode;                // 0 none, 1 random
    int          drain_early_value;
    int          errors;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    // STALL
    logic stall_next = 1'b0;
    logic stall_q;
    int   burst_left = 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= stall_next;
        end
    end

    always_ff @(posedge clk) begin
        if (stall_mode != 0 && rst_n) begin
            if (burst_left > 0) begin
                burst_left <= burst_left - 1;
                stall_next <= 1'b1;
            end else begin
                int dice;
                dice = $urandom_range(999);
                if (dice < 40) begin
                    burst_left <= 0;
                    stall_next <= 1'b1;
                end else if (dice < 55) begin
                    burst_left <= $urandom_range(8, 1);
                    stall_next <= 1'b1;
                end else if (dice < 58) begin
                    burst_left <= $urandom_range(400, 100);
                    stall_next <= 1'b1;
                end else begin
                    stall_next <= 1'b0;
                end
            end
        end else begin
            stall_next <= 1'b0;
        end
    end

    // DUT
    logic         start = 1'b0;
    logic         done;
    logic [4:0]   e_cov;
    logic         acc_release;
    logic [1:0]   acc_rd_ce;
    logic [7:0]   acc_rd_addr0;
    logic [7:0]   acc_rd_addr1;
    logic [127:0] acc_rd_data0;
    logic [127:0] acc_rd_data1;
    logic [7:0]   cov_we;
    logic [55:0]  cov_addr;
    logic [511:0] cov_wdata;
    logic [63:0]  cov_rdata [8];
    logic         lane_valid;
    logic [1:0]   lane_op;
    logic [1:0]   lane_acc;
    logic         lane_clear;
    logic [1:0]   lane_local;
    logic [2:0]   lane_cov_offset;
    logic         lane_phasor_start;
    logic [31:0]  lane_bcast;
    logic [31:0]  lane_chain;
    logic [3:0]   drain_lane;
    logic [1:0]   drain_acc;
    logic [79:0]  drain_data;

    fpe_covariance #(.LANES(LANES)) dut (
        .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
        .start (start), .cfg_n (11'(cfg_n_value)), .e_in (4'(e_in_value)),
        .done (done), .e_cov (e_cov), .acc_release (acc_release),
        .acc_rd_ce (acc_rd_ce), .acc_rd_addr0 (acc_rd_addr0), .acc_rd_addr1 (acc_rd_addr1),
        .acc_rd_data0 (acc_rd_data0), .acc_rd_data1 (acc_rd_data1),
        .cov_we (cov_we), .cov_addr (cov_addr), .cov_wdata (cov_wdata),
        .lane_valid (lane_valid), .lane_op (lane_op), .lane_acc (lane_acc), .lane_clear (lane_clear),
        .lane_local (lane_local), .lane_cov_offset (lane_cov_offset), .lane_phasor_start (lane_phasor_start),
        .lane_bcast (lane_bcast), .lane_chain (lane_chain),
        .drain_lane (drain_lane), .drain_acc (drain_acc), .drain_data (drain_data)
    );

    // ACC BANKS OF THE PROCESSING HALF
    fpe_sram_256x128 u_acc_ram_0 (
        .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
        .req_ce (acc_rd_ce[0]), .req_we (1'b0), .req_addr (acc_rd_addr0), .req_wdata ('0), .rdata (acc_rd_data0)
    );

    fpe_sram_256x128 u_acc_ram_1 (
        .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
        .req_ce (acc_rd_ce[1]), .req_we (1'b0), .req_addr (acc_rd_addr1), .req_wdata ('0), .rdata (acc_rd_data1)
    );

    // COV BANKS
    for (genvar b = 0; b < 8; b++) begin : g_cov
        fpe_sram_128x64 u_cov_ram (
            .clk (clk), .rst_n (rst_n), .stall_next (stall_next), .scan_en (1'b0),
            .req_ce (cov_we[b]), .req_we (cov_we[b]), .req_addr (cov_addr[7*b +: 7]),
            .req_wdata (cov_wdata[64*b +: 64]), .rdata (cov_rdata[b])
        );
    end

    // LANES
    if (LANE_RTL) begin : g_lane_rtl
        fpe_lane_array #(.LANES(LANES)) u_lanes (
            .clk               (clk),
            .rst_n             (rst_n),
            .stall_next        (stall_next),
            .scan_en           (1'b0),
            .ctrl_valid        (lane_valid),
            .ctrl_op           (lane_op),
            .ctrl_acc          (lane_acc),
            .ctrl_clear        (lane_clear),
            .ctrl_local        (lane_local),
            .ctrl_cov_offset   (lane_cov_offset),
            .ctrl_phasor_start (lane_phasor_start),
            .bcast_data        (lane_bcast),
            .cov_data          (384'd0),
            .chain_in          (lane_chain),
            .seed_we           ('0),
            .seed_data         (32'd0),
            .drain_lane        (drain_lane),
            .drain_acc         (drain_acc),
            .drain_data        (drain_data)
        );
    end else begin : g_lane_model
        cov_lane_model #(.LANES(LANES)) u_lanes (
            .clk         (clk),
            .rst_n       (rst_n),
            .stall_next  (stall_next),
            .drain_early (drain_early_value != 0),
            .ctrl_valid  (lane_valid),
            .ctrl_op     (lane_op),
            .ctrl_acc    (lane_acc),
            .ctrl_clear  (lane_clear),
            .ctrl_local  (lane_local),
            .bcast_data  (lane_bcast),
            .chain_in    (lane_chain),
            .drain_lane  (drain_lane),
            .drain_acc   (drain_acc),
            .drain_data  (drain_data)
        );
    end

    // ACTIVITY SIGNATURE
    // Every output is folded in on every active cycle, so a stalled run must give the stall-free signature.
    logic [63:0] signature = 64'd0;
    int          active_cycles = 0;
    int          start_cycle = 0;
    int          release_cycle = -1;
    int          lag_cycle = -1;
    int          done_cycle = -1;

    function automatic logic [63:0] fold(input logic [63:0] state, input logic [63:0] value);
        logic [63:0] mixed;
        // unknown bits of registers not loaded yet count as 0 in a four-state simulator
        for (int k = 0; k < 64; k++) begin
            mixed[k] = state[(k + 63) % 64] ^ (value[k] === 1'b1);
        end
        fold = mixed * 64'h9e3779b97f4a7c15 + 64'd1;
    endfunction

    logic tracing = 1'b0;
    logic done_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n && !stall_q && start) begin
            tracing <= 1'b1;
            start_cycle <= active_cycles;
        end else if (rst_n && !stall_q && done) begin
            tracing <= 1'b0;
            done_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !stall_q) begin
            active_cycles <= active_cycles + 1;
        end
        if (rst_n && !stall_q && (tracing || start)) begin
            logic [63:0] value;
            value = {lane_valid, lane_clear, lane_local, lane_op, acc_rd_ce, acc_rd_addr1, acc_rd_addr0, drain_lane,
                     done, acc_release, e_cov, cov_we};
            value = fold(signature, value);
            value = fold(value, {lane_bcast, lane_chain});
            for (int b = 0; b < 8; b++) begin
                if (cov_we[b]) begin
                    value = fold(value, {cov_wdata[64*b +: 48], 9'd0, cov_addr[7*b +: 7]});
                end
            end
            signature <= value;
            if (acc_release && release_cycle < 0) begin
                release_cycle <= active_cycles - start_cycle;
            end
            if (dut.lag_complete && lag_cycle < 0) begin
                lag_cycle <= active_cycles - start_cycle;
            end
        end
    end

    // EXPECTED VALUES
    logic [79:0] expect_r [32];
    logic [47:0] expect_a [1024];
    logic [4:0]  expect_e_cov [1];

    initial begin
        if ($test$plusargs("debug")) begin
            repeat (60) begin
                @(posedge clk);
                $display("%0t rst=%b sn=%b sq=%b dsq=%b start=%b phase=%0d", $time, rst_n, stall_next, stall_q, dut.stall_q, start, dut.phase_q);
            end
        end
    end

    // START PULSE
    // Start stays up until an edge with the stall clear has taken it.
    logic kick = 1'b0;
    logic kicked = 1'b0;

    always_ff @(posedge clk) begin
        if (start && !stall_q) begin
            start <= 1'b0;
        end else if (kick && !kicked) begin
            start <= 1'b1;
            kicked <= 1'b1;
        end
    end

    // LAG SUMS
    // Each drained lag sum is checked as it enters the unit's store.
    int lag_errors = 0;
    int lag_seen = 0;

    always_ff @(posedge clk) begin
        if (rst_n && !stall_q && dut.drain_tag_q[2]) begin
            lag_seen <= lag_seen + 1;
            if (drain_data !== expect_r[dut.capture_count_q[4:0]]) begin
                lag_errors <= lag_errors + 1;
                $display("MISMATCH r[%0d] got %h expected %h", dut.capture_count_q, drain_data, expect_r[dut.capture_count_q[4:0]]);
            end
        end
    end

    // WATCHDOG
    initial begin
        repeat (1000000) @(posedge clk);
        $display("TIMEOUT in phase %0d after %0d active cycles", dut.phase_q, active_cycles);
        $fatal(1, "timeout");
    end

    // SEQUENCE
    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case");
        end
        if (!$value$plusargs("n=%d", cfg_n_value)) cfg_n_value = 1024;
        if (!$value$plusargs("e_in=%d", e_in_value)) e_in_value = 0;
        if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
        if (!$value$plusargs("seed=%d", stall_seed)) stall_seed = 1;
        if (!$value$plusargs("drain_early=%d", drain_early_value)) drain_early_value = 0;
        void'($urandom(stall_seed));
        errors = 0;

        $readmemh({case_dir, "/acc0.hex"}, u_acc_ram_0.u_macro.memory);
        $readmemh({case_dir, "/acc1.hex"}, u_acc_ram_1.u_macro.memory);
        $readmemh({case_dir, "/expect_r.hex"}, expect_r);
        $readmemh({case_dir, "/expect_a.hex"}, expect_a);
        $readmemh({case_dir, "/expect_e_cov.hex"}, expect_e_cov);
        for (int b = 0; b < 8; b++) begin
            for (int a = 0; a < 128; a++) begin
                case (b)
                    0: g_cov[0].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    1: g_cov[1].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    2: g_cov[2].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    3: g_cov[3].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    4: g_cov[4].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    5: g_cov[5].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    6: g_cov[6].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                    default: g_cov[7].u_cov_ram.u_macro.memory[a] = 64'hdead_beef_dead_beef;
                endcase
            end
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // START PULSE, ONE ACTIVE CYCLE
        @(negedge clk);
        kick = 1'b1;

        // DONE
        wait (done_seen);
        done_cycle = active_cycles - start_cycle;
        repeat (3) @(posedge clk);

        errors += lag_errors;
        if (lag_seen != 32) begin
            errors++;
            $display("MISMATCH %0d lag sums stored", lag_seen);
        end
        if (e_cov !== expect_e_cov[0]) begin
            errors++;
            $display("MISMATCH e_cov got %0d expected %0d", e_cov, expect_e_cov[0]);
        end
        for (int i = 0; i < 32; i++) begin
            for (int j = 0; j < 32; j++) begin
                logic [63:0] word;
                int a;
                a = 32 * (i / 8) + j;
                case (i % 8)
                    0: word = g_cov[0].u_cov_ram.u_macro.memory[a];
                    1: word = g_cov[1].u_cov_ram.u_macro.memory[a];
                    2: word = g_cov[2].u_cov_ram.u_macro.memory[a];
                    3: word = g_cov[3].u_cov_ram.u_macro.memory[a];
                    4: word = g_cov[4].u_cov_ram.u_macro.memory[a];
                    5: word = g_cov[5].u_cov_ram.u_macro.memory[a];
                    6: word = g_cov[6].u_cov_ram.u_macro.memory[a];
                    default: word = g_cov[7].u_cov_ram.u_macro.memory[a];
                endcase
                if (word !== {16'd0, expect_a[32*i+j]}) begin
                    errors++;
                    if (errors < 10) $display("MISMATCH A[%0d][%0d] got %h expected %h", i, j, word, expect_a[32*i+j]);
                end
            end
        end

        $display("CYCLES lag %0d release %0d done %0d rec %0d", lag_cycle, release_cycle, done_cycle, done_cycle - lag_cycle);
        $display("SIGNATURE %h ACTIVE %0d", signature, done_cycle);
        if (errors == 0) begin
            $display("PASS %s", case_dir);
            $finish;
        end else begin
            $display("FAIL %s with %0d mismatches", case_dir, errors);
            $fatal(1, "mismatches");
        end
    end

endmodule
