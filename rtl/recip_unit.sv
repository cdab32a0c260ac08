module recip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] x,
  output logic        done,
  output logic [23:0] y,
  output logic        saturated
);

  function automatic logic [63:0][22:0] seed_table();
    logic [63:0][22:0] table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[i] = 23'((((64'd1 << 31) / (129 + 2 * i)) + 1) / 2);
    end
    return table_values;
  endfunction

  localparam logic [63:0][22:0] SEED = seed_table();

  // pipeline sidebands, index = register stage
  logic [9:1]  valid_q;
  logic [8:1]  bad_q;
  logic [4:0]  shift_q [1:8];
  logic [22:0] mantissa_q [1:5];
  logic [22:0] seed_q [2:3];
  logic [22:0] estimate_q [6:7];

  // stage 1: normalize
  // the mantissa is an AND-OR of the 23 shifts, selected by the one-hot leading
  // one, so that the shift does not wait for the encoded count
  logic [22:0] leading_one;
  logic [4:0]  leading_zeros;
  logic [22:0] normalized;

  always_comb begin
    for (int i = 0; i <= 22; i++) begin
      leading_one[i] = x[i] && (x[22:0] >> (i + 1)) == 23'd0;
    end
  end

  always_comb begin
    leading_zeros = 5'd0;
    normalized = '0;
    for (int i = 0; i <= 22; i++) begin
      if (leading_one[i]) begin
        leading_zeros = leading_zeros | 5'(22 - i);
        normalized = normalized | (x[22:0] << (22 - i));
      end
    end
  end

  // one multiplier serves the four products in turn, each taking its stages
  // 1 and 2 of the multiplier: m * y0 in stages 2 and 3, y0 * (2^23 - t) in
  // 4 and 5, m * y1 in 6 and 7, y1 * (2^23 - t) in 8, finished in stage 9.
  // a second reciprocal may start 1, 3, 5 or 7 or more cycles after the
  // first, never 2, 4 or 6.
  logic [22:0] factor_a;
  logic [22:0] factor_b;
  logic [22:0] correction;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign correction = 23'((24'd1 << 23) - {1'b0, product[45:23]});

  always_comb begin
    if (valid_q[1]) begin
      factor_a = mantissa_q[1];
      factor_b = SEED[mantissa_q[1][21:16]];
    end else if (valid_q[3]) begin
      factor_a = seed_q[3];
      factor_b = correction;
    end else if (valid_q[5]) begin
      factor_a = mantissa_q[5];
      factor_b = product[44:22];
    end else begin
      factor_a = estimate_q[7];
      factor_b = correction;
    end
  end

  booth_multiplier #(.WIDTH_A(24), .WIDTH_B(24)) u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, factor_a}),
    .b       ({1'b0, factor_b}),
    .one     (1'b0),
    .negate  (1'b0),
    .sum     (product_sum),
    .carry   (product_carry),
    .product (product)
  );

  // stage 9: final add, denormalize, round and saturate
  // the rounding constant of a shift below 5 joins the product's carry-save
  // pair, so that one carry-propagate add rounds. The product is below 2^46,
  // so no carry out of bit 46 is lost.
  logic [47:0] round_constant;
  logic [47:0] round_sum;
  logic [46:0] round_carry;
  logic [47:0] rounded;
  logic [23:0] result;
  logic        result_saturated;

  always_comb begin
    case (shift_q[8])
      5'd0: round_constant = 48'd1 << 26;
      5'd1: round_constant = 48'd1 << 25;
      5'd2: round_constant = 48'd1 << 24;
      5'd3: round_constant = 48'd1 << 23;
      5'd4: round_constant = 48'd1 << 22;
      default: round_constant = '0;
    endcase
  end

  assign round_sum = product_sum ^ product_carry ^ round_constant;
  assign round_carry = (product_sum[46:0] & product_carry[46:0]) | (product_sum[46:0] & round_constant[46:0])
                     | (product_carry[46:0] & round_constant[46:0]);
  assign rounded = round_sum + {round_carry, 1'b0};

  always_comb begin
    result_saturated = 1'b0;
    result = '0;
    if (bad_q[8] || shift_q[8] > 5'd5 || (shift_q[8] == 5'd5 && rounded[45])) begin
      result = 24'h7fffff;
      result_saturated = 1'b1;
    end else begin
      case (shift_q[8])
        5'd0: result = 24'(rounded >> 27);
        5'd1: result = 24'(rounded >> 26);
        5'd2: result = 24'(rounded >> 25);
        5'd3: result = 24'(rounded >> 24);
        5'd4: result = 24'(rounded >> 23);
        default: result = rounded[45:22];
      endcase
    end
  end

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      bad_q <= '0;
      for (int i = 1; i <= 8; i++) shift_q[i] <= '0;
      for (int i = 1; i <= 5; i++) mantissa_q[i] <= '0;
      seed_q[2] <= '0;
      seed_q[3] <= '0;
      estimate_q[6] <= '0;
      estimate_q[7] <= '0;
      y <= '0;
      saturated <= 1'b0;
    end else begin
      valid_q <= {valid_q[8:1], start};
      bad_q <= {bad_q[7:1], x[23] || x == 24'd0};
      shift_q[1] <= leading_zeros;
      for (int i = 2; i <= 8; i++) shift_q[i] <= shift_q[i - 1];
      mantissa_q[1] <= normalized;
      for (int i = 2; i <= 5; i++) mantissa_q[i] <= mantissa_q[i - 1];
      seed_q[2] <= SEED[mantissa_q[1][21:16]];
      seed_q[3] <= seed_q[2];
      estimate_q[6] <= product[44:22];
      estimate_q[7] <= estimate_q[6];
      y <= result;
      saturated <= result_saturated;
    end
  end

  assign done = valid_q[9];

`ifndef SYNTHESIS
  // checks start once a reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && start && (valid_q[2] || valid_q[4] || valid_q[6])) begin
      $error("recip_unit: started an even number of cycles below eight after the last start");
    end
  end
`endif

endmodule
