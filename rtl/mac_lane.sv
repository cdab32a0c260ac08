module mac_lane
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       valid,
  input  logic [1:0][31:0] opa,
  input  logic [1:0][1:0]  expo,
  input  logic [1:0]       one_a,
  input  logic [1:0]       conj_a,
  input  logic [1:0]       conj_b,
  input  logic [1:0]       neg,
  input  logic [1:0][47:0] opb,
  input  logic [1:0]       first,
  input  logic [1:0]       last,
  input  logic [1:0]       add_en,
  input  logic [1:0][47:0] addend,
  output logic [1:0]       result_valid,
  output logic [1:0][95:0] result_acc,
  output logic [1:0][47:0] result_word
);

  for (genvar s = 0; s < 2; s++) begin : g_slot

    // operands
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [23:0] b_real;
    logic signed [23:0] b_imag;

    assign a_real = opa[s][15:0];
    assign a_imag = one_a[s] ? 16'sd0 : opa[s][31:16];
    assign b_real = opb[s][23:0];
    assign b_imag = opb[s][47:24];

    // product signs after conjugation and negation
    logic negate_rr;
    logic negate_ii;
    logic negate_ri;
    logic negate_ir;

    assign negate_rr = neg[s];
    assign negate_ii = neg[s] ^ ~(conj_a[s] ^ conj_b[s]);
    assign negate_ri = neg[s] ^ conj_b[s];
    assign negate_ir = neg[s] ^ conj_a[s];

    // real products, two stages
    logic signed [39:0] product_rr;
    logic signed [39:0] product_ii;
    logic signed [39:0] product_ri;
    logic signed [39:0] product_ir;

    booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24)) u_rr (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (a_real),
      .b       (b_real),
      .one     (one_a[s]),
      .negate  (negate_rr),
      .sum     (),
      .carry   (),
      .product (product_rr)
    );

    booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24)) u_ii (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (a_imag),
      .b       (b_imag),
      .one     (1'b0),
      .negate  (negate_ii),
      .sum     (),
      .carry   (),
      .product (product_ii)
    );

    booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24)) u_ri (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (a_real),
      .b       (b_imag),
      .one     (one_a[s]),
      .negate  (negate_ri),
      .sum     (),
      .carry   (),
      .product (product_ri)
    );

    booth_multiplier #(.WIDTH_A(16), .WIDTH_B(24)) u_ir (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (a_imag),
      .b       (b_real),
      .one     (1'b0),
      .negate  (negate_ir),
      .sum     (),
      .carry   (),
      .product (product_ir)
    );

    // control and addend alongside the multiplier stages
    logic [1:0]  valid_q;
    logic [1:0]  first_q;
    logic [1:0]  last_q;
    logic [1:0]  add_q;
    logic [1:0]  expo_q [2];
    logic [47:0] addend_q [2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        first_q <= '0;
        last_q <= '0;
        add_q <= '0;
        expo_q[0] <= '0;
        expo_q[1] <= '0;
        addend_q[0] <= '0;
        addend_q[1] <= '0;
      end else begin
        valid_q <= {valid_q[0], valid[s]};
        first_q <= {first_q[0], first[s]};
        last_q <= {last_q[0], last[s]};
        add_q <= {add_q[0], add_en[s]};
        expo_q[0] <= one_a[s] ? 2'd0 : expo[s];
        expo_q[1] <= expo_q[0];
        addend_q[0] <= addend[s];
        addend_q[1] <= addend_q[0];
      end
    end

    // accumulate
    logic [47:0] acc_real;
    logic [47:0] acc_imag;
    logic [47:0] start_real;
    logic [47:0] start_imag;
    logic [47:0] next_real;
    logic [47:0] next_imag;

    always_comb begin
      if (!first_q[1]) begin
        start_real = acc_real;
        start_imag = acc_imag;
      end else if (add_q[1]) begin
        start_real = {{9{addend_q[1][23]}}, addend_q[1][23:0], 15'd0};
        start_imag = {{9{addend_q[1][47]}}, addend_q[1][47:24], 15'd0};
      end else begin
        start_real = '0;
        start_imag = '0;
      end
    end

    assign next_real = add3(start_real, shift_product(product_rr, expo_q[1]), shift_product(product_ii, expo_q[1]));
    assign next_imag = add3(start_imag, shift_product(product_ri, expo_q[1]), shift_product(product_ir, expo_q[1]));

    logic done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_real <= '0;
        acc_imag <= '0;
        done <= 1'b0;
      end else begin
        if (valid_q[1]) begin
          acc_real <= next_real;
          acc_imag <= next_imag;
        end
        done <= valid_q[1] & last_q[1];
      end
    end

    assign result_valid[s] = done;
    assign result_acc[s] = {acc_imag, acc_real};
    assign result_word[s] = {round_word(acc_imag[47:14]), round_word(acc_real[47:14])};
  end

  function automatic logic [47:0] shift_product(input logic [39:0] product, input logic [1:0] shift);
    logic [47:0] wide;
    wide = {{8{product[39]}}, product};
    return wide << shift;
  endfunction

  // one carry-save level ahead of the accumulator adder
  function automatic logic [47:0] add3(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [46:0] carry;
    sum = x ^ y ^ z;
    carry = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
    return sum + {carry, 1'b0};
  endfunction

  // acc to w24: round half up at bit 14, then saturate
  function automatic logic [23:0] round_word(input logic [47:14] acc);
    logic [33:0] rounded;
    rounded = {acc[47], acc[47:15]} + {33'd0, acc[14]};
    if (rounded[33:23] != {11{rounded[23]}}) begin
      return rounded[33] ? 24'h800000 : 24'h7fffff;
    end
    return rounded[23:0];
  endfunction

endmodule
