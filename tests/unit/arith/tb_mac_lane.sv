module tb_mac_lane;

  logic             clk;
  logic             rst_n;
  logic             scan_enable;
  logic [1:0]       valid;
  logic [1:0][31:0] opa;
  logic [1:0][1:0]  expo;
  logic [1:0]       one_a;
  logic [1:0]       conj_a;
  logic [1:0]       conj_b;
  logic [1:0]       neg;
  logic [1:0][47:0] opb;
  logic [1:0]       first;
  logic [1:0]       last;
  logic [1:0]       add_en;
  logic [1:0][47:0] addend;
  logic [1:0]       result_valid;
  logic [1:0][95:0] result_acc;
  logic [1:0][47:0] result_word;

  mac_lane dut (.*);

  assign scan_enable = 1'b0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  typedef struct {
    longint cycle;
    logic [95:0] acc;
    logic [47:0] word;
  } result_t;

  result_t pending [2][$];
  longint  accumulator [2][2];
  longint  cycle = 0;
  int      checked = 0;
  int      errors = 0;

  function automatic longint wrap48(input longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic logic [23:0] to_word(input longint acc);
    longint rounded;
    rounded = (acc + (64'sd1 <<< 14)) >>> 15;
    if (rounded > 64'sd8388607) return 24'h7fffff;
    if (rounded < -64'sd8388608) return 24'h800000;
    return rounded[23:0];
  endfunction

  // specification arithmetic of one element
  task automatic reference(input int s);
    longint a_real;
    longint a_imag;
    longint b_real;
    longint b_imag;
    longint product_real;
    longint product_imag;
    int shift;
    if (one_a[s]) begin
      a_real = 64'sd32768;
      a_imag = 0;
      shift = 0;
    end else begin
      shift = int'(expo[s]);
      a_real = longint'($signed(opa[s][15:0]));
      a_imag = longint'($signed(opa[s][31:16]));
    end
    b_real = longint'($signed(opb[s][23:0]));
    b_imag = longint'($signed(opb[s][47:24]));
    if (conj_a[s]) a_imag = -a_imag;
    if (conj_b[s]) b_imag = -b_imag;
    product_real = a_real * b_real - a_imag * b_imag;
    product_imag = a_real * b_imag + a_imag * b_real;
    if (neg[s]) begin
      product_real = -product_real;
      product_imag = -product_imag;
    end
    if (first[s]) begin
      accumulator[s][0] = add_en[s] ? longint'($signed(addend[s][23:0])) <<< 15 : 0;
      accumulator[s][1] = add_en[s] ? longint'($signed(addend[s][47:24])) <<< 15 : 0;
    end
    accumulator[s][0] = wrap48(accumulator[s][0] + (product_real <<< shift));
    accumulator[s][1] = wrap48(accumulator[s][1] + (product_imag <<< shift));
    if (last[s]) begin
      result_t result;
      result.cycle = cycle + 3;
      result.acc = {accumulator[s][1][47:0], accumulator[s][0][47:0]};
      result.word = {to_word(accumulator[s][1]), to_word(accumulator[s][0])};
      pending[s].push_back(result);
    end
  endtask

  task automatic check_outputs();
    for (int s = 0; s < 2; s++) begin
      logic due;
      due = pending[s].size() > 0 && pending[s][0].cycle == cycle;
      if (result_valid[s] !== due) begin
        errors++;
        if (errors <= 10) $display("MISMATCH slot %0d cycle %0d result_valid %b expected %b", s, cycle, result_valid[s], due);
      end
      if (due) begin
        result_t result;
        result = pending[s].pop_front();
        if (result_acc[s] !== result.acc || result_word[s] !== result.word) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH slot %0d cycle %0d acc %h word %h expected %h %h", s, cycle,
                     result_acc[s], result_word[s], result.acc, result.word);
          end
        end
        checked++;
      end
    end
  endtask

  function automatic logic [15:0] random_s16();
    case ($urandom % 8)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(($urandom % 5) - 2);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] random_w24();
    case ($urandom % 8)
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'(($urandom % 5) - 2);
      default: return 24'($urandom);
    endcase
  endfunction

  // random rows, with EACH runs where every element is first and last
  int row_left [2];
  logic each_run [2];

  task automatic drive_random(input int s);
    valid[s] = ($urandom % 5) != 0;
    opa[s] = {random_s16(), random_s16()};
    opb[s] = {random_w24(), random_w24()};
    expo[s] = 2'($urandom);
    one_a[s] = ($urandom % 8) == 0;
    conj_a[s] = 1'($urandom);
    conj_b[s] = 1'($urandom);
    neg[s] = 1'($urandom);
    add_en[s] = 1'($urandom);
    addend[s] = {random_w24(), random_w24()};
    first[s] = 1'($urandom);
    last[s] = 1'($urandom);
    if (!valid[s]) return;
    if (row_left[s] == 0) begin
      each_run[s] = ($urandom % 4) == 0;
      row_left[s] = each_run[s] ? 1 + $urandom % 6 : 1 + $urandom % 20;
      first[s] = 1'b1;
    end else begin
      first[s] = each_run[s];
    end
    row_left[s]--;
    last[s] = each_run[s] || row_left[s] == 0;
    reference(s);
  endtask

  // model vectors: one slot replays the file while the other runs random rows
  logic [287:0] vectors [65536];
  int vector_count = 0;
  int vector_results = 0;
  int model_errors = 0;

  task automatic drive_vector(input int s, input logic [287:0] line);
    valid[s] = line[287];
    first[s] = line[286];
    last[s] = line[285];
    add_en[s] = line[284];
    one_a[s] = line[283];
    conj_a[s] = line[282];
    conj_b[s] = line[281];
    neg[s] = line[280];
    expo[s] = line[273:272];
    opa[s] = line[271:240];
    opb[s] = line[239:192];
    addend[s] = line[191:144];
    if (line[279:274] != 6'd0) begin
      errors++;
      $display("MISMATCH vector line with reserved bits set: %h", line);
    end
    if (!valid[s]) return;
    reference(s);
    if (last[s]) begin
      if (pending[s][$].acc !== line[143:48] || pending[s][$].word !== line[47:0]) begin
        model_errors++;
        if (model_errors <= 10) begin
          $display("MODEL disagrees with the testbench arithmetic: %h %h against %h %h", line[143:48], line[47:0],
                   pending[s][$].acc, pending[s][$].word);
        end
      end
      pending[s][$].acc = line[143:48];
      pending[s][$].word = line[47:0];
      vector_results++;
    end
  endtask

  task automatic run_cycle(input int vector_slot, input int index);
    @(negedge clk);
    cycle++;
    check_outputs();
    for (int s = 0; s < 2; s++) begin
      if (s == vector_slot) begin
        drive_vector(s, vectors[index]);
      end else if (index >= 0) begin
        drive_random(s);
      end else begin
        valid[s] = 1'b0;
      end
    end
  endtask

  initial begin
    string vector_file;
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 200000;
    void'($urandom(seed));
    rst_n = 1'b0;
    valid = '0;
    opa = '0;
    expo = '0;
    one_a = '0;
    conj_a = '0;
    conj_b = '0;
    neg = '0;
    opb = '0;
    first = '0;
    last = '0;
    add_en = '0;
    addend = '0;
    row_left = '{0, 0};
    each_run = '{1'b0, 1'b0};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    if ($value$plusargs("vectors=%s", vector_file)) begin
      foreach (vectors[i]) vectors[i] = '1;
      $readmemh(vector_file, vectors);
      while (vector_count < $size(vectors) && vectors[vector_count] !== '1) vector_count++;
      if (vector_count == 0) begin
        errors++;
        $display("MISMATCH no vectors read from %s", vector_file);
      end
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < vector_count; i++) begin
          run_cycle(s, i);
        end
      end
    end

    for (int i = 0; i < count; i++) begin
      run_cycle(-1, i);
    end
    for (int i = 0; i < 4; i++) begin
      run_cycle(-1, -1);
    end

    for (int s = 0; s < 2; s++) begin
      if (pending[s].size() != 0) begin
        errors++;
        $display("MISMATCH slot %0d has %0d results never seen", s, pending[s].size());
      end
    end
    if (errors == 0 && model_errors == 0 && checked > 0) begin
      $display("PASS mac_lane %0d results, %0d of them from %0d vector lines", checked, vector_results, vector_count);
    end else begin
      $display("FAIL mac_lane %0d errors and %0d model disagreements in %0d results", errors, model_errors, checked);
    end
    $finish;
  end

endmodule
