// Behavioural lane array for the subspace testbench, with MUL, LOAD, COV operands, shadows and drain.
module subspace_lanes_model #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall_next,
  input  logic         ctrl_valid,
  input  logic [1:0]   ctrl_op,
  input  logic [1:0]   ctrl_acc,
  input  logic         ctrl_clear,
  input  logic [1:0]   ctrl_local,
  input  logic [2:0]   ctrl_cov_offset,
  input  logic [31:0]  bcast_data,
  input  logic [383:0] cov_data,
  input  logic [3:0]   drain_lane,
  input  logic [1:0]   drain_acc,
  output logic [79:0]  drain_data
);

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic [1:0] acc;
    logic       clear;
    logic [1:0] local_action;
    logic [2:0] offset;
  } ctrl_t;

  logic        stall_q;
  ctrl_t       ctrl [7];                 // ctrl[k] holds the operation issued k edges ago
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] b_re [LANES];
  logic signed [15:0] b_im [LANES];
  logic signed [39:0] product_re [LANES][4];  // products at edges 4, 5 and 6
  logic signed [39:0] product_im [LANES][4];
  logic signed [39:0] acc_re [LANES][4];
  logic signed [39:0] acc_im [LANES][4];
  logic signed [39:0] shadow_re [LANES][4];
  logic signed [39:0] shadow_im [LANES][4];
  logic [3:0]  drain_lane_q;
  logic [1:0]  drain_acc_q;

  function automatic logic signed [15:0] round16(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd128) >>> 8;
    if (rounded > 25'sd32767) return 16'sh7fff;
    if (rounded < -25'sd32768) return -16'sh8000;
    return rounded[15:0];
  endfunction

  function automatic logic signed [39:0] sat40(input logic signed [41:0] value);
    if (value > 42'sh7f_ffff_ffff) return 40'sh7f_ffff_ffff;
    if (value < -42'sh80_0000_0000) return -40'sh80_0000_0000;
    return value[39:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) begin
        ctrl[stage] <= '0;
      end
    end else if (!stall_q) begin
      // Root control registers, edges 1 and 2
      ctrl[0] <= '{ctrl_valid, ctrl_op, ctrl_acc, ctrl_clear, ctrl_local, ctrl_cov_offset};
      ctrl[1] <= ctrl[0];

      // Lane operand registers, edge 3
      ctrl[2] <= ctrl[1];
      x_re <= bcast_data[15:0];
      x_im <= bcast_data[31:16];
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        bank = (lane + int'(ctrl[1].offset)) % 8;
        if (ctrl[1].local_action == 2'd1) begin
          b_re[lane] <= round16(cov_data[48*bank +: 24]);
          b_im[lane] <= round16(cov_data[48*bank+24 +: 24]);
        end
      end

      // Product, edges 4 to 6
      ctrl[3] <= ctrl[2];
      ctrl[4] <= ctrl[3];
      ctrl[5] <= ctrl[4];
      for (int lane = 0; lane < LANES; lane++) begin
        if (ctrl[2].op == 2'd3) begin
          product_re[lane][0] <= 40'(b_re[lane]) <<< 15;
          product_im[lane][0] <= 40'(b_im[lane]) <<< 15;
        end else begin
          product_re[lane][0] <= 40'(x_re) * 40'(b_re[lane]) - 40'(x_im) * 40'(b_im[lane]);
          product_im[lane][0] <= 40'(x_re) * 40'(b_im[lane]) + 40'(x_im) * 40'(b_re[lane]);
        end
        product_re[lane][1] <= product_re[lane][0];
        product_im[lane][1] <= product_im[lane][0];
        product_re[lane][2] <= product_re[lane][1];
        product_im[lane][2] <= product_im[lane][1];
      end

      // Accumulators, edge 7
      ctrl[6] <= ctrl[5];
      if (ctrl[5].valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ctrl[5].clear) begin
            shadow_re[lane][ctrl[5].acc] <= acc_re[lane][ctrl[5].acc];
            shadow_im[lane][ctrl[5].acc] <= acc_im[lane][ctrl[5].acc];
            acc_re[lane][ctrl[5].acc] <= product_re[lane][2];
            acc_im[lane][ctrl[5].acc] <= product_im[lane][2];
          end else begin
            acc_re[lane][ctrl[5].acc] <= sat40(42'(acc_re[lane][ctrl[5].acc]) + 42'(product_re[lane][2]));
            acc_im[lane][ctrl[5].acc] <= sat40(42'(acc_im[lane][ctrl[5].acc]) + 42'(product_im[lane][2]));
          end
        end
      end

      // Drain
      drain_lane_q <= drain_lane;
      drain_acc_q  <= drain_acc;
      if (32'(drain_lane_q) < LANES) begin
        drain_data <= {shadow_im[drain_lane_q][drain_acc_q], shadow_re[drain_lane_q][drain_acc_q]};
      end else begin
        drain_data <= {$urandom, $urandom, $urandom};
      end
    end
  end

endmodule
