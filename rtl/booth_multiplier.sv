module booth_multiplier #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 24,
  parameter int WIDTH = WIDTH_A + WIDTH_B
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [WIDTH_A-1:0] a,
  input  logic signed [WIDTH_B-1:0] b,
  input  logic                      one,
  input  logic                      negate,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry,
  output logic signed [WIDTH-1:0]   product
);

  localparam int DIGITS = WIDTH_A / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      level++;
    end
    return level;
  endfunction

  // each row carries its sign as an inverted bit, so the rows sum to the
  // product plus sum(2^(WIDTH_B + 2i)), which this constant takes back modulo
  // 2^WIDTH; a wide WIDTH lets the carry-save pair join a wider sum directly
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (WIDTH_B + 2 * i));
    end
    return total;
  endfunction

  if (WIDTH_A % 2 != 0 || WIDTH_A - 2 >= WIDTH_B || WIDTH < WIDTH_A + WIDTH_B) begin : g_width_check
    $error("booth_multiplier needs an even WIDTH_A below WIDTH_B + 2 and room for the product");
  end

  localparam int LEVELS = tree_levels();
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  // booth digits
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [WIDTH_A:0]  multiplier_bits;

  assign multiplier_bits = {a, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;
      high = multiplier_bits[2 * i + 2];
      middle = multiplier_bits[2 * i + 1];
      low = multiplier_bits[2 * i];
      if (one) begin
        digit_one[i] = 1'b0;
        digit_two[i] = (i == DIGITS - 1);
        digit_negative[i] = negate;
      end else begin
        digit_one[i] = middle ^ low;
        digit_two[i] = (high & ~middle & ~low) | (~high & middle & low);
        digit_negative[i] = high ^ negate;
      end
    end
  end

  // partial products
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < DIGITS; i++) begin
      logic [WIDTH_B:0] magnitude;
      logic [WIDTH_B:0] partial;
      magnitude = '0;
      if (digit_one[i]) begin
        magnitude = {b[WIDTH_B-1], b};
      end
      if (digit_two[i]) begin
        magnitude = {b, 1'b0};
      end
      partial = magnitude ^ {(WIDTH_B + 1){digit_negative[i]}};
      rows[i][2 * i +: WIDTH_B + 1] = {~partial[WIDTH_B], partial[WIDTH_B-1:0]};
      rows[i + 1][2 * i] = digit_negative[i];
    end
    rows[DIGITS] = rows[DIGITS] | CORRECTION;
  end

  // carry-save tree
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;
        assign x = g_level[l - 1].row[3 * g];
        assign y = g_level[l - 1].row[3 * g + 1];
        assign z = g_level[l - 1].row[3 * g + 2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2 * g] = x ^ y ^ z;
        assign row[2 * g + 1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[l - 1].row[r];
      end
    end
  end

  // stage 1: sum and carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= g_level[LEVELS].row[0];
      carry <= g_level[LEVELS].row[1];
    end
  end

  // stage 2: carry-propagate add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum + carry;
    end
  end

endmodule
