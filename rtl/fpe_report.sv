// Report beat buffer of four beats behind the m_axis output register.
module fpe_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,     // reset one cycle ahead, for the port register
  input  logic        stall_next,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [2:0]  occupancy,
  output logic        out_valid,
  output logic        ready_q
);

  localparam int DEPTH = 4;

  logic             stall_q;      // qualifies writes only
  logic [64:0]      beat_q [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [64:0]      out_q;
  logic             write_take;
  logic             out_load;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic             out_clk;

  // STALL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // HANDSHAKE
  // m_axis_tready reaches only the output load and the read side, so the
  // buffer drains and the stall clears even while the pipeline is held.
  assign write_take = wr_valid & !stall_q;
  assign out_load   = (!out_valid | m_axis_tready) & (occupancy != 3'd0);

  // BUFFER ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = write_take & (write_pointer == 2'(entry));

    fpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [64:0] held;

    always_ff @(posedge entry_clk[entry]) begin
      held <= {wr_last, wr_data};
    end

    assign beat_q[entry] = held;
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
    end else begin
      if (write_take) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (out_load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      case ({write_take, out_load})
        2'b10:   occupancy <= occupancy + 3'd1;
        2'b01:   occupancy <= occupancy - 3'd1;
        default: occupancy <= occupancy;
      endcase
    end
  end

  // OUTPUT REGISTER
  fpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= beat_q[read_pointer];
  end

  // TVALID clears one cycle ahead of the internal reset, so no beat moves in its first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_port_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !m_axis_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= m_axis_tready;
    end
  end

  // out_q has no reset and is X until the first beat, so the beat is masked while no beat is offered.
  assign m_axis_tdata  = out_q[63:0] & {64{out_valid}};
  assign m_axis_tlast  = out_q[64] & out_valid;
  assign m_axis_tvalid = out_valid;

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached this unit. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_n === 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen[1]) begin
      assert (!(write_take && occupancy == 3'(DEPTH)))
        else $error("fpe_report: beat written into a full buffer");
      assert (occupancy <= 3'(DEPTH))
        else $error("fpe_report: occupancy %0d beyond the buffer", occupancy);
      assert (2'(write_pointer - read_pointer) == occupancy[1:0])
        else $error("fpe_report: pointers disagree with occupancy %0d", occupancy);
    end
  end

  // A waiting beat stays, and the beats held change only by writes and sends.
  property p_beat_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_port_n !== 1'b1 || !reset_seen[1])
      out_valid && !m_axis_tready |=> out_valid && $stable(out_q);
  endproperty

  property p_beats_conserved;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_port_n !== 1'b1 || !reset_seen[1])
      1'b1 |=> ({1'b0, occupancy} + {3'b0, out_valid})
               == $past({1'b0, occupancy} + {3'b0, out_valid} + {3'b0, write_take}
                        - {3'b0, out_valid & m_axis_tready});
  endproperty

  a_beat_held: assert property (p_beat_held)
    else $error("fpe_report: waiting beat changed or dropped");
  a_beats_conserved: assert property (p_beats_conserved)
    else $error("fpe_report: beat lost or duplicated");

endmodule
