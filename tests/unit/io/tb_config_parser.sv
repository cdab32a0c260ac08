`timescale 1ns / 1ps

module tb_config_parser;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        word_valid = 1'b0;
  logic [31:0] word = '0;
  logic        word_first = 1'b0;
  logic        word_last = 1'b0;
  logic [15:0] word_tag = '0;
  logic        word_between = 1'b0;
  logic [3:0]  queue_count;
  logic        action_valid;
  logic [1:0]  action_kind;
  logic [15:0] action_address;
  logic [47:0] action_data;
  logic [15:0] action_symbol;
  logic        action_between;
  logic        action_ready = 1'b0;
  int          errors = 0;

  always #5 clk = ~clk;

  config_parser dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (1'b0),
    .clear          (clear),
    .word_valid     (word_valid),
    .word           (word),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_tag       (word_tag),
    .word_between   (word_between),
    .queue_count    (queue_count),
    .action_valid   (action_valid),
    .action_kind    (action_kind),
    .action_address (action_address),
    .action_data    (action_data),
    .action_symbol  (action_symbol),
    .action_between (action_between),
    .action_ready   (action_ready)
  );

  logic [82:0] expected [$];
  logic [82:0] received [$];

  always @(posedge clk) begin
    if (action_valid && action_ready)
      received.push_back({action_kind, action_address, action_data, action_between, action_symbol});
  end

  function automatic logic [82:0] action(int kind, int address, logic [47:0] data, int tag, logic between = 1'b0);
    return {2'(kind), 16'(address), data, between, 16'(tag)};
  endfunction

  task automatic send(logic [31:0] data, logic first, logic last, int tag, logic between = 1'b0);
    @(negedge clk);
    word_valid   = 1'b1;
    word         = data;
    word_first   = first;
    word_last    = last;
    word_tag     = 16'(tag);
    word_between = between;
    @(negedge clk);
    word_valid = 1'b0;
  endtask

  task automatic compare(string what);
    repeat (12) @(negedge clk);
    if (received.size() != expected.size()) begin
      $display("ERROR %s: %0d actions, expected %0d", what, received.size(), expected.size());
      errors++;
    end
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] !== expected[i]) begin
        $display("ERROR %s: action %0d is %h, expected %h", what, i, received[i], expected[i]);
        errors++;
      end
    end
    received.delete();
    expected.delete();
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    action_ready = 1'b1;

    // words before the first header after reset are dropped
    send(32'h0000_0055, 1'b0, 1'b0, 0);
    send(32'h0000_0056, 1'b0, 1'b1, 0);

    // register write of three registers
    send(32'h1000_0002, 1'b1, 1'b0, 5);
    send(32'hffff_ff01, 1'b0, 1'b0, 5);
    send(32'h0000_0002, 1'b0, 1'b0, 5);
    send(32'h0000_0003, 1'b0, 1'b1, 6);
    expected.push_back(action(1, 2, 48'h0000_ffff_ff01, 5));
    expected.push_back(action(1, 3, 48'h0000_0000_0002, 5));
    expected.push_back(action(1, 4, 48'h0000_0000_0003, 6));
    compare("register write");

    // reserved header bits are ignored
    send(32'h1fff_0005, 1'b1, 1'b0, 7);
    send(32'h0000_0042, 1'b0, 1'b1, 7);
    expected.push_back(action(1, 5, 48'h42, 7));
    compare("reserved bits");

    // state write: I then Q, high bits of each word ignored
    send(32'h2000_00ff, 1'b1, 1'b0, 9);
    send(32'hab12_3456, 1'b0, 1'b0, 9);
    send(32'hcd65_4321, 1'b0, 1'b0, 9);
    send(32'h0000_0001, 1'b0, 1'b0, 9);
    send(32'h0000_0002, 1'b0, 1'b0, 9);
    send(32'h0000_0003, 1'b0, 1'b1, 9);
    expected.push_back(action(2, 16'h00ff, 48'h654321_123456, 9));
    expected.push_back(action(2, 16'h0100, 48'h000002_000001, 9));
    compare("state write, odd word dropped");

    // a state word cut by a sample takes the tag of its Q word
    send(32'h2000_0010, 1'b1, 1'b0, 11, 1'b0);
    send(32'h0000_0001, 1'b0, 1'b0, 11, 1'b0);
    send(32'h0000_0002, 1'b0, 1'b0, 12, 1'b1);
    send(32'h0000_0003, 1'b0, 1'b0, 12, 1'b1);
    send(32'h0000_0004, 1'b0, 1'b1, 12, 1'b1);
    expected.push_back(action(2, 16'h0010, 48'h000002_000001, 12, 1'b1));
    expected.push_back(action(2, 16'h0011, 48'h000004_000003, 12, 1'b1));
    compare("state write across a sample");

    // status request, with a stray word after it
    send(32'h3000_0013, 1'b1, 1'b0, 20);
    send(32'h0000_0099, 1'b0, 1'b1, 20);
    expected.push_back(action(3, 16'h13, 48'd0, 20));
    compare("status request");

    // a header cuts the packet before it; unknown types are dropped
    send(32'h1000_0001, 1'b1, 1'b0, 21);
    send(32'h0000_0011, 1'b0, 1'b0, 21);
    send(32'h3000_0010, 1'b1, 1'b1, 21);
    send(32'h0000_0012, 1'b0, 1'b1, 21);
    send(32'h4000_0001, 1'b1, 1'b0, 21);
    send(32'h0000_0013, 1'b0, 1'b1, 21);
    send(32'h1000_0000, 1'b1, 1'b1, 21);
    expected.push_back(action(1, 1, 48'h11, 21));
    expected.push_back(action(3, 16'h10, 48'd0, 21));
    compare("cut packets");

    // the queue holds eight actions and keeps their order
    action_ready = 1'b0;
    send(32'h1000_0000, 1'b1, 1'b0, 30);
    for (int i = 0; i < 8; i++) begin
      send(32'h0000_0100 + i, 1'b0, i == 7, 30);
      expected.push_back(action(1, i, 48'h100 + i, 30));
    end
    if (queue_count != 4'd8) begin
      $display("ERROR queue count %0d", queue_count);
      errors++;
    end
    action_ready = 1'b1;
    compare("full queue");

    // clear empties the queue and waits for a header
    action_ready = 1'b0;
    send(32'h3000_0001, 1'b1, 1'b1, 40);
    send(32'h1000_0000, 1'b1, 1'b0, 40);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    send(32'h0000_0077, 1'b0, 1'b1, 40);
    action_ready = 1'b1;
    compare("clear");

    // more actions than the queue holds, which branch 0 never lets through
    if ($test$plusargs("overflow")) begin
      action_ready = 1'b0;
      send(32'h1000_0000, 1'b1, 1'b0, 50);
      for (int i = 0; i < 9; i++)
        send(32'h0000_0200 + i, 1'b0, i == 8, 50);
    end

    if (errors == 0)
      $display("TEST PASS config_parser");
    else
      $display("TEST FAIL config_parser: %0d errors", errors);
    $finish;
  end

endmodule
