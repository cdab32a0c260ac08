module lane_bus
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             clear,

  // per slot, cycle t+2
  input  logic [1:0]       operand_valid,
  input  logic [1:0]       load_b,
  input  logic [1:0]       load_c,
  input  logic [1:0][2:0]  source_b,
  input  logic [1:0][2:0]  source_c,
  input  opa_t [1:0]       opa_select,
  input  logic [1:0][31:0] regressor_data,
  input  logic [1:0][31:0] opv_data,
  input  logic [1:0]       first_in,
  input  logic [1:0]       last_in,
  input  logic [1:0]       add_en_in,
  input  logic [1:0][1:0]  expo_in,
  input  logic [1:0]       conj_a_in,
  input  logic [1:0]       conj_b_in,
  input  logic [1:0]       neg_in,
  input  logic [7:0][47:0] bank_data,

  // to the lane, cycle t+3
  output logic [1:0]       valid,
  output logic [1:0][31:0] opa,
  output logic [1:0][1:0]  expo,
  output logic [1:0]       one_a,
  output logic [1:0]       conj_a,
  output logic [1:0]       conj_b,
  output logic [1:0]       neg,
  output logic [1:0][47:0] opb,
  output logic [1:0]       first,
  output logic [1:0]       last,
  output logic [1:0]       add_en,
  output logic [1:0][47:0] addend
);

  logic        gated_clk;
  logic        slot1_b_clk;
  logic [47:0] slot0_b;
  logic [47:0] slot1_b;

  // operand registers toggle only while a slot issues
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((|operand_valid) | clear),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (clear)
      valid <= '0;
    else
      valid <= operand_valid;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      opa     <= '0;
      expo    <= '0;
      one_a   <= '0;
      conj_a  <= '0;
      conj_b  <= '0;
      neg     <= '0;
      slot0_b <= '0;
      first   <= '0;
      last    <= '0;
      add_en  <= '0;
    end else if (clear) begin
      opa     <= '0;
      expo    <= '0;
      one_a   <= '0;
      conj_a  <= '0;
      conj_b  <= '0;
      neg     <= '0;
      slot0_b <= '0;
      first   <= '0;
      last    <= '0;
      add_en  <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (operand_valid[slot]) begin
          case (opa_select[slot])
            OPA_OPV: opa[slot] <= opv_data[slot];
            OPA_ONE: opa[slot] <= '0;
            default: opa[slot] <= regressor_data[slot];
          endcase
          one_a[slot]  <= opa_select[slot] == OPA_ONE;
          expo[slot]   <= expo_in[slot];
          conj_a[slot] <= conj_a_in[slot];
          conj_b[slot] <= conj_b_in[slot];
          neg[slot]    <= neg_in[slot];
          first[slot]  <= first_in[slot];
          last[slot]   <= last_in[slot];
          add_en[slot] <= add_en_in[slot];
        end
      end
      if (operand_valid[0] && load_b[0])
        slot0_b <= bank_data[source_b[0]];
    end
  end

  // slot 1 operand B, which the program reads on fewer elements than slot 0's
  clock_gate u_slot1_b_gate (
    .clk         (clk),
    .enable      (clear | (operand_valid[1] & load_b[1])),
    .test_enable (scan_enable),
    .gated_clk   (slot1_b_clk)
  );

  always_ff @(posedge slot1_b_clk or negedge rst_n) begin
    if (!rst_n)
      slot1_b <= '0;
    else if (clear)
      slot1_b <= '0;
    else
      slot1_b <= bank_data[source_b[1]];
  end

  assign opb = {slot1_b, slot0_b};

  // addends, loaded on the first element of an accumulating instruction
  for (genvar slot = 0; slot < 2; slot++) begin : g_addend
    logic        addend_clk;
    logic [47:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (operand_valid[slot] & load_c[slot])),
      .test_enable (scan_enable),
      .gated_clk   (addend_clk)
    );

    always_ff @(posedge addend_clk or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else if (clear)
        word <= '0;
      else
        word <= bank_data[source_c[slot]];
    end

    assign addend[slot] = word;
  end

endmodule
