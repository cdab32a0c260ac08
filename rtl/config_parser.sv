module config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [15:0] word_tag,
  input  logic        word_between,
  output logic [3:0]  queue_count,
  output logic        action_valid,
  output logic [1:0]  action_kind,
  output logic [15:0] action_address,
  output logic [47:0] action_data,
  output logic [15:0] action_symbol,
  output logic        action_between,
  input  logic        action_ready
);

  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_STATE    = 2'd2;
  localparam logic [1:0] KIND_STATUS   = 2'd3;

  logic [1:0]  kind;
  logic [15:0] address;
  logic        have_real;
  logic [23:0] real_part;

  logic [3:0]  header_type;
  logic [1:0]  header_kind;
  logic        push;
  logic [1:0]  push_kind;
  logic [15:0] push_address;
  logic [47:0] push_data;

  assign header_type = word[31:28];
  assign header_kind = (header_type == 4'd1 || header_type == 4'd2 || header_type == 4'd3) ? header_type[1:0] : KIND_NONE;

  // actions of the current word
  always_comb begin
    push         = 1'b0;
    push_kind    = kind;
    push_address = address;
    push_data    = '0;
    if (word_valid) begin
      if (word_first) begin
        push         = header_kind == KIND_STATUS;
        push_kind    = KIND_STATUS;
        push_address = word[15:0];
      end else if (kind == KIND_REGISTER) begin
        push      = 1'b1;
        push_data = {16'd0, word};
      end else if (kind == KIND_STATE) begin
        push      = have_real;
        push_data = {word[23:0], real_part};
      end
    end
  end

  // packet state, waiting for a first word outside a packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind      <= KIND_NONE;
      have_real <= 1'b0;
    end else if (clear) begin
      kind      <= KIND_NONE;
      have_real <= 1'b0;
    end else if (word_valid) begin
      if (word_first) begin
        kind      <= (word_last || header_kind == KIND_STATUS) ? KIND_NONE : header_kind;
        have_real <= 1'b0;
      end else begin
        if (word_last)
          kind <= KIND_NONE;
        if (kind == KIND_STATE)
          have_real <= !have_real;
      end
    end
  end

  // packet address, loaded by a header and stepped by each action
  logic address_write;
  logic address_clk;

  assign address_write = clear || (word_valid && (word_first || kind == KIND_REGISTER || (kind == KIND_STATE && have_real)));

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_write),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      address <= '0;
    else if (clear)
      address <= '0;
    else if (word_first)
      address <= word[15:0];
    else
      address <= address + 16'd1;
  end

  // real part of a state word, held for its imaginary part
  logic real_write;
  logic real_clk;

  assign real_write = clear || (word_valid && !word_first && kind == KIND_STATE);

  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (real_write),
    .test_enable (scan_enable),
    .gated_clk   (real_clk)
  );

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n)
      real_part <= '0;
    else if (clear)
      real_part <= '0;
    else
      real_part <= word[23:0];
  end

  action_queue #(
    .DEPTH (8),
    .WIDTH (83)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .clear       (clear),
    .push        (push),
    .push_data   ({push_kind, push_address, push_data, word_between, word_tag}),
    .pop         (action_ready),
    .head_valid  (action_valid),
    .head_data   ({action_kind, action_address, action_data, action_between, action_symbol}),
    .count       (queue_count)
  );

endmodule
