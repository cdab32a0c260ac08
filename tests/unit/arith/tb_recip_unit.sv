module tb_recip_unit;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [23:0] x;
  logic        done;
  logic [23:0] y;
  logic        saturated;

  recip_unit dut (.*);

  initial clk = 1'b0;
  always #1 clk = ~clk;

  typedef struct {
    longint      cycle;
    logic [23:0] x;
    logic [24:0] result;
  } expected_t;

  expected_t pending [$];
  longint    cycle = 0;
  int        checked = 0;
  int        errors = 0;
  int        model_errors = 0;

  // reciprocal as the specification states it
  function automatic logic [24:0] reference(input logic [23:0] value);
    longint m;
    longint estimate;
    longint t;
    longint r;
    int shift;
    if (value[23] || value == 24'd0) return {1'b1, 24'h7fffff};
    m = longint'(value);
    shift = 0;
    while (m < (64'sd1 <<< 22)) begin
      m = m <<< 1;
      shift++;
    end
    estimate = (((64'sd1 <<< 31) / (129 + 2 * ((m >>> 16) & 63))) + 1) / 2;
    for (int i = 0; i < 2; i++) begin
      t = (m * estimate) >>> 23;
      estimate = (estimate * ((64'sd1 <<< 23) - t)) >>> 22;
    end
    if (shift >= 5) begin
      r = estimate <<< (shift - 5);
      if (r > 64'sd8388607) return {1'b1, 24'h7fffff};
      return {1'b0, r[23:0]};
    end
    r = (estimate + (64'sd1 <<< (4 - shift))) >>> (5 - shift);
    return {1'b0, r[23:0]};
  endfunction

  task automatic check_outputs();
    logic due;
    due = pending.size() > 0 && pending[0].cycle == cycle;
    if (done !== due) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d done %b expected %b", cycle, done, due);
    end
    if (due) begin
      expected_t entry;
      entry = pending.pop_front();
      if ({saturated, y} !== entry.result) begin
        errors++;
        if (errors <= 10) $display("MISMATCH x %h gives %b %h, expected %b %h", entry.x, saturated, y,
                                   entry.result[24], entry.result[23:0]);
      end
      checked++;
    end
  endtask

  // starts 2, 4 and 6 cycles apart share the multiplier, so they wait
  bit started [longint];

  function automatic bit may_start();
    return !started.exists(cycle - 2) && !started.exists(cycle - 4) && !started.exists(cycle - 6);
  endfunction

  // the answer of a case comes from the vector file when there is one
  task automatic issue(input logic [23:0] value, input logic gap, input logic [24:0] answer, input logic use_answer);
    @(negedge clk);
    cycle++;
    check_outputs();
    while (!gap && !may_start()) begin
      start = 1'b0;
      x = 24'($urandom);
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    start = !gap;
    if (!gap) started[cycle] = 1'b1;
    x = gap ? 24'($urandom) : value;
    if (!gap) begin
      expected_t entry;
      entry.cycle = cycle + 9;
      entry.x = value;
      entry.result = use_answer ? answer : reference(value);
      if (use_answer && answer !== reference(value)) begin
        model_errors++;
        if (model_errors <= 10) $display("MODEL disagrees with the testbench arithmetic: x %h gives %h against %h",
                                         value, answer, reference(value));
      end
      pending.push_back(entry);
    end
  endtask

  logic [48:0] vectors [16384];

  initial begin
    string vector_file;
    int vector_count;
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 200000;
    void'($urandom(seed));
    rst_n = 1'b0;
    start = 1'b0;
    x = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    vector_count = 0;
    if ($value$plusargs("vectors=%s", vector_file)) begin
      foreach (vectors[i]) vectors[i] = '1;
      $readmemh(vector_file, vectors);
      while (vector_count < $size(vectors) && vectors[vector_count] !== '1) vector_count++;
      if (vector_count == 0) begin
        errors++;
        $display("MISMATCH no vectors read from %s", vector_file);
      end
      for (int i = 0; i < vector_count; i++) begin
        issue(vectors[i][48:25], 1'b0, vectors[i][24:0], 1'b1);
      end
    end

    // every shift, both signs, with idle cycles between some
    for (int i = 0; i < count; i++) begin
      logic [23:0] value;
      value = 24'($urandom) >> ($urandom % 24);
      if ($urandom % 8 == 0) value = -value;
      issue(value, ($urandom % 4) == 0, '0, 1'b0);
    end

    if ($test$plusargs("exhaustive")) begin
      for (int i = 0; i < (1 << 23); i++) begin
        issue(24'(i), 1'b0, '0, 1'b0);
      end
    end

    for (int i = 0; i < 11; i++) begin
      issue('0, 1'b1, '0, 1'b0);
    end

    if (pending.size() != 0) begin
      errors++;
      $display("MISMATCH %0d results never seen", pending.size());
    end
    if (errors == 0 && model_errors == 0 && checked > 0) begin
      $display("PASS recip_unit %0d results, %0d of them from vector lines", checked, vector_count);
    end else begin
      $display("FAIL recip_unit %0d errors and %0d model disagreements in %0d results", errors, model_errors, checked);
    end
    $finish;
  end

endmodule
