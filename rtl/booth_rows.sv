module booth_rows #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 24,
  parameter int WIDTH = WIDTH_A + WIDTH_B,
  parameter int ROWS = WIDTH_A / 2 + 1
) (
  input  logic signed [WIDTH_A-1:0] a,
  input  logic signed [WIDTH_B-1:0] b,
  input  logic                      one,
  input  logic                      negate,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = WIDTH_A / 2;

  // each row carries its sign as an inverted bit, so the rows sum to the
  // product plus sum(2^(WIDTH_B + 2i)), which this constant takes back modulo
  // 2^WIDTH
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (WIDTH_B + 2 * i));
    end
    return total;
  endfunction

  if (WIDTH_A % 2 != 0 || WIDTH_A - 2 >= WIDTH_B || WIDTH < WIDTH_A + WIDTH_B || ROWS != DIGITS + 1) begin : g_width_check
    $error("booth_rows needs an even WIDTH_A below WIDTH_B + 2, room for the product and WIDTH_A / 2 + 1 rows");
  end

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

endmodule
