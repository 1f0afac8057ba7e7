// Lane operations of one product of the covariance with the subspace.
module fpe_subspace_product #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        start,
  input  logic        copy,            // first product, a copy of four columns
  input  logic        single,          // column 0 alone, for the probe
  input  logic [3:0]  iteration,
  input  logic [3:0]  copied,          // columns that the last Gram-Schmidt dropped
  input  logic        drain_idle,
  output logic        issue_done,      // every pass and the flush issued
  output logic        lane_valid,
  output logic [1:0]  lane_op,
  output logic [1:0]  lane_acc,
  output logic        lane_clear,
  output logic [1:0]  lane_local,
  output logic [2:0]  lane_cov_offset,
  output logic [7:0]  cov_rd_ce,
  output logic [55:0] cov_rd_addr,
  output logic        read_next,       // subspace read into SUB bank 0 at the next edge
  output logic [6:0]  read_addr_next,
  output logic        bcast_high,      // upper entry of the word, valid with rdata
  output logic        trigger,         // previous pass moved to the shadows
  output logic [1:0]  trigger_column,
  output logic        trigger_pass
);

  localparam int UNITS  = (LANES < 8) ? LANES : 8;
  localparam int ROWS   = 4 * UNITS;
  localparam int PASSES = (32 + ROWS - 1) / ROWS;

  localparam logic [1:0] OP_MUL  = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd3;
  localparam logic [1:0] LOCAL_HOLD = 2'd0;
  localparam logic [1:0] LOCAL_COV  = 2'd1;

  typedef enum logic [1:0] {IDLE, RUN, FLUSH, DONE} state_t;

  logic        active;
  state_t      state;
  logic        copy_q;
  logic        single_q;
  logic        copy_column;
  logic [1:0]  column;
  logic        pass;
  logic [6:0]  index;
  logic        has_previous;
  logic [1:0]  previous_column;
  logic        previous_pass;

  logic [4:0]  j;
  logic [1:0]  a;
  logic [5:0]  base;
  logic        pass_end;
  logic        hold;
  logic        issue;
  logic        high_pipe [2];
  logic [4:0]  start_column;
  logic [4:0]  copied_column;

  // START COLUMNS
  // The first product copies columns 0, 7, 16 and 25 of R. A column that Gram-Schmidt dropped is
  // copied again in the next product, and the drain puts the unit vector e_j, j = start +
  // iteration, in place of what the lanes loaded.
  always_comb begin
    case (column)
      2'd0:    start_column = 5'd0;
      2'd1:    start_column = 5'd7;
      2'd2:    start_column = 5'd16;
      default: start_column = 5'd25;
    endcase
  end

  assign copied_column = start_column + 5'(iteration);

  assign active = !stall_q;

  // OPERATION FIELDS
  assign copy_column = copy_q || copied[column];
  assign a           = index[1:0];
  assign j           = copy_column ? copied_column : index[6:2];
  assign base        = 6'(ROWS) * 6'(pass) + 6'(UNITS) * 6'(a);
  assign pass_end    = (copy_column || state == FLUSH) ? (index == 7'd3) : (index == 7'd127);
  assign hold        = (index == 7'd0) && has_previous && !drain_idle;
  assign issue       = (state == RUN || state == FLUSH) && !hold;

  assign read_next      = active && state == RUN && !copy_column && !hold && a == 2'd0 && !j[0];
  assign read_addr_next = {single_q, column, j[4:1]};  // the probe's vector sits at word 64

  // SEQUENCE
  // A pass starts only when the drain has finished the one before the last,
  // because its first operations move the last pass into the shadows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      issue_done   <= 1'b0;
      trigger      <= 1'b0;
      has_previous <= 1'b0;
      copy_q       <= 1'b0;
      single_q     <= 1'b0;
      column       <= '0;
      pass         <= '0;
      index        <= '0;
    end else if (active) begin
      trigger <= 1'b0;
      if (start) begin
        state        <= RUN;
        issue_done   <= 1'b0;
        copy_q       <= copy;
        single_q     <= single;
        column       <= '0;
        pass         <= '0;
        index        <= '0;
        has_previous <= 1'b0;
      end else if (issue) begin
        if (index == 7'd0 && has_previous) begin
          trigger        <= 1'b1;
          trigger_column <= previous_column;
          trigger_pass   <= previous_pass;
        end
        index <= index + 7'd1;
        if (pass_end) begin
          index           <= '0;
          has_previous    <= (state == RUN);
          previous_column <= column;
          previous_pass   <= pass;
          if (state == FLUSH) begin
            state      <= DONE;
            issue_done <= 1'b1;
          end else if (32'(pass) + 1 < PASSES) begin
            pass <= pass + 1'b1;
          end else begin
            pass <= '0;
            if (column == 2'd3 || single_q) begin
              state <= FLUSH;
            end else begin
              column <= column + 2'd1;
            end
          end
        end
      end
    end
  end

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      cov_rd_ce  <= '0;
    end else if (active) begin
      lane_valid <= issue;
      lane_op    <= (state == RUN && !copy_column) ? OP_MUL : OP_LOAD;
      lane_acc   <= a;
      lane_clear <= (state == FLUSH) || copy_column || (j == 5'd0);
      lane_local <= (state == FLUSH) ? LOCAL_HOLD : LOCAL_COV;
      lane_cov_offset <= base[2:0];
      for (int bank = 0; bank < 8; bank++) begin
        logic [2:0] lane;
        logic [5:0] row;
        lane = 3'(bank) - base[2:0];
        row  = base + 6'(lane);
        cov_rd_ce[bank] <= issue && state == RUN && (32'(lane) < UNITS) && (row <= 6'd31);
        cov_rd_addr[7*bank +: 7] <= {row[4:3], j};
      end
    end
  end

  // BROADCAST HALF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pipe[0] <= 1'b0;
      high_pipe[1] <= 1'b0;
      bcast_high   <= 1'b0;
    end else if (active) begin
      high_pipe[0] <= j[0];
      high_pipe[1] <= high_pipe[0];
      bcast_high   <= high_pipe[1];
    end
  end

endmodule
