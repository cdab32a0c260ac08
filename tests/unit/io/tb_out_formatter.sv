`timescale 1ns / 1ps

module tb_out_formatter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        symbol_valid = 1'b0;
  logic [63:0] symbol_beat = '0;
  logic        status_valid = 1'b0;
  logic [63:0] status_beat = '0;
  logic [63:0] out_tdata;
  logic        out_tvalid;
  int          errors = 0;

  always #5 clk = ~clk;

  out_formatter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .symbol_valid (symbol_valid),
    .symbol_beat  (symbol_beat),
    .status_valid (status_valid),
    .status_beat  (status_beat),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid)
  );

  logic [63:0] expected [$];
  int          sent = 0;

  always @(posedge clk) begin
    if (out_tvalid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected beat %h", out_tdata);
        errors++;
      end else begin
        if (out_tdata !== expected[0]) begin
          $display("ERROR beat %h, expected %h", out_tdata, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // one cycle of engine output; the status beat goes first
  task automatic offer(logic symbol, logic status);
    @(negedge clk);
    symbol_valid = symbol;
    status_valid = status;
    symbol_beat  = {4'h0, 60'(sent)};
    status_beat  = {4'h1, 60'(sent)};
    if (status)
      expected.push_back(status_beat);
    if (symbol)
      expected.push_back(symbol_beat);
    sent++;
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    offer(1'b1, 1'b0);
    offer(1'b0, 1'b0);
    offer(1'b0, 1'b1);
    offer(1'b1, 1'b1);
    offer(1'b0, 1'b1);
    offer(1'b0, 1'b1);
    offer(1'b0, 1'b0);
    offer(1'b1, 1'b1);
    offer(1'b0, 1'b0);
    offer(1'b0, 1'b0);
    for (int i = 0; i < 200; i++)
      offer(i % 37 == 0, i % 3 != 0);
    if ($test$plusargs("overflow")) begin
      offer(1'b1, 1'b1);
      offer(1'b1, 1'b1);
    end
    offer(1'b0, 1'b0);
    repeat (5) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d beats lost", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("TEST PASS out_formatter");
    else
      $display("TEST FAIL out_formatter: %0d errors", errors);
    $finish;
  end

endmodule
