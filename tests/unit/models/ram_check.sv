module ram_check #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic clk,
  input  logic four_state,
  output int errors,
  output logic done
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [BITS-1:0] rd_out;
  logic [ADDRESS_BITS-1:0] addr_in = '0;
  logic we_in = 1'b0;
  logic [BITS-1:0] wd_in = '0;
  logic ce_in = 1'b0;

  // MACRO UNDER TEST
  generate
    if (WORDS == 256 && BITS == 128) begin : g_256x128
      fakeram_256x128 ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
    end
    else if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeram7_128x64 ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
    end
    else begin : g_256x32
      fakeram7_256x32 ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
    end
  endgenerate

  function automatic logic [BITS-1:0] pattern(input int address);
    logic [BITS-1:0] value;
    for (int i = 0; i < BITS; i += 32)
      value[i +: 32] = 32'h9e37_79b9 * (address + 1) + i;
    return value;
  endfunction

  // Called at a falling edge, returns at the next one with rd_out of this access
  task automatic access(input logic enable, input logic write, input int address, input logic [BITS-1:0] data);
    ce_in = enable;
    we_in = write;
    addr_in = ADDRESS_BITS'(address);
    wd_in = data;
    @(negedge clk);
  endtask

  task automatic expect_data(input string step, input logic [BITS-1:0] value);
    if (rd_out !== value) begin
      $display("ERROR %0dx%0d %s: rd_out %h, expected %h", WORDS, BITS, step, rd_out, value);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string step);
    if (four_state && !$isunknown(rd_out)) begin
      $display("ERROR %0dx%0d %s: rd_out %h, expected unknown", WORDS, BITS, step, rd_out);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    repeat (2) @(negedge clk);

    // memory starts unknown
    access(1'b1, 1'b0, 5, '0);
    expect_unknown("read before write");

    // write then read
    access(1'b1, 1'b1, 5, '1);
    access(1'b1, 1'b0, 5, '0);
    expect_data("read after write", '1);

    // read data lasts one cycle
    access(1'b1, 1'b1, 6, '0);
    expect_unknown("write cycle");
    access(1'b1, 1'b0, 5, '0);
    access(1'b0, 1'b0, 5, '0);
    expect_unknown("idle cycle");

    // overwrite, not OR
    access(1'b1, 1'b1, 5, pattern(5) & ~pattern(7));
    access(1'b1, 1'b0, 5, '0);
    expect_data("overwrite", pattern(5) & ~pattern(7));

    // no write without ce_in
    access(1'b0, 1'b1, 5, '0);
    access(1'b1, 1'b0, 5, '0);
    expect_data("write with ce_in low", pattern(5) & ~pattern(7));

    // every word
    for (int a = 0; a < WORDS; a++)
      access(1'b1, 1'b1, a, pattern(a));
    for (int a = WORDS - 1; a >= 0; a--) begin
      access(1'b1, 1'b0, a, '0);
      expect_data($sformatf("word %0d", a), pattern(a));
    end

    done = 1'b1;
  end

endmodule
