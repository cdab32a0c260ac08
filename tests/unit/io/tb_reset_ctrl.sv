`timescale 1ns / 1ps

module tb_reset_ctrl;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #5 clk = ~clk;

  reset_ctrl dut (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  task automatic expect_level(logic level, string what);
    if (rst_n !== level) begin
      $display("ERROR %s: rst_n %b", what, rst_n);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #1 expect_level(1'b0, "held in reset");

    // release is taken at the next edge
    @(negedge clk) rst_n_pin = 1'b1;
    #1 expect_level(1'b0, "release before the edge");
    @(posedge clk);
    #1 expect_level(1'b1, "released after the edge");

    // assertion is also taken at the next edge, since the pin is synchronous
    @(negedge clk) rst_n_pin = 1'b0;
    #1 expect_level(1'b1, "assertion before the edge");
    @(posedge clk);
    #1 expect_level(1'b0, "asserted after the edge");
    @(negedge clk) rst_n_pin = 1'b1;
    @(posedge clk);
    #1 expect_level(1'b1, "released again");

    // test mode passes the pin
    test_mode = 1'b1;
    @(negedge clk) rst_n_pin = 1'b0;
    #1 expect_level(1'b0, "test mode low");
    @(negedge clk) rst_n_pin = 1'b1;
    #1 expect_level(1'b1, "test mode follows the pin without an edge");

    if (errors == 0)
      $display("TEST PASS reset_ctrl");
    else
      $display("TEST FAIL reset_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
