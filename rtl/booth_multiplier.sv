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

  // a WIDTH above the product's lets the carry-save pair join a wider sum directly
  localparam int ROWS = WIDTH_A / 2 + 1;

  // partial products and carry-save tree
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;

  booth_rows #(.WIDTH_A(WIDTH_A), .WIDTH_B(WIDTH_B), .WIDTH(WIDTH)) u_rows (
    .a      (a),
    .b      (b),
    .one    (one),
    .negate (negate),
    .rows   (rows)
  );

  carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // stage 1: sum and carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= tree_sum;
      carry <= tree_carry;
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
