// Checks that reset leaves no control output of fpe_top unknown.
module fourstate_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [18:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  fpe_top dut (.*);

  // CLOCK
  always #5 core_clk = ~core_clk;

  // RESET AND IDLE
  // rst_n passes a three-stage pipeline, so it is held low for eight cycles. The sink toggles
  // TREADY afterwards, so that the report's hold path is taken too.
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  int unsigned unknown = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      m_axis_tready = cycle[2];
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        unknown++;
        $error("cycle %0d after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
               cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end

    if (unknown == 0)
      $display("fourstate: PASS, no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    else
      $display("fourstate: FAIL, %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
