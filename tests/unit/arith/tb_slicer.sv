/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
module tb_slicer;

  logic        qam16;
  logic [47:0] estimate;
  logic [47:0] decision;
  logic [47:0] error;
  logic [7:0]  levels;
  logic [31:0] estimate_sample;
  logic [31:0] decision_sample;

  slicer dut (.*);

  // decision levels, S16
  localparam longint QPSK_LEVEL = 23170;
  localparam longint QAM_INNER = 10362;
  localparam longint QAM_OUTER = 31086;
  localparam longint QAM_THRESHOLD = ((QAM_INNER + QAM_OUTER) / 2) <<< 5;

  int checked = 0;
  int errors = 0;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  task automatic check(input logic [23:0] real_part, input logic [23:0] imag_part, input logic wide);
    logic [47:0] expect_decision;
    logic [47:0] expect_error;
    logic [7:0]  expect_levels;
    logic [31:0] expect_estimate;
    logic [31:0] expect_sample;
    qam16 = wide;
    estimate = {imag_part, real_part};
    for (int part = 0; part < 2; part++) begin
      longint value;
      int level;
      longint sample;
      longint difference;
      longint rounded;
      value = longint'($signed(estimate[24 * part +: 24]));
      if (!wide) level = value >= 0 ? 1 : -1;
      else if (value >= QAM_THRESHOLD) level = 3;
      else if (value >= 0) level = 1;
      else if (value >= -QAM_THRESHOLD) level = -1;
      else level = -3;
      if (!wide) sample = level * QPSK_LEVEL;
      else sample = (level == 3 || level == -3) ? level / 3 * QAM_OUTER : level * QAM_INNER;
      difference = saturate((sample <<< 5) - value, 24);
      rounded = saturate((value + 16) >>> 5, 16);
      expect_decision[24 * part +: 24] = 24'(sample <<< 5);
      expect_error[24 * part +: 24] = difference[23:0];
      expect_levels[4 * part +: 4] = 4'(level);
      expect_estimate[16 * part +: 16] = rounded[15:0];
      expect_sample[16 * part +: 16] = sample[15:0];
    end
    #1;
    if (decision !== expect_decision || error !== expect_error || levels !== expect_levels
        || estimate_sample !== expect_estimate || decision_sample !== expect_sample) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s %h: %h %h %h %h %h expected %h %h %h %h %h", wide ? "16-QAM" : "QPSK", estimate,
                 decision, error, levels, estimate_sample, decision_sample,
                 expect_decision, expect_error, expect_levels, expect_estimate, expect_sample);
      end
    end
    checked++;
  endtask

  initial begin
    int seed;
    int step;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("step=%d", step)) step = 61;
    void'($urandom(seed));

    // every real part in both modes, with a random imaginary part
    for (int value = 0; value < (1 << 24); value += step) begin
      check(24'(value), 24'($urandom), 1'b0);
      check(24'(value), 24'($urandom), 1'b1);
    end

    // thresholds and range ends in the imaginary part
    foreach (EDGES[i]) begin
      check(24'($urandom), EDGES[i], 1'b0);
      check(24'($urandom), EDGES[i], 1'b1);
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS slicer %0d estimates", checked);
    end else begin
      $display("FAIL slicer %0d of %0d estimates wrong", errors, checked);
    end
    $finish;
  end

  localparam logic [23:0] EDGES [10] = '{24'h800000, 24'h7fffff, 24'h000000, 24'hffffff, 24'h0a1e80, 24'h0a1e7f,
                                         24'hf5e180, 24'hf5e17f, 24'h7ffff0, 24'h7fffef};

endmodule
