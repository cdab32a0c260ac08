module carry_save_bits (
  input logic [15:0] real_factor,
  input logic [15:0] imag_factor,
  input logic [23:0] imag_operand,
  input logic [23:0] real_operand,
  input logic        real_negate,
  input logic        imag_negate,
  input logic [1:0]  expo
);

  // the imaginary part of the scalar unit's product, rows side by side as there
  logic [8:0][47:0]  rows_first;
  logic [8:0][47:0]  rows_second;
  logic [17:0][47:0] rows;

  booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(48)) u_first (
    .a      (real_factor),
    .b      (imag_operand),
    .one    (1'b0),
    .negate (real_negate),
    .rows   (rows_first)
  );

  booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(48)) u_second (
    .a      (imag_factor),
    .b      (real_operand),
    .one    (1'b0),
    .negate (imag_negate),
    .rows   (rows_second)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rows[2 * i] = rows_first[i];
      rows[2 * i + 1] = rows_second[i];
    end
  end

  // the tree as written and with the forced bit
  logic [47:0] sum;
  logic [47:0] carry;
  logic [47:0] forced_sum;
  logic [47:0] forced_carry;

  carry_save_tree #(.ROWS(18), .WIDTH(48)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  carry_save_tree_forced #(.ROWS(18), .WIDTH(48)) u_forced (
    .rows  (rows),
    .sum   (forced_sum),
    .carry (forced_carry)
  );

  // a scalar product: rounding constant, shifted pair, W24 taken from bits [47:15]
  logic [47:0] total;
  logic [47:0] forced_total;

  assign total = 48'h4000 + (sum << expo) + (carry << expo);
  assign forced_total = 48'h4000 + (forced_sum << expo) + (forced_carry << expo);

  always_comb begin
    assert (forced_total[47:15] == total[47:15]);
  end

endmodule
