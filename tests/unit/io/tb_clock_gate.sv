`timescale 1ns / 1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   edges = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    edges++;

  // the gated clock never rises while clk is low
  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      $display("ERROR gated clock rose with clk low");
      errors++;
    end
  end

  task automatic count_edges(int cycles, int expected, string what);
    int start;
    start = edges;
    repeat (cycles) @(negedge clk);
    if (edges - start != expected) begin
      $display("ERROR %s: %0d edges, expected %0d", what, edges - start, expected);
      errors++;
    end
  endtask

  initial begin
    @(negedge clk);
    count_edges(4, 0, "disabled");
    enable = 1'b1;
    count_edges(4, 4, "enabled");
    enable = 1'b0;
    count_edges(4, 0, "disabled again");
    test_enable = 1'b1;
    count_edges(3, 3, "test enable");
    test_enable = 1'b0;

    // an enable that changes while clk is high takes effect at the next edge
    @(posedge clk);
    #1 enable = 1'b1;
    count_edges(1, 0, "enable raised in the high phase");
    #1 enable = 1'b0;

    if (errors == 0)
      $display("TEST PASS clock_gate");
    else
      $display("TEST FAIL clock_gate: %0d errors", errors);
    $finish;
  end

endmodule
