module regressor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 clear,
  input  logic                 shift,
  input  logic [3:0][31:0]     first_samples,
  input  logic [31:0]          decision,
  input  logic                 load_second,
  input  logic [3:0][31:0]     second_samples,
  input  logic [1:0][5:0]      read_row,
  input  logic [1:0][1:0]      read_filter,
  output logic [1:0][31:0]     read_data,
  input  logic [3:0]           load_channel,
  input  logic                 load_tail,
  output logic [31:0]          load_data
);

  import eq_pkg::*;

  localparam int ENTRIES = 49;

  // Channels are held in the order 2, 3, 4, 0, 1, 5, 6, 7, 8, five entries each and nine for
  // the decisions, so that both halves of the filter are one range of rows.
  localparam int HEAD_CHANNEL_2 = 0;
  localparam int HEAD_CHANNEL_3 = 5;
  localparam int HEAD_CHANNEL_4 = 10;
  localparam int HEAD_CHANNEL_0 = 15;
  localparam int HEAD_CHANNEL_1 = 20;
  localparam int HEAD_CHANNEL_5 = 25;
  localparam int HEAD_CHANNEL_6 = 30;
  localparam int HEAD_CHANNEL_7 = 35;
  localparam int HEAD_CHANNEL_8 = 40;

  logic [31:0] entry [ENTRIES];
  logic        gated_clk;

  // the entries change only at a symbol boundary
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | load_second | clear),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  function automatic logic head_row(input logic [5:0] row);
    return row <= 6'(HEAD_CHANNEL_8) && row % 6'd5 == 6'd0;
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < ENTRIES; row++)
        entry[row] <= '0;
    end else if (clear) begin
      for (int row = 0; row < ENTRIES; row++)
        entry[row] <= '0;
    end else if (shift) begin
      for (int row = 1; row < ENTRIES; row++)
        if (!head_row(6'(row)))
          entry[row] <= entry[row - 1];
      entry[HEAD_CHANNEL_2] <= first_samples[0];
      entry[HEAD_CHANNEL_3] <= first_samples[1];
      entry[HEAD_CHANNEL_4] <= first_samples[2];
      entry[HEAD_CHANNEL_0] <= '0;
      entry[HEAD_CHANNEL_1] <= '0;
      entry[HEAD_CHANNEL_5] <= '0;
      entry[HEAD_CHANNEL_6] <= '0;
      entry[HEAD_CHANNEL_7] <= first_samples[3];
      entry[HEAD_CHANNEL_8] <= decision;
    end else if (load_second) begin
      entry[HEAD_CHANNEL_0] <= second_samples[0];
      entry[HEAD_CHANNEL_1] <= second_samples[1];
      entry[HEAD_CHANNEL_5] <= second_samples[2];
      entry[HEAD_CHANNEL_6] <= second_samples[3];
    end
  end

  // slot read ports
  function automatic logic keep_entry(input logic head, input logic [1:0] filter);
    case (filter)
      RFILT_NO_HEAD:   return ~head;
      RFILT_HEAD_ONLY: return head;
      default:         return 1'b1;
    endcase
  endfunction

  // rows past the end read zero
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      read_data[slot] = '0;
      for (int row = 0; row < ENTRIES; row++)
        if (read_row[slot] == 6'(row))
          read_data[slot] = entry[row];
      if (!keep_entry(head_row(read_row[slot]), read_filter[slot]))
        read_data[slot] = '0;
    end
  end

  // head and tail of a channel for the scalar unit
  always_comb begin
    case ({load_tail, load_channel})
      5'h00: load_data = entry[HEAD_CHANNEL_0];
      5'h01: load_data = entry[HEAD_CHANNEL_1];
      5'h02: load_data = entry[HEAD_CHANNEL_2];
      5'h03: load_data = entry[HEAD_CHANNEL_3];
      5'h04: load_data = entry[HEAD_CHANNEL_4];
      5'h05: load_data = entry[HEAD_CHANNEL_5];
      5'h06: load_data = entry[HEAD_CHANNEL_6];
      5'h07: load_data = entry[HEAD_CHANNEL_7];
      5'h08: load_data = entry[HEAD_CHANNEL_8];
      5'h10: load_data = entry[HEAD_CHANNEL_0 + 4];
      5'h11: load_data = entry[HEAD_CHANNEL_1 + 4];
      5'h12: load_data = entry[HEAD_CHANNEL_2 + 4];
      5'h13: load_data = entry[HEAD_CHANNEL_3 + 4];
      5'h14: load_data = entry[HEAD_CHANNEL_4 + 4];
      5'h15: load_data = entry[HEAD_CHANNEL_5 + 4];
      5'h16: load_data = entry[HEAD_CHANNEL_6 + 4];
      5'h17: load_data = entry[HEAD_CHANNEL_7 + 4];
      5'h18: load_data = entry[HEAD_CHANNEL_8 + 8];
      default: load_data = '0;
    endcase
  end

endmodule
