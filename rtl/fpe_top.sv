// First-path estimator top level: reset pipeline, SRAM banks and units.
module fpe_top #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [18:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic clk;
  assign clk = core_clk;

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESET PIPELINE
  logic rst_pin_q;
  logic rst_mid_q;
  logic rst_int_n;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_mid_q <= rst_pin_q;
    rst_int_n <= rst_mid_q;
  end

  // STALL
  logic       stall_next;
  logic [2:0] occupancy;
  logic       out_valid;
  logic       ready_q;

  fpe_stall u_stall (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .occupancy  (occupancy),
    .out_valid  (out_valid),
    .ready_q    (ready_q),
    .stall_next (stall_next)
  );

  // DECODER
  logic         cmd_sum;
  logic         cmd_first_rep;
  logic         cmd_last_rep;
  logic         cmd_last;
  logic         cmd_start;
  logic         cmd_close;
  logic [7:0]   cmd_addr;
  logic [127:0] cmd_data;
  logic [5:0]   cmd_cell;
  logic [5:0]   cmd_reps;
  logic [10:0]  cmd_n;
  logic [7:0]   cmd_window;
  logic [3:0]   cmd_iterations;
  logic [3:0]   cmd_comb;
  logic [19:0]  cmd_threshold;
  logic         seed_wr_ce;
  logic [7:0]   seed_wr_addr;
  logic [31:0]  seed_wr_data;
  logic         seed_loaded;
  logic         half_release;
  logic         release_half;
  logic         cell_pop;
  logic         spectrum_end;
  logic         header_written;
  logic [15:0]  dropped;

  fpe_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .rst_port_n     (rst_mid_q),
    .stall_next     (stall_next),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cmd_sum        (cmd_sum),
    .cmd_first_rep  (cmd_first_rep),
    .cmd_last_rep   (cmd_last_rep),
    .cmd_last       (cmd_last),
    .cmd_start      (cmd_start),
    .cmd_close      (cmd_close),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_cell       (cmd_cell),
    .cmd_reps       (cmd_reps),
    .cmd_n          (cmd_n),
    .cmd_window     (cmd_window),
    .cmd_iterations (cmd_iterations),
    .cmd_comb       (cmd_comb),
    .cmd_threshold  (cmd_threshold),
    .seed_wr_ce     (seed_wr_ce),
    .seed_wr_addr   (seed_wr_addr),
    .seed_wr_data   (seed_wr_data),
    .seed_loaded    (seed_loaded),
    .half_release   (half_release),
    .cell_pop       (cell_pop),
    .spectrum_end   (spectrum_end),
    .header_written (header_written),
    .dropped        (dropped)
  );

  // ACCUMULATOR
  logic         acc_req_ce;
  logic         acc_req_we;
  logic         acc_req_half;
  logic [7:0]   acc_req_addr;
  logic [127:0] acc_req_wdata0;
  logic [127:0] acc_req_wdata1;
  logic [511:0] acc_ram_rdata;
  logic         cell_valid;
  logic         cell_partial;
  logic         cell_half;
  logic [5:0]   cell_index;
  logic [5:0]   cell_reps;
  logic [3:0]   cell_e_in;
  logic [10:0]  cell_n;
  logic [7:0]   cell_window;
  logic [3:0]   cell_iterations;
  logic [3:0]   cell_comb;
  logic [19:0]  cell_threshold;

  fpe_accumulator u_accumulator (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .stall_next      (stall_next),
    .scan_en         (scan_en),
    .cmd_sum         (cmd_sum),
    .cmd_first_rep   (cmd_first_rep),
    .cmd_last_rep    (cmd_last_rep),
    .cmd_last        (cmd_last),
    .cmd_start       (cmd_start),
    .cmd_close       (cmd_close),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_cell        (cmd_cell),
    .cmd_reps        (cmd_reps),
    .cmd_n           (cmd_n),
    .cmd_window      (cmd_window),
    .cmd_iterations  (cmd_iterations),
    .cmd_comb        (cmd_comb),
    .cmd_threshold   (cmd_threshold),
    .acc_req_ce      (acc_req_ce),
    .acc_req_we      (acc_req_we),
    .acc_req_half    (acc_req_half),
    .acc_req_addr    (acc_req_addr),
    .acc_req_wdata0  (acc_req_wdata0),
    .acc_req_wdata1  (acc_req_wdata1),
    .acc_rdata_0     (acc_ram_rdata[0 +: 128]),
    .acc_rdata_1     (acc_ram_rdata[128 +: 128]),
    .acc_rdata_2     (acc_ram_rdata[256 +: 128]),
    .acc_rdata_3     (acc_ram_rdata[384 +: 128]),
    .cell_valid      (cell_valid),
    .cell_partial    (cell_partial),
    .cell_half       (cell_half),
    .cell_index      (cell_index),
    .cell_reps       (cell_reps),
    .cell_e_in       (cell_e_in),
    .cell_n          (cell_n),
    .cell_window     (cell_window),
    .cell_iterations (cell_iterations),
    .cell_comb       (cell_comb),
    .cell_threshold  (cell_threshold),
    .cell_pop        (cell_pop),
    .half_release    (half_release),
    .release_half    (release_half)
  );

  // LANE BUNDLES
  // One bundle for each unit that drives the lanes, and the one the sequencer selects.
  logic        cov_lane_valid, sub_lane_valid, spec_lane_valid, lane_valid;
  logic [1:0]  cov_lane_op, sub_lane_op, spec_lane_op, lane_op;
  logic [1:0]  cov_lane_acc, sub_lane_acc, spec_lane_acc, lane_acc;
  logic        cov_lane_clear, sub_lane_clear, spec_lane_clear, lane_clear;
  logic [1:0]  cov_lane_local, sub_lane_local, spec_lane_local, lane_local;
  logic [2:0]  cov_lane_cov_offset, sub_lane_cov_offset, spec_lane_cov_offset, lane_cov_offset;
  logic        cov_lane_phasor_start, sub_lane_phasor_start, spec_lane_phasor_start, lane_phasor_start;
  logic [31:0] cov_lane_bcast, sub_lane_bcast, spec_lane_bcast, lane_bcast;
  logic [31:0] cov_lane_chain, sub_lane_chain, spec_lane_chain, lane_chain;
  logic [3:0]  cov_drain_lane, sub_drain_lane, spec_drain_lane, lane_drain_lane;
  logic [1:0]  cov_drain_acc, sub_drain_acc, spec_drain_acc, lane_drain_acc;
  logic [79:0] drain_data;

  // MEMORY BUSES
  logic [3:0]         acc_ram_ce;
  logic [3:0]         acc_ram_we;
  logic [31:0]        acc_ram_addr;
  logic [511:0]       acc_ram_wdata;
  logic [7:0]         cov_ram_ce;
  logic [7:0]         cov_ram_we;
  logic [55:0]        cov_ram_addr;
  logic [511:0]       cov_ram_wdata;
  logic [511:0]       cov_ram_rdata;
  logic [1:0]         sub_ram_ce;
  logic [1:0]         sub_ram_we;
  logic [6:0]         sub_ram_addr0;
  logic [6:0]         sub_ram_addr1;
  logic [63:0]        sub_ram_wdata0;
  logic [63:0]        sub_ram_wdata1;
  logic [63:0]        sub_ram_rdata0;
  logic [63:0]        sub_ram_rdata1;
  logic               seed_ram_ce;
  logic               seed_ram_we;
  logic [7:0]         seed_ram_addr;
  logic [31:0]        seed_ram_wdata;
  logic [31:0]        seed_ram_rdata;
  logic [383:0]       cov_data;

  // COVARIANCE BUILDER
  logic         cov_start;
  logic [10:0]  cov_n;
  logic [3:0]   cov_e_in;
  logic         cov_done;
  logic [4:0]   cov_e_cov;
  logic         cov_acc_release;
  logic [1:0]   cov_acc_rd_ce;
  logic [7:0]   cov_acc_rd_addr0;
  logic [7:0]   cov_acc_rd_addr1;
  logic [127:0] cov_acc_rd_data0;
  logic [127:0] cov_acc_rd_data1;
  logic [7:0]   cov_we;
  logic [55:0]  cov_addr;
  logic [511:0] cov_wdata;

  fpe_covariance #(
    .LANES (LANES)
  ) u_covariance (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .start             (cov_start),
    .cfg_n             (cov_n),
    .e_in              (cov_e_in),
    .done              (cov_done),
    .e_cov             (cov_e_cov),
    .acc_release       (cov_acc_release),
    .acc_rd_ce         (cov_acc_rd_ce),
    .acc_rd_addr0      (cov_acc_rd_addr0),
    .acc_rd_addr1      (cov_acc_rd_addr1),
    .acc_rd_data0      (cov_acc_rd_data0),
    .acc_rd_data1      (cov_acc_rd_data1),
    .cov_we            (cov_we),
    .cov_addr          (cov_addr),
    .cov_wdata         (cov_wdata),
    .lane_valid        (cov_lane_valid),
    .lane_op           (cov_lane_op),
    .lane_acc          (cov_lane_acc),
    .lane_clear        (cov_lane_clear),
    .lane_local        (cov_lane_local),
    .lane_cov_offset   (cov_lane_cov_offset),
    .lane_phasor_start (cov_lane_phasor_start),
    .lane_bcast        (cov_lane_bcast),
    .lane_chain        (cov_lane_chain),
    .drain_lane        (cov_drain_lane),
    .drain_acc         (cov_drain_acc),
    .drain_data        (drain_data)
  );

  // SUBSPACE UNIT
  logic         sub_start;
  logic [3:0]   sub_iterations;
  logic         sub_done;
  logic         sub_v_bank;
  logic [7:0]   sub_cov_rd_ce;
  logic [55:0]  sub_cov_rd_addr;
  logic [1:0]   sub_sub_ce;
  logic [1:0]   sub_sub_we;
  logic [6:0]   sub_sub_addr0;
  logic [6:0]   sub_sub_addr1;
  logic [63:0]  sub_sub_wdata0;
  logic [63:0]  sub_sub_wdata1;

  fpe_subspace #(
    .LANES (LANES)
  ) u_subspace (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .start             (sub_start),
    .cfg_iterations    (sub_iterations),
    .done              (sub_done),
    .v_bank            (sub_v_bank),
    .cov_rd_ce         (sub_cov_rd_ce),
    .cov_rd_addr       (sub_cov_rd_addr),
    .sub_ce            (sub_sub_ce),
    .sub_we            (sub_sub_we),
    .sub_addr0         (sub_sub_addr0),
    .sub_addr1         (sub_sub_addr1),
    .sub_wdata0        (sub_sub_wdata0),
    .sub_wdata1        (sub_sub_wdata1),
    .sub_rdata0        (sub_ram_rdata0),
    .sub_rdata1        (sub_ram_rdata1),
    .lane_valid        (sub_lane_valid),
    .lane_op           (sub_lane_op),
    .lane_acc          (sub_lane_acc),
    .lane_clear        (sub_lane_clear),
    .lane_local        (sub_lane_local),
    .lane_cov_offset   (sub_lane_cov_offset),
    .lane_phasor_start (sub_lane_phasor_start),
    .lane_bcast        (sub_lane_bcast),
    .lane_chain        (sub_lane_chain),
    .drain_lane        (sub_drain_lane),
    .drain_acc         (sub_drain_acc),
    .drain_data        (drain_data)
  );

  // SPECTRUM AND PEAK UNIT
  logic             spec_start;
  logic             spec_v_bank;
  logic [7:0]       spec_window;
  logic [19:0]      spec_threshold;
  logic             spec_done;
  logic             spec_first_found;
  logic [7:0]       spec_first_delay;
  logic [19:0]      spec_first_energy;
  logic [3:0]       spec_peak_valid;
  logic [31:0]      spec_peak_delay;
  logic [79:0]      spec_peak_energy;
  logic [1:0]       spec_sub_ce;
  logic [6:0]       spec_sub_addr0;
  logic [6:0]       spec_sub_addr1;
  logic             spec_seed_ce;
  logic [7:0]       spec_seed_addr;
  logic [LANES-1:0] lane_seed_we;
  logic [31:0]      lane_seed_data;

  fpe_spectrum #(
    .LANES (LANES)
  ) u_spectrum (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .start             (spec_start),
    .v_bank            (spec_v_bank),
    .cfg_window        (spec_window),
    .cfg_threshold     (spec_threshold),
    .done              (spec_done),
    .first_found       (spec_first_found),
    .first_delay       (spec_first_delay),
    .first_energy      (spec_first_energy),
    .peak_valid        (spec_peak_valid),
    .peak_delay        (spec_peak_delay),
    .peak_energy       (spec_peak_energy),
    .sub_ce            (spec_sub_ce),
    .sub_addr0         (spec_sub_addr0),
    .sub_addr1         (spec_sub_addr1),
    .sub_rdata0        (sub_ram_rdata0),
    .sub_rdata1        (sub_ram_rdata1),
    .seed_ce           (spec_seed_ce),
    .seed_addr         (spec_seed_addr),
    .seed_rdata        (seed_ram_rdata),
    .lane_seed_we      (lane_seed_we),
    .lane_seed_data    (lane_seed_data),
    .lane_valid        (spec_lane_valid),
    .lane_op           (spec_lane_op),
    .lane_acc          (spec_lane_acc),
    .lane_clear        (spec_lane_clear),
    .lane_local        (spec_lane_local),
    .lane_cov_offset   (spec_lane_cov_offset),
    .lane_phasor_start (spec_lane_phasor_start),
    .lane_bcast        (spec_lane_bcast),
    .lane_chain        (spec_lane_chain),
    .drain_lane        (spec_drain_lane),
    .drain_acc         (spec_drain_acc),
    .drain_data        (drain_data)
  );

  // SEQUENCER
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_last;

  fpe_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_int_n),
    .stall_next             (stall_next),
    .scan_en                (scan_en),
    .cell_valid             (cell_valid),
    .cell_partial           (cell_partial),
    .cell_half              (cell_half),
    .cell_index             (cell_index),
    .cell_reps              (cell_reps),
    .cell_e_in              (cell_e_in),
    .cell_n                 (cell_n),
    .cell_window            (cell_window),
    .cell_iterations        (cell_iterations),
    .cell_comb              (cell_comb),
    .cell_threshold         (cell_threshold),
    .cell_pop               (cell_pop),
    .half_release           (half_release),
    .release_half           (release_half),
    .seed_loaded            (seed_loaded),
    .dropped                (dropped),
    .spectrum_end           (spectrum_end),
    .header_written         (header_written),
    .seed_wr_ce             (seed_wr_ce),
    .seed_wr_addr           (seed_wr_addr),
    .seed_wr_data           (seed_wr_data),
    .acc_req_ce             (acc_req_ce),
    .acc_req_we             (acc_req_we),
    .acc_req_half           (acc_req_half),
    .acc_req_addr           (acc_req_addr),
    .acc_req_wdata0         (acc_req_wdata0),
    .acc_req_wdata1         (acc_req_wdata1),
    .cov_start              (cov_start),
    .cov_n                  (cov_n),
    .cov_e_in               (cov_e_in),
    .cov_done               (cov_done),
    .cov_e_cov              (cov_e_cov),
    .cov_acc_release        (cov_acc_release),
    .cov_acc_rd_ce          (cov_acc_rd_ce),
    .cov_acc_rd_addr0       (cov_acc_rd_addr0),
    .cov_acc_rd_addr1       (cov_acc_rd_addr1),
    .cov_acc_rd_data0       (cov_acc_rd_data0),
    .cov_acc_rd_data1       (cov_acc_rd_data1),
    .cov_we                 (cov_we),
    .cov_addr               (cov_addr),
    .cov_wdata              (cov_wdata),
    .cov_lane_valid         (cov_lane_valid),
    .cov_lane_op            (cov_lane_op),
    .cov_lane_acc           (cov_lane_acc),
    .cov_lane_clear         (cov_lane_clear),
    .cov_lane_local         (cov_lane_local),
    .cov_lane_cov_offset    (cov_lane_cov_offset),
    .cov_lane_phasor_start  (cov_lane_phasor_start),
    .cov_lane_bcast         (cov_lane_bcast),
    .cov_lane_chain         (cov_lane_chain),
    .cov_drain_lane         (cov_drain_lane),
    .cov_drain_acc          (cov_drain_acc),
    .sub_start              (sub_start),
    .sub_iterations         (sub_iterations),
    .sub_done               (sub_done),
    .sub_v_bank             (sub_v_bank),
    .sub_cov_rd_ce          (sub_cov_rd_ce),
    .sub_cov_rd_addr        (sub_cov_rd_addr),
    .sub_sub_ce             (sub_sub_ce),
    .sub_sub_we             (sub_sub_we),
    .sub_sub_addr0          (sub_sub_addr0),
    .sub_sub_addr1          (sub_sub_addr1),
    .sub_sub_wdata0         (sub_sub_wdata0),
    .sub_sub_wdata1         (sub_sub_wdata1),
    .sub_lane_valid         (sub_lane_valid),
    .sub_lane_op            (sub_lane_op),
    .sub_lane_acc           (sub_lane_acc),
    .sub_lane_clear         (sub_lane_clear),
    .sub_lane_local         (sub_lane_local),
    .sub_lane_cov_offset    (sub_lane_cov_offset),
    .sub_lane_phasor_start  (sub_lane_phasor_start),
    .sub_lane_bcast         (sub_lane_bcast),
    .sub_lane_chain         (sub_lane_chain),
    .sub_drain_lane         (sub_drain_lane),
    .sub_drain_acc          (sub_drain_acc),
    .spec_start             (spec_start),
    .spec_v_bank            (spec_v_bank),
    .spec_window            (spec_window),
    .spec_threshold         (spec_threshold),
    .spec_done              (spec_done),
    .spec_first_found       (spec_first_found),
    .spec_first_delay       (spec_first_delay),
    .spec_first_energy      (spec_first_energy),
    .spec_peak_valid        (spec_peak_valid),
    .spec_peak_delay        (spec_peak_delay),
    .spec_peak_energy       (spec_peak_energy),
    .spec_sub_ce            (spec_sub_ce),
    .spec_sub_addr0         (spec_sub_addr0),
    .spec_sub_addr1         (spec_sub_addr1),
    .spec_seed_ce           (spec_seed_ce),
    .spec_seed_addr         (spec_seed_addr),
    .spec_lane_valid        (spec_lane_valid),
    .spec_lane_op           (spec_lane_op),
    .spec_lane_acc          (spec_lane_acc),
    .spec_lane_clear        (spec_lane_clear),
    .spec_lane_local        (spec_lane_local),
    .spec_lane_cov_offset   (spec_lane_cov_offset),
    .spec_lane_phasor_start (spec_lane_phasor_start),
    .spec_lane_bcast        (spec_lane_bcast),
    .spec_lane_chain        (spec_lane_chain),
    .spec_drain_lane        (spec_drain_lane),
    .spec_drain_acc         (spec_drain_acc),
    .lane_valid             (lane_valid),
    .lane_op                (lane_op),
    .lane_acc               (lane_acc),
    .lane_clear             (lane_clear),
    .lane_local             (lane_local),
    .lane_cov_offset        (lane_cov_offset),
    .lane_phasor_start      (lane_phasor_start),
    .lane_bcast             (lane_bcast),
    .lane_chain             (lane_chain),
    .lane_drain_lane        (lane_drain_lane),
    .lane_drain_acc         (lane_drain_acc),
    .acc_ram_ce             (acc_ram_ce),
    .acc_ram_we             (acc_ram_we),
    .acc_ram_addr           (acc_ram_addr),
    .acc_ram_wdata          (acc_ram_wdata),
    .acc_ram_rdata          (acc_ram_rdata),
    .cov_ram_ce             (cov_ram_ce),
    .cov_ram_we             (cov_ram_we),
    .cov_ram_addr           (cov_ram_addr),
    .cov_ram_wdata          (cov_ram_wdata),
    .sub_ram_ce             (sub_ram_ce),
    .sub_ram_we             (sub_ram_we),
    .sub_ram_addr0          (sub_ram_addr0),
    .sub_ram_addr1          (sub_ram_addr1),
    .sub_ram_wdata0         (sub_ram_wdata0),
    .sub_ram_wdata1         (sub_ram_wdata1),
    .seed_ram_ce            (seed_ram_ce),
    .seed_ram_we            (seed_ram_we),
    .seed_ram_addr          (seed_ram_addr),
    .seed_ram_wdata         (seed_ram_wdata),
    .wr_valid               (wr_valid),
    .wr_data                (wr_data),
    .wr_last                (wr_last)
  );

  // LANE ARRAY
  fpe_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .ctrl_valid        (lane_valid),
    .ctrl_op           (lane_op),
    .ctrl_acc          (lane_acc),
    .ctrl_clear        (lane_clear),
    .ctrl_local        (lane_local),
    .ctrl_cov_offset   (lane_cov_offset),
    .ctrl_phasor_start (lane_phasor_start),
    .bcast_data        (lane_bcast),
    .cov_data          (cov_data),
    .chain_in          (lane_chain),
    .seed_we           (lane_seed_we),
    .seed_data         (lane_seed_data),
    .drain_lane        (lane_drain_lane),
    .drain_acc         (lane_drain_acc),
    .drain_data        (drain_data)
  );

  // REPORT BUFFER
  fpe_report u_report (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .rst_port_n    (rst_mid_q),
    .stall_next    (stall_next),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .occupancy     (occupancy),
    .out_valid     (out_valid),
    .ready_q       (ready_q)
  );

  // ACC BUFFER
  fpe_sram_256x128 u_acc_ram_0 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (acc_ram_ce[0]),
    .req_we     (acc_ram_we[0]),
    .req_addr   (acc_ram_addr[0 +: 8]),
    .req_wdata  (acc_ram_wdata[0 +: 128]),
    .rdata      (acc_ram_rdata[0 +: 128])
  );

  fpe_sram_256x128 u_acc_ram_1 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (acc_ram_ce[1]),
    .req_we     (acc_ram_we[1]),
    .req_addr   (acc_ram_addr[8 +: 8]),
    .req_wdata  (acc_ram_wdata[128 +: 128]),
    .rdata      (acc_ram_rdata[128 +: 128])
  );

  fpe_sram_256x128 u_acc_ram_2 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (acc_ram_ce[2]),
    .req_we     (acc_ram_we[2]),
    .req_addr   (acc_ram_addr[16 +: 8]),
    .req_wdata  (acc_ram_wdata[256 +: 128]),
    .rdata      (acc_ram_rdata[256 +: 128])
  );

  fpe_sram_256x128 u_acc_ram_3 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (acc_ram_ce[3]),
    .req_we     (acc_ram_we[3]),
    .req_addr   (acc_ram_addr[24 +: 8]),
    .req_wdata  (acc_ram_wdata[384 +: 128]),
    .rdata      (acc_ram_rdata[384 +: 128])
  );

  // COV BANKS
  fpe_sram_128x64 u_cov_ram_0 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[0]),
    .req_we     (cov_ram_we[0]),
    .req_addr   (cov_ram_addr[0 +: 7]),
    .req_wdata  (cov_ram_wdata[0 +: 64]),
    .rdata      (cov_ram_rdata[0 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_1 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[1]),
    .req_we     (cov_ram_we[1]),
    .req_addr   (cov_ram_addr[7 +: 7]),
    .req_wdata  (cov_ram_wdata[64 +: 64]),
    .rdata      (cov_ram_rdata[64 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_2 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[2]),
    .req_we     (cov_ram_we[2]),
    .req_addr   (cov_ram_addr[14 +: 7]),
    .req_wdata  (cov_ram_wdata[128 +: 64]),
    .rdata      (cov_ram_rdata[128 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_3 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[3]),
    .req_we     (cov_ram_we[3]),
    .req_addr   (cov_ram_addr[21 +: 7]),
    .req_wdata  (cov_ram_wdata[192 +: 64]),
    .rdata      (cov_ram_rdata[192 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_4 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[4]),
    .req_we     (cov_ram_we[4]),
    .req_addr   (cov_ram_addr[28 +: 7]),
    .req_wdata  (cov_ram_wdata[256 +: 64]),
    .rdata      (cov_ram_rdata[256 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_5 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[5]),
    .req_we     (cov_ram_we[5]),
    .req_addr   (cov_ram_addr[35 +: 7]),
    .req_wdata  (cov_ram_wdata[320 +: 64]),
    .rdata      (cov_ram_rdata[320 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_6 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[6]),
    .req_we     (cov_ram_we[6]),
    .req_addr   (cov_ram_addr[42 +: 7]),
    .req_wdata  (cov_ram_wdata[384 +: 64]),
    .rdata      (cov_ram_rdata[384 +: 64])
  );

  fpe_sram_128x64 u_cov_ram_7 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (cov_ram_ce[7]),
    .req_we     (cov_ram_we[7]),
    .req_addr   (cov_ram_addr[49 +: 7]),
    .req_wdata  (cov_ram_wdata[448 +: 64]),
    .rdata      (cov_ram_rdata[448 +: 64])
  );

  // Each lane takes the 24-bit entry of its bank.
  for (genvar b = 0; b < 8; b++) begin : g_cov_data
    assign cov_data[48 * b +: 48] = cov_ram_rdata[64 * b +: 48];
  end

  // SUB BANKS
  fpe_sram_128x64 u_sub_ram_0 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (sub_ram_ce[0]),
    .req_we     (sub_ram_we[0]),
    .req_addr   (sub_ram_addr0),
    .req_wdata  (sub_ram_wdata0),
    .rdata      (sub_ram_rdata0)
  );

  fpe_sram_128x64 u_sub_ram_1 (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (sub_ram_ce[1]),
    .req_we     (sub_ram_we[1]),
    .req_addr   (sub_ram_addr1),
    .req_wdata  (sub_ram_wdata1),
    .rdata      (sub_ram_rdata1)
  );

  // SEED TABLE
  fpe_sram_256x32 u_seed_ram (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .stall_next (stall_next),
    .scan_en    (scan_en),
    .req_ce     (seed_ram_ce),
    .req_we     (seed_ram_we),
    .req_addr   (seed_ram_addr),
    .req_wdata  (seed_ram_wdata),
    .rdata      (seed_ram_rdata)
  );

  // ASSERTIONS
  // The checks wait one edge past the first reset, because random start values can hold rst_n high
  // before the reset has reached the units. The flag is read by assertions only.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (rst_int_n === 1'b0)};
  end

  // Stall copy and the lane ops of the last six active cycles, which are between the spine root
  // and the accumulators. Both are read by assertions only.
  logic       check_stall;
  logic [5:0] check_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      check_stall <= 1'b0;
      check_in_flight <= '0;
    end else begin
      check_stall <= stall_next;
      if (!check_stall) begin
        check_in_flight <= {check_in_flight[4:0], lane_valid};
      end
    end
  end

  // Every unit takes a stall at any cycle, but the report buffer sets it only after a report beat,
  // while the lanes and the SUB banks are idle. These checks hold for the whole block only.
  stall_without_lane_op: assert property (@(posedge clk) disable iff (rst_int_n !== 1'b1 || !reset_seen[1])
                                          check_stall |-> check_in_flight == 6'd0)
    else $error("stall with a lane op in flight");
  stall_without_sub_write: assert property (@(posedge clk) disable iff (rst_int_n !== 1'b1 || !reset_seen[1])
                                            check_stall |-> (sub_ram_ce & sub_ram_we) == 2'b00)
    else $error("stall with a SUB bank write held");

  // e_cov is bitlen(D) - 23 for the largest diagonal D, so 14 at most means D below 2^37. The bound
  // rests on the input exponent, which keeps every h within 2^13 over at most 993 terms.
  block_exponent: assert property (@(posedge clk) disable iff (rst_int_n !== 1'b1 || !reset_seen[1])
                                   cov_e_cov <= 5'd14)
    else $error("block exponent %0d above 14", cov_e_cov);

endmodule
