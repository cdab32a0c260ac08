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

  logic gated_clk;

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
      opa    <= '0;
      expo   <= '0;
      one_a  <= '0;
      conj_a <= '0;
      conj_b <= '0;
      neg    <= '0;
      opb    <= '0;
      first  <= '0;
      last   <= '0;
      add_en <= '0;
      addend <= '0;
    end else if (clear) begin
      opa    <= '0;
      expo   <= '0;
      one_a  <= '0;
      conj_a <= '0;
      conj_b <= '0;
      neg    <= '0;
      opb    <= '0;
      first  <= '0;
      last   <= '0;
      add_en <= '0;
      addend <= '0;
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
          if (load_b[slot])
            opb[slot] <= bank_data[source_b[slot]];
          if (load_c[slot])
            addend[slot] <= bank_data[source_c[slot]];
        end
      end
    end
  end

endmodule
