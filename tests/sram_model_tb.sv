// SRAM model check

`timescale 1ns / 1ps

module sram_model_tb;

  localparam int MACROS = 3;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'h00;
  logic [127:0] wdata = '0;
  wire  [127:0] rdata_256x128;
  wire  [63:0]  rdata_256x64;
  wire  [31:0]  rdata_256x32;
  int           failures = 0;
  int           reads = 0;

  always #0.5 clk = ~clk;

  // Macros on one port
  fakeram_256x128 u_256x128 (.rd_out(rdata_256x128), .addr_in(addr), .we_in(we), .wd_in(wdata), .clk(clk),
                             .ce_in(ce));
  fakeram_256x64 u_256x64 (.rd_out(rdata_256x64), .addr_in(addr), .we_in(we), .wd_in(wdata[63:0]), .clk(clk),
                           .ce_in(ce));
  fakeram7_256x32 u_256x32 (.rd_out(rdata_256x32), .addr_in(addr), .we_in(we), .wd_in(wdata[31:0]), .clk(clk),
                            .ce_in(ce));

  task automatic write_word(logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = address;
    wdata = data;
  endtask

  function automatic void compare(string name, logic [7:0] address, logic [127:0] value, logic [127:0] expected,
                                  string writes);
    reads++;
    if (value !== expected) begin
      failures++;
      $display("sram-model: %s word %02h reads %0h after %s, expected %0h", name, address, value, writes, expected);
    end
  endfunction

  // Read a word back and compare every macro's share of it
  task automatic read_word(logic [7:0] address, logic [127:0] expected, string writes);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = address;
    wdata = '0;
    @(negedge clk);
    ce = 1'b0;
    compare("fakeram_256x128", address, rdata_256x128, expected, writes);
    compare("fakeram_256x64", address, {64'd0, rdata_256x64}, {64'd0, expected[63:0]}, writes);
    compare("fakeram7_256x32", address, {96'd0, rdata_256x32}, {96'd0, expected[31:0]}, writes);
  endtask

  initial begin
    logic [127:0] first;
    logic [127:0] second;
    first = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    second = ~first;

    // Write one word over another
    $display("sram-model: word 5a written with %h, then %h", first, second);
    write_word(8'h5a, first);
    write_word(8'h5a, second);
    read_word(8'h5a, second, "two writes");

    // Write zero over all ones
    $display("sram-model: word a5 written with all ones, then zero");
    write_word(8'ha5, '1);
    write_word(8'ha5, '0);
    read_word(8'ha5, '0, "all ones and zero");

    $display("sram-model: %0d reads of %0d macros, %0d wrong", reads, MACROS, failures);
    if (failures == 0 && reads == 2 * MACROS)
      $display("SRAM_MODEL PASS");
    else
      $display("SRAM_MODEL FAIL");
    $finish;
  end

endmodule
