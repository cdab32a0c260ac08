module branch_ingress #(
  parameter bit CONFIG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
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
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_last  <= 1'b0;
      in_user  <= '0;
    end else begin
      in_valid <= tvalid && tready;
      in_data  <= tdata;
      in_last  <= tlast;
      in_user  <= CONFIG ? tuser : {2'b00, tuser[0]};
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

  // lock and symbol count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      second_due   <= 1'b0;
      symbol_count <= '0;
    end else if (clear) begin
      locked       <= 1'b0;
      second_due   <= 1'b0;
      symbol_count <= '0;
    end else begin
      if (realign) begin
        locked       <= 1'b0;
        second_due   <= 1'b0;
        symbol_count <= '0;
      end
      if (accept_first) begin
        locked       <= 1'b1;
        second_due   <= 1'b1;
        symbol_count <= searching ? 16'd1 : symbol_count + 16'd1;
      end else if (accept_second) begin
        second_due <= 1'b0;
      end
    end
  end

  // configuration words of branch 0
  assign config_valid = in_valid && !clear && in_config;
  assign config_data  = in_data;
  assign config_first = in_user[2];
  assign config_last  = in_last;
  assign config_tag   = searching ? 16'd0 : symbol_count;

  // a word between the two samples of a symbol is applied before that symbol's second sample
  assign config_between = !searching && second_due;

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
