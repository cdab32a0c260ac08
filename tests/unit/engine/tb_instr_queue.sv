`timescale 1ns / 1ps

module tb_instr_queue;

  import eq_pkg::*;

  localparam int DEPTH = 2;
  localparam int CYCLES = 200000;
  localparam int WORD_BITS = $bits(instr_t);

  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     resetting;
  logic     next_head_reached;
  logic     flush;
  logic     push;
  instr_t   push_word;
  segment_t push_segment;
  logic     full;
  logic     pop;
  logic     head_valid;
  instr_t   head_word;
  instr_t   next_head_word;
  instr_t   promised_head;
  segment_t head_segment;
  logic     behind_valid;
  segment_t behind_segment;

  always #3.472 clk = ~clk;

  // the entries' clock gates open in reset and the cycle after it, as the sequencer drives them
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      resetting <= 1'b1;
    else
      resetting <= 1'b0;

  instr_queue #(.DEPTH(DEPTH)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .resetting        (resetting),
    .next_issue_cycle (12'sd0),
    .next_head_reached(next_head_reached),
    .flush          (flush),
    .push           (push),
    .push_word      (push_word),
    .push_segment   (push_segment),
    .full           (full),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .next_head_word (next_head_word),
    .head_segment   (head_segment),
    .behind_valid   (behind_valid),
    .behind_segment (behind_segment)
  );

  // reference: first in, first out, a push refused while full even in the cycle of a pop
  instr_t   model_word [$];
  segment_t model_segment [$];
  bit       refuse_on_pop;
  int       errors;
  int       pushes;
  int       pops;

  function automatic instr_t random_word();
    instr_t word;
    for (int part = 0; part < WORD_BITS; part += 32)
      word = (word << 32) | instr_t'($urandom);
    return word;
  endfunction

  task automatic expect_equal(string what, logic [WORD_BITS-1:0] seen, logic [WORD_BITS-1:0] want);
    if (seen !== want) begin
      if (errors < 10)
        $display("cycle mismatch on %s: seen %h, expected %h", what, seen, want);
      errors++;
    end
  endtask

  initial begin
    flush        = 1'b0;
    push         = 1'b0;
    pop          = 1'b0;
    push_word    = '0;
    push_segment = SEG_EARLY;
    errors       = 0;
    pushes       = 0;
    pops         = 0;

    // with +fault the reference also takes a push while full, which the check must report
    refuse_on_pop = !$test$plusargs("fault");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // ports against the reference, then the next cycle's inputs
      expect_equal("full", WORD_BITS'(full), WORD_BITS'(model_word.size() == DEPTH));
      expect_equal("head_valid", WORD_BITS'(head_valid), WORD_BITS'(model_word.size() != 0));
      expect_equal("behind_valid", WORD_BITS'(behind_valid), WORD_BITS'(model_word.size() > 1));
      if (model_word.size() != 0) begin
        expect_equal("head_word", head_word, model_word[0]);
        expect_equal("head_segment", WORD_BITS'(head_segment), WORD_BITS'(model_segment[0]));
      end
      if (model_word.size() > 1)
        expect_equal("behind_segment", WORD_BITS'(behind_segment), WORD_BITS'(model_segment[1]));
      if (cycle > 0)
        expect_equal("head_word against the last cycle's next_head_word", head_word, promised_head);

      flush        = ($urandom % 64) == 0;
      push         = ($urandom % 4) != 0;
      pop          = ($urandom % 3) != 0;
      push_word    = random_word();
      push_segment = segment_t'($urandom % 3);

      #1 promised_head = next_head_word;
      @(posedge clk);
      if (flush) begin
        model_word.delete();
        model_segment.delete();
      end else begin
        bit was_full;
        was_full = model_word.size() == DEPTH;
        if (pop && model_word.size() != 0) begin
          void'(model_word.pop_front());
          void'(model_segment.pop_front());
          pops++;
        end
        if (push && (!was_full || !refuse_on_pop) && model_word.size() < DEPTH) begin
          model_word.push_back(push_word);
          model_segment.push_back(push_segment);
          pushes++;
        end
      end
    end

    if (errors == 0)
      $display("PASS instr_queue: %0d cycles, %0d pushes, %0d pops", CYCLES, pushes, pops);
    else
      $display("FAIL instr_queue: %0d mismatches", errors);
    $finish;
  end

endmodule
