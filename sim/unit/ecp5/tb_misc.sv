`timescale 1ps / 1ps

module tb_misc;

  logic clk = 1'b0;
  int   errors = 0;

  always #5000 clk = !clk;

  task automatic expect_bit(input string what, input logic value, input logic wanted);
    if (value !== wanted) begin
      $display("FAIL %s at %0t: %b, expected %b", what, $time, value, wanted);
      errors++;
    end
  endtask

  // reset synchronizer: rst_in asserts at once, request on the second rising edge, and both
  // release on the second rising edge
  logic rst_in = 1'b0, request = 1'b0, rst_out;
  reset_sync synchronizer (.clk(clk), .rst_in(rst_in), .request(request), .rst_out(rst_out));

  initial begin
    @(posedge clk);
    #1200 rst_in = 1'b1;
    #1 expect_bit("reset asserted without a clock edge", rst_out, 1'b1);
    @(posedge clk);
    #1000 rst_in = 1'b0;
    @(posedge clk);
    #1 expect_bit("reset held after one edge", rst_out, 1'b1);
    @(posedge clk);
    #1 expect_bit("reset released after two edges", rst_out, 1'b0);
    #3000 rst_in = 1'b1;
    #1 expect_bit("reset asserted between edges", rst_out, 1'b1);
    rst_in = 1'b0;
    repeat (3) @(posedge clk);
    #1200 request = 1'b1;
    #1 expect_bit("request waits for an edge", rst_out, 1'b0);
    @(posedge clk);
    #1 expect_bit("request not asserted after one edge", rst_out, 1'b0);
    @(posedge clk);
    #1 expect_bit("request asserted on the second edge", rst_out, 1'b1);
    #1000 request = 1'b0;
    @(posedge clk);
    #1 expect_bit("request held after one edge", rst_out, 1'b1);
    @(posedge clk);
    #1 expect_bit("request released after two edges", rst_out, 1'b0);
  end

  // clock buffer
  logic enable = 1'b1, gated;
  DCCA buffer (.CLKI(clk), .CE(enable), .CLKO(gated));

  initial begin
    @(posedge clk);
    #1 expect_bit("DCCA passes the clock", gated, 1'b1);
    @(negedge clk);
    enable = 1'b0;
    @(posedge clk);
    #1 expect_bit("DCCA holds low when disabled", gated, 1'b0);
  end

  // flash clock pin
  logic sck = 1'b0, tristate = 1'b1;
  USRMCLK flash_clock (.USRMCLKI(sck), .USRMCLKTS(tristate));

  initial begin
    #1000 expect_bit("MCLK released", flash_clock.MCLK_DRIVEN, 1'b0);
    tristate = 1'b0;
    sck = 1'b1;
    #1 expect_bit("MCLK driven", flash_clock.MCLK_DRIVEN, 1'b1);
    expect_bit("MCLK follows USRMCLKI", flash_clock.MCLK, 1'b1);
    sck = 1'b0;
    #1 expect_bit("MCLK follows USRMCLKI low", flash_clock.MCLK, 1'b0);
  end

  initial begin
    #200_000;
    if (errors == 0) $display("PASS tb_misc");
    else $fatal(1, "FAIL tb_misc: %0d errors", errors);
    $finish;
  end

endmodule
