module mac_lane
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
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

  // two 16 x 24 products and an addend shifted by 15 stay below 2^40 in magnitude,
  // so one 41-bit carry-save sum holds each part exactly.
  localparam int WIDTH = 41;
  localparam int SHIFTED = WIDTH + 3;
  localparam int ROWS = 9;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    // operands
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [23:0] b_real;
    logic signed [23:0] b_imag;
    logic [1:0]         shift;

    assign a_real = opa[s][15:0];
    assign a_imag = one_a[s] ? 16'sd0 : opa[s][31:16];
    assign b_real = opb[s][23:0];
    assign b_imag = opb[s][47:24];
    assign shift = one_a[s] ? 2'd0 : expo[s];

    // product signs after conjugation and negation
    logic negate_rr;
    logic negate_ii;
    logic negate_ri;
    logic negate_ir;

    assign negate_rr = neg[s];
    assign negate_ii = neg[s] ^ ~(conj_a[s] ^ conj_b[s]);
    assign negate_ri = neg[s] ^ conj_b[s];
    assign negate_ir = neg[s] ^ conj_a[s];

    // partial products of the four real products
    logic [ROWS-1:0][WIDTH-1:0] rows_rr;
    logic [ROWS-1:0][WIDTH-1:0] rows_ii;
    logic [ROWS-1:0][WIDTH-1:0] rows_ri;
    logic [ROWS-1:0][WIDTH-1:0] rows_ir;

    booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(WIDTH)) u_rows_rr (
      .a      (a_real),
      .b      (b_real),
      .one    (one_a[s]),
      .negate (negate_rr),
      .rows   (rows_rr)
    );

    booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(WIDTH)) u_rows_ii (
      .a      (a_imag),
      .b      (b_imag),
      .one    (1'b0),
      .negate (negate_ii),
      .rows   (rows_ii)
    );

    booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(WIDTH)) u_rows_ri (
      .a      (a_real),
      .b      (b_imag),
      .one    (one_a[s]),
      .negate (negate_ri),
      .rows   (rows_ri)
    );

    booth_rows #(.WIDTH_A(16), .WIDTH_B(24), .WIDTH(WIDTH)) u_rows_ir (
      .a      (a_imag),
      .b      (b_real),
      .one    (1'b0),
      .negate (negate_ir),
      .rows   (rows_ir)
    );

    // the addend joins the products ahead of the exponent shift, so it enters
    // shifted by 15 - e and the later shift by e restores it exactly.
    logic [WIDTH-1:0] addend_real;
    logic [WIDTH-1:0] addend_imag;

    always_comb begin
      addend_real = '0;
      addend_imag = '0;
      if (first[s] && add_en[s]) begin
        addend_real = WIDTH'($signed(addend[s][23:0])) << (5'd15 - 5'(shift));
        addend_imag = WIDTH'($signed(addend[s][47:24])) << (5'd15 - 5'(shift));
      end
    end

    // stage 1: each part reduced to one carry-save pair; rows of the same span
    // go side by side, which leaves fewer half adders in the tree
    logic [2*ROWS:0][WIDTH-1:0] rows_real;
    logic [2*ROWS:0][WIDTH-1:0] rows_imag;

    always_comb begin
      for (int i = 0; i < ROWS; i++) begin
        rows_real[2 * i] = rows_rr[i];
        rows_real[2 * i + 1] = rows_ii[i];
        rows_imag[2 * i] = rows_ri[i];
        rows_imag[2 * i + 1] = rows_ir[i];
      end
      rows_real[2 * ROWS] = addend_real;
      rows_imag[2 * ROWS] = addend_imag;
    end

    logic [WIDTH-1:0] tree_sum_real;
    logic [WIDTH-1:0] tree_carry_real;
    logic [WIDTH-1:0] tree_sum_imag;
    logic [WIDTH-1:0] tree_carry_imag;

    carry_save_tree #(.ROWS(2 * ROWS + 1), .WIDTH(WIDTH)) u_tree_real (
      .rows  (rows_real),
      .sum   (tree_sum_real),
      .carry (tree_carry_real)
    );

    carry_save_tree #(.ROWS(2 * ROWS + 1), .WIDTH(WIDTH)) u_tree_imag (
      .rows  (rows_imag),
      .sum   (tree_sum_imag),
      .carry (tree_carry_imag)
    );

    logic [WIDTH-1:0] sum_real;
    logic [WIDTH-1:0] carry_real;
    logic [WIDTH-1:0] sum_imag;
    logic [WIDTH-1:0] carry_imag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_real <= '0;
        carry_real <= '0;
        sum_imag <= '0;
        carry_imag <= '0;
      end else begin
        sum_real <= tree_sum_real;
        carry_real <= tree_carry_real;
        sum_imag <= tree_sum_imag;
        carry_imag <= tree_carry_imag;
      end
    end

    // control alongside the multiplier stages
    logic [1:0] valid_q;
    logic [1:0] first_q;
    logic [1:0] last_q;
    logic [1:0] shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        first_q <= '0;
        last_q <= '0;
        shift_q <= '0;
      end else begin
        valid_q <= {valid_q[0], valid[s]};
        first_q <= {first_q[0], first[s]};
        last_q <= {last_q[0], last[s]};
        shift_q <= shift;
      end
    end

    // stage 2: carry-propagate add, then the exponent shift, which keeps the shift
    // and its wide select out of the accumulate stage
    logic [SHIFTED-1:0] product_real;
    logic [SHIFTED-1:0] product_imag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_real <= '0;
        product_imag <= '0;
      end else begin
        product_real <= shift_product(sum_real + carry_real, shift_q);
        product_imag <= shift_product(sum_imag + carry_imag, shift_q);
      end
    end

    // stage 3: accumulate
    logic [47:0] acc_real;
    logic [47:0] acc_imag;
    logic [47:0] next_real;
    logic [47:0] next_imag;

    assign next_real = (first_q[1] ? 48'd0 : acc_real) + 48'($signed(product_real));
    assign next_imag = (first_q[1] ? 48'd0 : acc_imag) + 48'($signed(product_imag));

    // The bank word is rounded and saturated from the new sum and leaves from its own
    // register, because it crosses the block to the far banks with no logic after it.
    logic        done;
    logic [47:0] word;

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

    // Slot 0 ends a row on few of its elements and slot 1 on most of them, so only slot 0's
    // bank word has a gate of its own.
    if (s == 0) begin : g_word_gate
      logic word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_q[1] & last_q[1]),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          word <= '0;
        else
          word <= {round_word(next_imag[47:14]), round_word(next_real[47:14])};
      end
    end else begin : g_word
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          word <= '0;
        else if (valid_q[1] && last_q[1])
          word <= {round_word(next_imag[47:14]), round_word(next_real[47:14])};
      end
    end

    assign result_valid[s] = done;
    assign result_acc[s] = {acc_imag, acc_real};
    assign result_word[s] = word;
  end

  function automatic logic [SHIFTED-1:0] shift_product(input logic [WIDTH-1:0] product, input logic [1:0] shift);
    logic [SHIFTED-1:0] wide;
    wide = SHIFTED'($signed(product));
    return wide << shift;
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
