// Subspace unit, orthogonal iteration of the covariance with Gram-Schmidt.
module fpe_subspace #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_next,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  cfg_iterations,
  output logic        done,
  output logic        v_bank,
  output logic [7:0]  cov_rd_ce,
  output logic [55:0] cov_rd_addr,
  output logic [1:0]  sub_ce,
  output logic [1:0]  sub_we,
  output logic [6:0]  sub_addr0,
  output logic [6:0]  sub_addr1,
  output logic [63:0] sub_wdata0,
  output logic [63:0] sub_wdata1,
  input  logic [63:0] sub_rdata0,
  input  logic [63:0] sub_rdata1,
  output logic        lane_valid,
  output logic [1:0]  lane_op,
  output logic [1:0]  lane_acc,
  output logic        lane_clear,
  output logic [1:0]  lane_local,
  output logic [2:0]  lane_cov_offset,
  output logic        lane_phasor_start,
  output logic [31:0] lane_bcast,
  output logic [31:0] lane_chain,
  output logic [3:0]  drain_lane,
  output logic [1:0]  drain_acc,
  input  logic [79:0] drain_data
);

  localparam int UNITS  = (LANES < 8) ? LANES : 8;
  localparam int PASSES = (32 + 4 * UNITS - 1) / (4 * UNITS);
  localparam logic [1:0] PROBE_PRODUCTS = 2'd2;  // products of the probe's vector by R

  typedef enum logic [1:0] {IDLE, PRODUCT, ORTHOGONALIZE} state_t;

  logic        stall_q;
  logic        active;
  state_t      state;
  logic [3:0]  iteration;
  logic        product_start;
  logic        product_copy;
  logic        product_done;
  logic        gs_start;
  logic        gs_done;
  logic        gs_busy;
  logic [3:0]  dropped;
  logic [3:0]  copied;
  logic [3:0]  kept_copies;
  logic        late;           // a copy kept in one of the last three configured products
  logic        extra;
  logic        probing;
  logic [1:0]  probe_count;
  logic [1:0]  gs_phase;

  logic        product_read;
  logic [6:0]  product_read_addr;
  logic        bcast_high;
  logic        trigger;
  logic [1:0]  trigger_column;
  logic        trigger_pass;

  logic        drain_idle;
  logic        drain_write;
  logic        drain_write_bank;
  logic [6:0]  drain_write_addr;
  logic [63:0] drain_write_data;
  logic        drain_grant;
  logic [3:0]  passes_done;
  logic [4:0]  pass_exponent [8];

  logic        gs_read;
  logic        gs_read_bank;
  logic [6:0]  gs_read_addr;
  logic        gs_write;
  logic        gs_write_bank;
  logic [6:0]  gs_write_addr;
  logic [63:0] gs_write_data;

  logic        request_ce [2];
  logic        request_we [2];
  logic [6:0]  request_addr [2];
  logic [63:0] request_wdata [2];
  logic        wdata_clk [2];

  assign active = !stall_q;

  // STALL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // ITERATIONS
  // Each iteration is a product on the lanes, then Gram-Schmidt. Gram-Schmidt
  // starts once the last pass is issued and begins with the energies of the
  // columns that are already drained. A dropped column is copied in the next
  // product as a unit vector, one product later than a copy of a column of R
  // would come, so below eight iterations a copy kept by one of the last three
  // configured products gets one more product, which copies nothing. From eight
  // iterations on no copy is made in the last two products instead, to keep
  // those cells within the cycle budget. Then the probe: a unit vector made
  // orthogonal to the subspace and multiplied by R twice gives the level
  // against which columns 1 to 3 are kept.
  assign kept_copies = copied & ~dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      product_start <= 1'b0;
      gs_start      <= 1'b0;
      done          <= 1'b0;
    end else if (active) begin
      product_start <= 1'b0;
      gs_start      <= 1'b0;
      done          <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state         <= PRODUCT;
            iteration     <= '0;
            product_start <= 1'b1;
            product_copy  <= 1'b1;
            copied        <= '0;
            late          <= 1'b0;
            extra         <= 1'b0;
            probing       <= 1'b0;
            probe_count   <= '0;
          end
        end
        PRODUCT: begin
          if (product_done && !product_start) begin
            state    <= ORTHOGONALIZE;
            gs_start <= 1'b1;
            if (!probing) begin
              gs_phase <= 2'd0;
            end else if (probe_count == '0) begin
              gs_phase <= 2'd1;
            end else if (probe_count == PROBE_PRODUCTS) begin
              gs_phase <= 2'd3;
            end else begin
              gs_phase <= 2'd2;
            end
          end
        end
        default: begin
          if (gs_done) begin
            state         <= PRODUCT;
            product_start <= 1'b1;
            product_copy  <= 1'b0;
            copied        <= '0;
            if (probing) begin
              if (probe_count == PROBE_PRODUCTS) begin
                state         <= IDLE;
                product_start <= 1'b0;
                done          <= 1'b1;
              end
              probe_count <= probe_count + 2'd1;
            end else if (iteration + 4'd1 < cfg_iterations && !extra) begin
              iteration <= iteration + 4'd1;
              if (kept_copies != '0 && 5'(iteration) + 5'd3 >= 5'(cfg_iterations)) begin
                late <= 1'b1;
              end
              if (cfg_iterations < 4'd8 || 5'(iteration) + 5'd3 < 5'(cfg_iterations)) begin
                copied <= dropped;
              end
            end else if (!extra && cfg_iterations < 4'd8 && (late || kept_copies != '0)) begin
              extra <= 1'b1;
            end else begin
              probing      <= 1'b1;
              product_copy <= 1'b1;
              copied       <= 4'b0001;
            end
          end
        end
      endcase
    end
  end

  // The final subspace is always written to SUB bank 0.
  assign v_bank = 1'b0;

  // PRODUCT
  fpe_subspace_product #(.LANES(LANES)) u_product (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall_q         (stall_q),
    .start           (product_start),
    .copy            (product_copy),
    .single          (probing),
    .iteration       (iteration),
    .copied          (copied),
    .drain_idle      (drain_idle),
    .issue_done      (product_done),
    .lane_valid      (lane_valid),
    .lane_op         (lane_op),
    .lane_acc        (lane_acc),
    .lane_clear      (lane_clear),
    .lane_local      (lane_local),
    .lane_cov_offset (lane_cov_offset),
    .cov_rd_ce       (cov_rd_ce),
    .cov_rd_addr     (cov_rd_addr),
    .read_next       (product_read),
    .read_addr_next  (product_read_addr),
    .bcast_high      (bcast_high),
    .trigger         (trigger),
    .trigger_column  (trigger_column),
    .trigger_pass    (trigger_pass)
  );

  assign lane_bcast        = bcast_high ? sub_rdata0[63:32] : sub_rdata0[31:0];
  assign lane_phasor_start = 1'b0;
  assign lane_chain        = '0;

  // DRAIN
  fpe_subspace_drain #(.LANES(LANES)) u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall_q        (stall_q),
    .scan_en        (scan_en),
    .clear          (product_start),
    .unit           (copied),
    .iteration      (iteration),
    .probe          (probing),
    .trigger        (trigger),
    .trigger_column (trigger_column),
    .trigger_pass   (trigger_pass),
    .idle           (drain_idle),
    .drain_lane     (drain_lane),
    .drain_acc      (drain_acc),
    .drain_data     (drain_data),
    .write_valid    (drain_write),
    .write_bank     (drain_write_bank),
    .write_addr     (drain_write_addr),
    .write_data     (drain_write_data),
    .write_grant    (drain_grant),
    .passes_done    (passes_done),
    .pass_exponent  (pass_exponent)
  );

  // GRAM-SCHMIDT
  fpe_subspace_gs #(.LANES(LANES)) u_gs (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall_q         (stall_q),
    .scan_en         (scan_en),
    .start           (gs_start),
    .phase           (gs_phase),
    .early_ready     (passes_done >= 4'(3 * PASSES)),
    .all_ready       (probing ? (passes_done >= 4'(PASSES)) : (passes_done >= 4'(4 * PASSES))),
    .pass_exponent   (pass_exponent),
    .sub_rdata0      (sub_rdata0),
    .sub_rdata1      (sub_rdata1),
    .read_next       (gs_read),
    .read_bank_next  (gs_read_bank),
    .read_addr_next  (gs_read_addr),
    .write_next      (gs_write),
    .write_bank_next (gs_write_bank),
    .write_addr_next (gs_write_addr),
    .write_data_next (gs_write_data),
    .busy            (gs_busy),
    .done            (gs_done),
    .dropped         (dropped)
  );

  // SUB REQUESTS
  // The subspace read of the product has the bank first. A drain write that
  // meets it waits one cycle. Gram-Schmidt never meets either by its program.
  assign drain_grant = drain_write && !(product_read && !drain_write_bank);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      request_ce[bank]    = 1'b0;
      request_we[bank]    = 1'b0;
      request_addr[bank]  = '0;
      request_wdata[bank] = drain_write_data;
      if (product_read && bank == 0) begin
        request_ce[bank]   = 1'b1;
        request_addr[bank] = product_read_addr;
      end else if (drain_grant && drain_write_bank == 1'(bank)) begin
        request_ce[bank]   = 1'b1;
        request_we[bank]   = 1'b1;
        request_addr[bank] = drain_write_addr;
      end else if (gs_write && gs_write_bank == 1'(bank)) begin
        request_ce[bank]    = 1'b1;
        request_we[bank]    = 1'b1;
        request_addr[bank]  = gs_write_addr;
        request_wdata[bank] = gs_write_data;
      end else if (gs_read && gs_read_bank == 1'(bank)) begin
        request_ce[bank]   = 1'b1;
        request_addr[bank] = gs_read_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_ce <= '0;
      sub_we <= '0;
    end else if (active) begin
      sub_ce    <= {request_ce[1], request_ce[0]};
      sub_we    <= {request_we[1], request_we[0]};
      sub_addr0 <= request_addr[0];
      sub_addr1 <= request_addr[1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_wdata
    fpe_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (request_we[bank] && active),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk[bank])
    );
  end

  always_ff @(posedge wdata_clk[0]) begin
    sub_wdata0 <= request_wdata[0];
  end

  always_ff @(posedge wdata_clk[1]) begin
    sub_wdata1 <= request_wdata[1];
  end

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1] && active) begin
      assert (!(start && state != IDLE))
        else $error("fpe_subspace: start while busy");
      assert (!(start && (cfg_iterations == 4'd0)))
        else $error("fpe_subspace: zero iterations");
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(gs_read && gs_read_bank == 1'(bank)
                  && ((product_read && bank == 0) || (drain_write && drain_write_bank == 1'(bank))
                      || (gs_write && gs_write_bank == 1'(bank)))))
          else $error("fpe_subspace: Gram-Schmidt read meets another request on SUB bank %0d", bank);
        assert (!(gs_write && gs_write_bank == 1'(bank)
                  && ((product_read && bank == 0) || (drain_write && drain_write_bank == 1'(bank)))))
          else $error("fpe_subspace: Gram-Schmidt write meets another request on SUB bank %0d", bank);
      end
      assert (!(lane_valid && gs_busy))
        else $error("fpe_subspace: lanes used during Gram-Schmidt");
    end
  end

  // The stall acts in the cycle after stall_q is set: no request to the lanes,
  // the drain or the SRAMs may move at the edge that ends a held cycle.
  property p_stall_copy;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
      1'b1 |=> stall_q == $past(stall_next);
  endproperty

  property p_stall_holds;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
      stall_q |=> $stable({state, iteration, done, lane_valid, lane_op, lane_acc, lane_clear,
                           lane_local, lane_cov_offset, cov_rd_ce, cov_rd_addr, sub_ce, sub_we,
                           sub_addr0, sub_addr1, sub_wdata0, sub_wdata1, drain_lane, drain_acc,
                           bcast_high, passes_done, dropped, gs_busy});
  endproperty

  a_stall_copy: assert property (p_stall_copy)
    else $error("fpe_subspace: stall_q is not the registered stall_next");
  a_stall_holds: assert property (p_stall_holds)
    else $error("fpe_subspace: a request moved in a stalled cycle");

endmodule
