module tb_booth_multiplier;

  logic clk;
  logic rst_n;
  logic signed [15:0] a;
  logic signed [23:0] b;
  logic one;
  logic negate;
  logic signed [39:0] product;
  logic signed [47:0] wide_product;

  booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24)) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a),
    .b       (b),
    .one     (one),
    .negate  (negate),
    .sum     (),
    .carry   (),
    .product (product)
  );

  initial clk = 1'b0;
  // the same product in a 48-bit carry-save form
  booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(48)) dut_wide (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a),
    .b       (b),
    .one     (one),
    .negate  (negate),
    .sum     (),
    .carry   (),
    .product (wide_product)
  );

  always #1 clk = ~clk;

  longint expected [$];
  int checked = 0;
  int errors = 0;

  function automatic longint reference(input logic signed [15:0] x, input logic signed [23:0] y,
                                       input logic unity, input logic minus);
    longint value;
    value = unity ? (longint'(y) <<< 15) : longint'(x) * longint'(y);
    return minus ? -value : value;
  endfunction

  // inputs change and the product is sampled on the falling edge, two
  // results behind the inputs
  task automatic apply(input logic signed [15:0] x, input logic signed [23:0] y,
                       input logic unity, input logic minus);
    @(negedge clk);
    if (expected.size() == 2) begin
      compare(expected.pop_front());
    end
    a = x;
    b = y;
    one = unity;
    negate = minus;
    expected.push_back(reference(x, y, unity, minus));
  endtask

  task automatic compare(input longint value);
    if (longint'(product) !== value || longint'(wide_product) !== value) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH product %0d and %0d expected %0d", product, wide_product, value);
      end
    end
    checked++;
  endtask

  localparam logic signed [15:0] EDGE_A [6] = '{16'sh8000, 16'sh7fff, 16'sh0000, 16'shffff, 16'sh0001, 16'sh5555};
  localparam logic signed [23:0] EDGE_B [6] = '{24'sh800000, 24'sh7fffff, 24'sh000000, 24'shffffff, 24'sh000001, 24'shaaaaaa};

  initial begin
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 200000;
    void'($urandom(seed));
    rst_n = 1'b0;
    a = '0;
    b = '0;
    one = 1'b0;
    negate = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // corner operands
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        for (int k = 0; k < 4; k++) begin
          apply(EDGE_A[i], EDGE_B[j], k[1], k[0]);
        end
      end
    end

    // every multiplier value
    for (int i = 0; i < 65536; i++) begin
      apply(16'(i), 24'($urandom), 1'b0, 1'($urandom));
    end

    // random operands
    for (int i = 0; i < count; i++) begin
      apply(16'($urandom), 24'($urandom), ($urandom % 16) == 0, 1'($urandom));
    end

    while (expected.size() > 0) begin
      @(negedge clk);
      compare(expected.pop_front());
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS booth_multiplier %0d products", checked);
    end else begin
      $display("FAIL booth_multiplier %0d of %0d products wrong", errors, checked);
    end
    $finish;
  end

endmodule
