// Drain of one product pass, first for its block exponent and then for the scaled entries.
module fpe_subspace_drain #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,
  input  logic        clear,          // start of a product
  input  logic [3:0]  unit,           // columns drained as a unit vector
  input  logic [3:0]  iteration,
  input  logic        probe,          // column 0 is the probe's unit vector
  input  logic        trigger,        // a pass was moved to the shadows this cycle
  input  logic [1:0]  trigger_column,
  input  logic        trigger_pass,
  output logic        idle,           // can take the next trigger
  output logic [3:0]  drain_lane,
  output logic [1:0]  drain_acc,
  input  logic [79:0] drain_data,
  output logic        write_valid,
  output logic        write_bank,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic [3:0]  passes_done,
  output logic [4:0]  pass_exponent [8]  // column c, pass p at 2c + p
);

  localparam int UNITS = (LANES < 8) ? LANES : 8;
  localparam int ROWS  = 4 * UNITS;        // rows of one pass
  localparam int WAIT_CYCLES = 11;         // last clear of a pass to its first shadow read
  localparam int GAP_CYCLES  = 4;          // last exponent read to first scaled read

  typedef enum logic [2:0] {IDLE, WAIT, EXPONENT, GAP, SCALE} state_t;

  logic        active;
  state_t      state;
  logic [3:0]  count;
  logic [1:0]  column;
  logic        pass;
  logic [3:0]  lane;
  logic [1:0]  acc;
  logic [5:0]  offset;     // row in the pass
  logic [5:0]  row;
  logic        request_last;

  logic        req_valid;
  logic        req_scale;
  logic        req_first;
  logic [1:0]  req_column;
  logic        req_last;
  logic [4:0]  req_row;

  logic        data_valid [3];       // index 2: drain_data registered
  logic        data_scale [3];
  logic        data_first [3];
  logic [1:0]  data_column [3];
  logic        data_last [3];
  logic [4:0]  data_row [3];
  logic signed [39:0] data_re;
  logic signed [39:0] data_im;

  logic        mag_valid;
  logic        mag_first;
  logic        mag_last;
  logic [39:0] magnitude;
  logic [39:0] peak_bits;  // OR of all magnitudes, same bit length as the peak
  logic        peak_done;
  logic [4:0]  exponent;

  logic        shift_valid;
  logic        shift_last;
  logic [4:0]  shift_row;
  logic [1:0]  shift_column;
  logic signed [39:0] shift_value [2];

  logic        round_valid;
  logic        round_last;
  logic [4:0]  round_row;
  logic [1:0]  round_column;
  logic [31:0] round_entry;
  logic [31:0] even_entry;
  logic        write_last;

  logic        data_clk;
  logic        mag_clk;
  logic        shift_clk;
  logic        round_clk;
  logic        write_clk;

  logic [4:0]  unit_row;

  assign active = !stall_q;
  assign row    = 6'(ROWS) * 6'(pass) + offset;
  assign request_last = (offset == 6'(ROWS - 1)) || (row == 6'd31);

  // REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_valid  <= 1'b0;
      count      <= '0;
      drain_lane <= '0;
      drain_acc  <= '0;
    end else if (active) begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (trigger) begin
            state  <= WAIT;
            count  <= 4'(WAIT_CYCLES - 2);
            column <= trigger_column;
            pass   <= trigger_pass;
          end
        end
        WAIT, GAP: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state  <= (state == WAIT) ? EXPONENT : SCALE;
            offset <= '0;
            lane   <= '0;
            acc    <= '0;
          end
        end
        default: begin
          req_valid  <= 1'b1;
          req_scale  <= (state == SCALE);
          req_first  <= (offset == 6'd0);
          req_column <= column;
          req_last   <= request_last;
          req_row    <= row[4:0];
          drain_lane <= lane;
          drain_acc  <= acc;
          offset     <= offset + 6'd1;
          if (lane == 4'(UNITS - 1)) begin
            lane <= '0;
            acc  <= acc + 2'd1;
          end else begin
            lane <= lane + 4'd1;
          end
          if (request_last) begin
            state <= (state == EXPONENT) ? GAP : IDLE;
            count <= 4'(GAP_CYCLES - 1);
          end
        end
      endcase
    end
  end

  assign idle = (state == IDLE);

  // DATA TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid[0] <= 1'b0;
      data_valid[1] <= 1'b0;
      data_valid[2] <= 1'b0;
    end else if (active) begin
      data_valid[0] <= req_valid;
      data_valid[1] <= data_valid[0];
      data_valid[2] <= data_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      data_scale[0] <= req_scale;
      data_first[0] <= req_first;
      data_column[0] <= req_column;
      data_first[1] <= data_first[0];
      data_column[1] <= data_column[0];
      data_first[2] <= data_first[1];
      data_column[2] <= data_column[1];
      data_scale[2] <= data_scale[1];
      data_last[2]  <= data_last[1];
      data_row[2]   <= data_row[1];
      data_last[0]  <= req_last;
      data_row[0]   <= req_row;
      data_scale[1] <= data_scale[0];
      data_last[1]  <= data_last[0];
      data_row[1]   <= data_row[0];
    end
  end

  // DRAINED VALUE
  // The shadow value crosses from the far lanes, so it is registered before
  // the 40-bit negation and the shifter.
  fpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid[1] && active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // A copied column is the unit vector e_j, j = start column + iteration, in place of what the
  // lanes loaded, so its exponent comes out 0 and its entries exact.
  always_comb begin
    case (data_column[1])
      2'd0:    unit_row = probe ? 5'd16 : 5'd0;
      2'd1:    unit_row = 5'd7;
      2'd2:    unit_row = 5'd16;
      default: unit_row = 5'd25;
    endcase
    if (!probe) begin
      unit_row = unit_row + 5'(iteration);
    end
  end

  always_ff @(posedge data_clk) begin
    if (unit[data_column[1]]) begin
      data_re <= (data_row[1] == unit_row) ? 40'sd32767 : 40'sd0;
      data_im <= '0;
    end else begin
      data_re <= drain_data[39:0];
      data_im <= drain_data[79:40];
    end
  end

  // PASS EXPONENT
  function automatic logic [39:0] magnitude_of(input logic signed [39:0] value);
    return value[39] ? 40'(-value) : 40'(value);
  endfunction

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      peak_done <= 1'b0;
    end else if (active) begin
      mag_valid <= data_valid[2] && !data_scale[2];
      peak_done <= mag_valid && mag_last;
    end
  end

  fpe_clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (((data_valid[2] && !data_scale[2]) || mag_valid) && active),
    .test_enable (scan_en),
    .gated_clk   (mag_clk)
  );

  always_ff @(posedge mag_clk) begin
    mag_first <= data_first[2];
    mag_last  <= data_last[2];
    magnitude <= magnitude_of(data_re) | magnitude_of(data_im);
    if (mag_valid) begin
      peak_bits <= (mag_first ? 40'd0 : peak_bits) | magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (active && peak_done) begin
      logic [5:0] length;
      length = bit_length(peak_bits);
      exponent <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
      pass_exponent[{column, pass}] <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    end
  end

  // SCALED ENTRIES
  fpe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (data_valid[2] && data_scale[2] && active),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_last <= data_last[2];
    shift_row  <= data_row[2];
    shift_column <= data_column[2];
    for (int part = 0; part < 2; part++) begin
      logic signed [39:0] value;
      value = (part == 0) ? data_re : data_im;
      shift_value[part] <= (exponent == 5'd0) ? value : (value >>> (exponent - 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      round_valid <= 1'b0;
    end else if (active) begin
      shift_valid <= data_valid[2] && data_scale[2];
      round_valid <= shift_valid;
    end
  end

  fpe_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (shift_valid && active),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_last <= shift_last;
    round_row  <= shift_row;
    round_column <= shift_column;
    for (int part = 0; part < 2; part++) begin
      logic signed [40:0] rounded;
      logic [15:0]        entry;
      rounded = 41'(shift_value[part]);
      if (exponent != 5'd0) begin
        rounded = (rounded + 41'sd1) >>> 1;
      end
      if (rounded > 41'sd32767) begin
        entry = 16'h7fff;
      end else if (rounded < -41'sd32768) begin
        entry = 16'h8000;
      end else begin
        entry = rounded[15:0];
      end
      round_entry[16*part +: 16] <= entry;
    end
  end

  // WORD ASSEMBLY
  // Rows 2k and 2k+1 share a word. A write waits one cycle when the product
  // reads the same bank, so the next word (two cycles later) always finds it gone.
  fpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (round_valid && active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!round_row[0]) begin
      even_entry <= round_entry;
    end else begin
      write_bank <= (round_column != 2'd3);
      write_addr <= {1'b1, round_column, round_row[4:1]};
      write_last <= round_last;
      write_data <= {round_entry, even_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      passes_done <= '0;
    end else if (active) begin
      if (round_valid && round_row[0]) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
      if (clear) begin
        passes_done <= '0;
      end else if (write_valid && write_grant && write_last) begin
        passes_done <= passes_done + 4'd1;
      end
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
    if (rst_n === 1'b1 && reset_seen[1] && active) begin
      assert (!(trigger && state != IDLE))
        else $error("fpe_subspace_drain: pass moved to the shadows before the last one drained");
      assert (!(round_valid && round_row[0] && write_valid && !write_grant))
        else $error("fpe_subspace_drain: write lost");
    end
  end

  // The request column reaches the writes only as the tag of a valid request. A request register
  // loaded in WAIT is never valid, and a valid request carries the column of its pass.
  wait_without_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                                         active && state == WAIT |=> !req_valid)
    else $error("fpe_subspace_drain: request valid after a WAIT cycle");
  request_column: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen[1])
                                   req_valid |-> req_column == column)
    else $error("fpe_subspace_drain: request tagged with column %0d during the pass of column %0d", req_column, column);

endmodule
