module train_ctrl #(
  parameter logic signed [15:0] QPSK_LEVEL = 16'sd23170,
  parameter logic signed [15:0] QAM_INNER  = 16'sd10362,
  parameter logic signed [15:0] QAM_OUTER  = 16'sd31086
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             restart,
  input  logic             action_apply,
  input  logic [1:0]       action_kind,
  input  logic [15:0]      action_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0]      action_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             symbol_done,
  input  logic             qam16,
  input  logic [47:0]      estimate,
  output logic             training,
  output logic [47:0]      error,
  output logic [1:0][14:0] feedback,
  output logic [30:0]      status_value
);

  localparam logic [15:0] TRAIN_REGISTER = 16'h0005;

  logic write;
  logic step;

  assign write = action_apply && action_kind == 2'd1 && action_address == TRAIN_REGISTER;
  assign step = symbol_done && training;

  // written delay and seed
  logic [2:0]  delay;
  logic [14:0] seed;
  logic        register_clk;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write | restart),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      seed <= '0;
    end else if (restart) begin
      delay <= '0;
      seed <= '0;
    end else begin
      delay <= action_data[14:12];
      seed <= action_data[30:16];
    end
  end

  // phase and symbol counts
  // training is high in hold and training symbols. The counts move on the beat of each sliced
  // symbol, and every write is applied between two slices, so it takes effect at its own symbol.
  // A restart clears only what the read-back and the selects show, since the hold count and the
  // generator are loaded by the next write.
  logic [11:0] remaining;
  logic [2:0]  hold_count;
  logic        hold;
  logic        count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write | restart | step),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      hold_count <= '0;
      hold <= 1'b0;
      training <= 1'b0;
    end else if (restart) begin
      remaining <= '0;
      hold <= 1'b0;
      training <= 1'b0;
    end else if (write) begin
      remaining <= action_data[11:0];
      hold_count <= action_data[11:0] != '0 ? action_data[14:12] : 3'd0;
      hold <= action_data[11:0] != '0 && action_data[14:12] != '0;
      training <= action_data[11:0] != '0;
    end else if (hold) begin
      hold_count <= hold_count - 3'd1;
      hold <= hold_count != 3'd1;
    end else begin
      remaining <= remaining - 12'd1;
      training <= remaining != 12'd1;
    end
  end

  // reference generator, four steps a training symbol
  logic [14:0] generator;
  logic [3:0]  bits;
  logic        generator_clk;

  assign bits = {generator[14] ^ generator[13], generator[13] ^ generator[12],
                 generator[12] ^ generator[11], generator[11] ^ generator[10]};

  clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (write | (step & ~hold)),
    .test_enable (scan_enable),
    .gated_clk   (generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      generator <= '0;
    end else if (write) begin
      generator <= action_data[30:16] != '0 ? action_data[30:16] : 15'h7fff;
    end else begin
      generator <= {generator[10:0], bits};
    end
  end

  // reference levels: QPSK takes b0 for I and b1 for Q, 16-QAM (b0, b1) and (b2, b3) as sign and magnitude
  logic [1:0][15:0] level;

  always_comb begin
    if (!qam16) begin
      level[0] = bits[3] ? -QPSK_LEVEL : QPSK_LEVEL;
      level[1] = bits[2] ? -QPSK_LEVEL : QPSK_LEVEL;
    end else begin
      level[0] = quadrature_level(bits[3:2]);
      level[1] = quadrature_level(bits[1:0]);
    end
  end

  // reference error and decision channel
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [23:0] word;
    logic signed [24:0] difference;

    assign word = {{3{level[part][15]}}, level[part], 5'd0};
    assign difference = 25'(word) - 25'($signed(estimate[24 * part +: 24]));
    assign error[24 * part +: 24] = hold ? 24'd0 : saturate_word(difference);
    assign feedback[part] = hold ? 15'd0 : level[part][15:1];
  end

  // read-back
  assign status_value = action_address == TRAIN_REGISTER ? {seed, 1'b0, delay, remaining} : '0;

`ifndef SYNTHESIS
  // Checks wait for a reset to act, because every register starts unknown or random until then.
  logic reset_seen;
  logic apply_q;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    apply_q <= action_apply;
  end

  // A TRAIN write in the cycle before a beat would land between the slice and the step of that
  // symbol. Every action is checked, since the sequencer opens no action window there for any kind.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && apply_q && symbol_done)
      $error("train_ctrl: action applied between a slice and its symbol beat");
  end
`endif

  function automatic logic [15:0] quadrature_level(input logic [1:0] pair);
    case (pair)
      2'b00: return QAM_INNER;
      2'b01: return QAM_OUTER;
      2'b10: return -QAM_INNER;
      default: return -QAM_OUTER;
    endcase
  endfunction

  function automatic logic [23:0] saturate_word(input logic signed [24:0] x);
    if (x > 25'sd8388607) return 24'h7fffff;
    if (x < -25'sd8388608) return 24'h800000;
    return x[23:0];
  endfunction

endmodule
