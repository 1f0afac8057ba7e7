// Behavioural lane array for the spectrum bench, with lane contract checks.
module spectrum_lanes_model #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall_next,
  input  logic             ctrl_valid,
  input  logic [1:0]       ctrl_op,
  input  logic [1:0]       ctrl_acc,
  input  logic             ctrl_clear,
  input  logic [1:0]       ctrl_local,
  input  logic             ctrl_phasor_start,
  input  logic [31:0]      bcast_data,
  input  logic [LANES-1:0] seed_we,
  input  logic [31:0]      seed_data,
  input  logic [3:0]       drain_lane,
  input  logic [1:0]       drain_acc,
  input  logic             drain_strobe,   // the unit's own drain flag, for checks only
  output logic [79:0]      drain_data
);

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic [1:0] acc;
    logic       clear;
    logic [1:0] local_action;
  } control_t;

  typedef struct {
    logic       valid;
    logic [1:0] acc;
    logic       clear;
    longint     real_part [LANES];
    longint     imag_part [LANES];
  } product_t;

  logic     stall_q;
  longint   cycle;                       // active cycles since reset
  control_t control [1:2];
  product_t product [3:6];

  int       z_next [LANES][2];
  longint   seed_cycle [LANES];
  int       w [LANES][2];
  int       current [LANES][2];
  int       following [LANES][2];
  int       local_operand [LANES][2];
  longint   acc_real [LANES][4];
  longint   acc_imag [LANES][4];
  longint   shadow_real [LANES][4];
  longint   shadow_imag [LANES][4];

  longint   last_start;
  longint   last_phasor;
  logic     drain_pending [1:2];
  logic [3:0] drain_lane_q;
  logic [1:0] drain_acc_q;
  logic [79:0] drain_early;

  function automatic longint rshr(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint top;
    top = (longint'(1) <<< (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic void rot(input int a_real, input int a_imag, input int b_real,
                              input int b_imag, output int r_real, output int r_imag);
    r_real = int'(sat(rshr(longint'(a_real) * b_real - longint'(a_imag) * b_imag, 14), 16));
    r_imag = int'(sat(rshr(longint'(a_real) * b_imag + longint'(a_imag) * b_real, 14), 16));
  endfunction

  function automatic int low16(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int high16(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle       <= 0;
      control[1]  <= '0;
      control[2]  <= '0;
      for (int stage = 3; stage <= 6; stage++) product[stage].valid <= 1'b0;
      last_start  <= -1000;
      last_phasor <= -1000;
      drain_pending[1] <= 1'b0;
      drain_pending[2] <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) seed_cycle[lane] <= -1;
    end else if (!stall_q) begin
      cycle <= cycle + 1;

      // seeds and the rotator restart, as the issue cycle is seen
      for (int lane = 0; lane < LANES; lane++) begin
        if (seed_we[lane]) begin
          assert (cycle >= last_start + 1)
            else $error("lanes: seed for lane %0d before the previous phasor start is issued", lane);
          z_next[lane][0] <= low16(seed_data);
          z_next[lane][1] <= high16(seed_data);
          seed_cycle[lane] <= cycle;
        end
      end
      if (ctrl_phasor_start) begin
        assert (cycle - last_start >= 132)
          else $error("lanes: phasor starts %0d cycles apart", cycle - last_start);
        last_start <= cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          int square_real;
          int square_imag;
          assert (seed_cycle[lane] < 0 || cycle - seed_cycle[lane] >= 24)
            else $error("lanes: seed of lane %0d only %0d cycles before its start",
                        lane, cycle - seed_cycle[lane]);
          rot(z_next[lane][0], z_next[lane][1], z_next[lane][0], z_next[lane][1],
              square_real, square_imag);
          w[lane][0]         <= square_real;
          w[lane][1]         <= square_imag;
          current[lane][0]   <= 16384;
          current[lane][1]   <= 0;
          following[lane][0] <= z_next[lane][0];
          following[lane][1] <= z_next[lane][1];
        end
      end
      if (ctrl_local == 2'd3) begin
        assert (cycle - last_phasor >= 4)
          else $error("lanes: PHASOR actions %0d cycles apart", cycle - last_phasor);
        last_phasor <= cycle;
      end
      assert (!(ctrl_local == 2'd1 || ctrl_local == 2'd2))
        else $error("lanes: COV or CHAIN local action in the spectrum");

      control[1] <= '{ctrl_valid, ctrl_op, ctrl_acc, ctrl_clear, ctrl_local};
      control[2] <= control[1];

      // operand registers and product, at edge t0+3
      product[3].valid <= control[2].valid;
      product[3].acc   <= control[2].acc;
      product[3].clear <= control[2].clear;
      for (int lane = 0; lane < LANES; lane++) begin
        int     b_real;
        int     b_imag;
        int     x_real;
        int     x_imag;
        b_real = local_operand[lane][0];
        b_imag = local_operand[lane][1];
        if (control[2].local_action == 2'd3) begin
          int next_real;
          int next_imag;
          b_real = current[lane][0];
          b_imag = current[lane][1];
          rot(current[lane][0], current[lane][1], w[lane][0], w[lane][1], next_real, next_imag);
          current[lane][0]   <= following[lane][0];
          current[lane][1]   <= following[lane][1];
          following[lane][0] <= next_real;
          following[lane][1] <= next_imag;
        end
        local_operand[lane][0] <= b_real;
        local_operand[lane][1] <= b_imag;
        x_real = low16(bcast_data);
        x_imag = high16(bcast_data);
        case (control[2].op)
          2'd0: begin
            product[3].real_part[lane] <= longint'(x_real) * b_real - longint'(x_imag) * b_imag;
            product[3].imag_part[lane] <= longint'(x_real) * b_imag + longint'(x_imag) * b_real;
          end
          2'd1: begin
            product[3].real_part[lane] <= longint'(x_real) * b_real + longint'(x_imag) * b_imag;
            product[3].imag_part[lane] <= longint'(x_real) * b_imag - longint'(x_imag) * b_real;
          end
          2'd2: begin
            product[3].real_part[lane] <= longint'(x_real) * b_real + longint'(x_imag) * b_imag;
            product[3].imag_part[lane] <= longint'(x_imag) * b_real - longint'(x_real) * b_imag;
          end
          default: begin
            product[3].real_part[lane] <= longint'(b_real) <<< 15;
            product[3].imag_part[lane] <= longint'(b_imag) <<< 15;
          end
        endcase
      end
      product[4] <= product[3];
      product[5] <= product[4];
      product[6] <= product[5];

      // accumulator update, at edge t0+7
      if (product[6].valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (product[6].clear) begin
            shadow_real[lane][product[6].acc] <= acc_real[lane][product[6].acc];
            shadow_imag[lane][product[6].acc] <= acc_imag[lane][product[6].acc];
            acc_real[lane][product[6].acc] <= product[6].real_part[lane];
            acc_imag[lane][product[6].acc] <= product[6].imag_part[lane];
          end else begin
            acc_real[lane][product[6].acc] <=
              sat(acc_real[lane][product[6].acc] + product[6].real_part[lane], 40);
            acc_imag[lane][product[6].acc] <=
              sat(acc_imag[lane][product[6].acc] + product[6].imag_part[lane], 40);
          end
        end
      end

      // drain: the shadow must read the same in cycles d and d+1
      drain_lane_q     <= drain_lane;
      drain_acc_q      <= drain_acc;
      drain_pending[1] <= drain_strobe;
      drain_pending[2] <= drain_pending[1];
      drain_early      <= {40'(shadow_imag[drain_lane][drain_acc]), 40'(shadow_real[drain_lane][drain_acc])};
      drain_data       <= {40'(shadow_imag[drain_lane_q][drain_acc_q]),
                           40'(shadow_real[drain_lane_q][drain_acc_q])};
      if (drain_pending[1]) begin
        assert (drain_early == {40'(shadow_imag[drain_lane_q][drain_acc_q]),
                                40'(shadow_real[drain_lane_q][drain_acc_q])})
          else $error("lanes: shadow %0d of lane %0d changed while it drained", drain_acc_q, drain_lane_q);
        assert (drain_lane_q < 4'(LANES))
          else $error("lanes: drain of lane %0d", drain_lane_q);
      end
    end
  end

endmodule
