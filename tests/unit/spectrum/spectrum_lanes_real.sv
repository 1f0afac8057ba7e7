// The project's lane array behind the ports of the behavioural lane model.
module spectrum_lanes_real #(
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
  input  logic             drain_strobe,
  output logic [79:0]      drain_data
);

  fpe_lane_array #(.LANES(LANES)) u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall_next        (stall_next),
    .scan_en           (1'b0),
    .ctrl_valid        (ctrl_valid),
    .ctrl_op           (ctrl_op),
    .ctrl_acc          (ctrl_acc),
    .ctrl_clear        (ctrl_clear),
    .ctrl_local        (ctrl_local),
    .ctrl_cov_offset   (3'd0),
    .ctrl_phasor_start (ctrl_phasor_start),
    .bcast_data        (bcast_data),
    .cov_data          (384'd0),
    .chain_in          (32'd0),
    .seed_we           (seed_we),
    .seed_data         (seed_data),
    .drain_lane        (drain_lane),
    .drain_acc         (drain_acc),
    .drain_data        (drain_data)
  );

endmodule
