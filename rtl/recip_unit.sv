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
  logic [4:0]  leading_zeros;
  logic [22:0] normalized;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 22; i++) begin
      if (x[i]) begin
        leading_zeros = 5'(22 - i);
      end
    end
  end

  assign normalized = x[22:0] << leading_zeros;

  // stages 2 and 3: m * y0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product_seed;
  /* verilator lint_on UNUSEDSIGNAL */

  booth_multiplier #(.WIDTH_A(24), .WIDTH_B(24)) u_first_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, mantissa_q[1]}),
    .b       ({1'b0, SEED[mantissa_q[1][21:16]]}),
    .one     (1'b0),
    .negate  (1'b0),
    .sum     (),
    .carry   (),
    .product (product_seed)
  );

  // stages 4 and 5: y0 * (2^23 - t)
  logic [22:0] first_correction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product_first;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_correction = 23'((24'd1 << 23) - {1'b0, product_seed[45:23]});

  booth_multiplier #(.WIDTH_A(24), .WIDTH_B(24)) u_first_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, seed_q[3]}),
    .b       ({1'b0, first_correction}),
    .one     (1'b0),
    .negate  (1'b0),
    .sum     (),
    .carry   (),
    .product (product_first)
  );

  // stages 6 and 7: m * y1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product_estimate;
  /* verilator lint_on UNUSEDSIGNAL */

  booth_multiplier #(.WIDTH_A(24), .WIDTH_B(24)) u_second_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, mantissa_q[5]}),
    .b       ({1'b0, product_first[44:22]}),
    .one     (1'b0),
    .negate  (1'b0),
    .sum     (),
    .carry   (),
    .product (product_estimate)
  );

  // stage 8: y1 * (2^23 - t) in carry-save form
  logic [22:0] second_correction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] second_sum;
  logic [47:0] second_carry;
  logic [47:0] product_second;
  /* verilator lint_on UNUSEDSIGNAL */

  assign second_correction = 23'((24'd1 << 23) - {1'b0, product_estimate[45:23]});

  booth_multiplier #(.WIDTH_A(24), .WIDTH_B(24)) u_second_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, estimate_q[7]}),
    .b       ({1'b0, second_correction}),
    .one     (1'b0),
    .negate  (1'b0),
    .sum     (second_sum),
    .carry   (second_carry),
    .product (product_second)
  );

  // stage 9: final add, denormalize, round and saturate
  logic [23:0] reciprocal;
  logic [23:0] result;
  logic        result_saturated;

  assign reciprocal = 24'((second_sum + second_carry) >> 22);

  always_comb begin
    result_saturated = 1'b0;
    result = '0;
    if (bad_q[8]) begin
      result = 24'h7fffff;
      result_saturated = 1'b1;
    end else if (shift_q[8] > 5'd5 || (shift_q[8] == 5'd5 && reciprocal[23])) begin
      result = 24'h7fffff;
      result_saturated = 1'b1;
    end else begin
      case (shift_q[8])
        5'd0: result = 24'((25'(reciprocal) + 25'd16) >> 5);
        5'd1: result = 24'((25'(reciprocal) + 25'd8) >> 4);
        5'd2: result = 24'((25'(reciprocal) + 25'd4) >> 3);
        5'd3: result = 24'((25'(reciprocal) + 25'd2) >> 2);
        5'd4: result = 24'((25'(reciprocal) + 25'd1) >> 1);
        default: result = reciprocal;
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
      estimate_q[6] <= product_first[44:22];
      estimate_q[7] <= estimate_q[6];
      y <= result;
      saturated <= result_saturated;
    end
  end

  assign done = valid_q[9];

endmodule
