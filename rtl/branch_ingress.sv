module branch_ingress #(
  parameter bit CONFIG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        clear,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [2:0]  tuser,
  output logic        tready,
  output logic        locked,
  input  logic        others_locked,
  output logic        write_first,
  output logic        write_second,
  output logic [31:0] write_data,
  output logic        restart,
  input  logic [8:0]  held_words,
  input  logic [3:0]  queue_count,
  output logic        config_valid,
  output logic [31:0] config_data,
  output logic        config_first,
  output logic        config_last,
  output logic [15:0] config_tag,
  output logic        config_between
);

  localparam logic [8:0]  HELD_LIMIT  = 9'd254;
  localparam logic [4:0]  QUEUE_LIMIT = 5'd7;
  localparam logic [15:0] LEAD_LIMIT  = 16'd64;

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic [2:0]  in_user;

  logic        in_config;
  logic        in_sample;
  logic        in_first;
  logic        in_second;
  logic        realign;
  logic        searching;
  logic        accept_first;
  logic        accept_second;
  logic        second_due;
  logic [15:0] symbol_count;
  logic [9:0]  words_pending;
  logic [4:0]  actions_pending;
  logic        tready_next;

  // input register, loaded straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= tvalid && tready;
  end

  // input word, loaded by a transfer and read only while in_valid is high
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tvalid && tready),
    .test_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_last <= 1'b0;
      in_user <= '0;
    end else begin
      in_data <= tdata;
      in_last <= tlast;
      in_user <= CONFIG ? tuser : {2'b00, tuser[0]};
    end
  end

  // sample classification
  assign in_config = CONFIG && in_user[1];
  assign in_sample = in_valid && !clear && !in_config;
  assign in_first  = in_sample && !in_last;
  assign in_second = in_sample && in_last;

  // a branch more than 64 symbols ahead of one still searching starts over
  assign realign   = locked && in_first && !others_locked && symbol_count > LEAD_LIMIT;
  assign searching = !locked || realign;

  assign accept_first  = in_first && (searching ? in_user[0] : !second_due);
  assign accept_second = in_second && !searching && second_due;

  assign write_first  = accept_first;
  assign write_second = accept_second;
  assign write_data   = in_data;
  assign restart      = realign;

  // lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      second_due <= 1'b0;
    end else if (clear) begin
      locked     <= 1'b0;
      second_due <= 1'b0;
    end else begin
      if (realign) begin
        locked     <= 1'b0;
        second_due <= 1'b0;
      end
      if (accept_first) begin
        locked     <= 1'b1;
        second_due <= 1'b1;
      end else if (accept_second) begin
        second_due <= 1'b0;
      end
    end
  end

  // symbol count, restarted by a clear or a realignment
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || realign || accept_first),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      symbol_count <= '0;
    else if (clear)
      symbol_count <= '0;
    else if (accept_first)
      symbol_count <= searching ? 16'd1 : symbol_count + 16'd1;
    else
      symbol_count <= '0;
  end

  // configuration words of branch 0
  assign config_valid = in_valid && !clear && in_config;
  assign config_data  = in_data;
  assign config_first = in_user[2];
  assign config_last  = in_last;
  // Until all four branches are locked the engine takes no symbol, so every action is due at once and
  // the queue drains without a sample of branch 0, which may be searching or must reach a realignment.
  assign config_tag   = (searching || !others_locked) ? 16'd0 : symbol_count;

  // a word between the two samples of a symbol is applied before that symbol's second sample
  assign config_between = !searching && others_locked && second_due;

  // ready, counting the word in the input register
  assign words_pending   = {1'b0, held_words} + {9'd0, in_sample};
  assign actions_pending = {1'b0, queue_count} + {4'd0, in_valid && in_config};
  assign tready_next     = !clear
                        && words_pending < {1'b0, HELD_LIMIT}
                        && (!CONFIG || actions_pending < QUEUE_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tready <= 1'b0;
    else
      tready <= tready_next;
  end

endmodule
