// Shifts random bits into every scan chain of the netlist and records both ends.
`timescale 1ns/1ps
module scan_tb;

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
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  fpe_top dut (.*);

  // CLOCK
  // 200 MHz, the shift clock of the constraints, so that a dump of the run gives shift power.
  always #2.5 core_clk = ~core_clk;

  // SHIFT
  // scan_out is read on the falling edge, before scan_in changes, so a chain of length L
  // gives back at row n + L the bit that row n put in.
  int unsigned cycles;
  int unsigned seed;
  int          trace;
  string       path;
  string       dump_path = "";
  int unsigned dump_from = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
    void'($value$plusargs("dump=%s", dump_path));
    void'($value$plusargs("dump_from=%d", dump_from));
    void'($urandom(seed));
    trace = $fopen(path, "w");

    for (int unsigned row = 0; row < cycles; row++) begin
      @(negedge core_clk);
      if (dump_path != "" && row == dump_from) begin
        $dumpfile(dump_path);
        $dumpvars(0, dut);
      end
      scan_in = 8'($urandom());
      $fdisplay(trace, "%0d %b %b", row, scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
