`timescale 1ns / 1ps

module tb_action_queue;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_enable = 1'b0;
  logic        clear = 1'b0;
  logic        push = 1'b0;
  logic [81:0] push_data = '0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [81:0] head_data;
  logic [3:0]  count;
  int          errors = 0;
  int          pops = 0;
  bit          corrupt;

  always #5 clk = ~clk;

  // an edge on rst_n, so the asynchronous clears of the gated entries act before the first clock edge
  initial #1 rst_n = 1'b0;

  action_queue #(.DEPTH(8), .WIDTH(82)) dut (.*);

  // reference: the entries of a plain array, the head read from it at the read index, even when
  // the queue is empty
  logic [7:0][81:0] entries;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       stored;

  always @(posedge clk) begin
    logic take;
    logic give;
    if (!rst_n) begin
      entries <= '0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      take = pop && stored != 0;
      give = push && (stored != 8 || take);
      if (give)
        entries[write_index] <= push_data;
      if (clear) begin
        write_index <= '0;
        read_index <= '0;
        stored <= '0;
      end else begin
        write_index <= write_index + 3'(give);
        read_index <= read_index + 3'(take && !(corrupt && stored == 1));
        stored <= stored + 4'(give) - 4'(take);
      end
    end
  end

  // compared every cycle, data included
  always @(negedge clk) begin
    if (rst_n && (head_valid !== (stored != 0) || count !== stored || head_data !== entries[read_index])) begin
      errors++;
      if (errors <= 5)
        $display("head mismatch at %0t: count %0d against %0d, data %h against %h", $time, count, stored,
                 head_data, entries[read_index]);
    end
  end

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      clear = $urandom_range(96) == 0;
      // long runs of pushes and of pops, so the queue also fills and drains
      pop = (cycle / 300) % 3 == 0 ? $urandom_range(9) == 0 : $urandom_range(3) != 0;
      push = $urandom_range(2) != 0 && (count != 8 || (pop && head_valid));
      push_data = {18'($urandom), $urandom, $urandom};
      pops += int'(pop && head_valid);
      if ($urandom_range(49999) == 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    if (errors == 0)
      $display("TEST PASS action_queue: %0d pops", pops);
    else
      $display("TEST FAIL action_queue: %0d head mismatches", errors);
    $finish;
  end

endmodule
