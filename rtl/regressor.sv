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
  localparam int HEAD_CH2 = 0;
  localparam int HEAD_CH3 = 5;
  localparam int HEAD_CH4 = 10;
  localparam int HEAD_CH0 = 15;
  localparam int HEAD_CH1 = 20;
  localparam int HEAD_CH5 = 25;
  localparam int HEAD_CH6 = 30;
  localparam int HEAD_CH7 = 35;
  localparam int HEAD_CH8 = 40;

  logic [31:0] entry [ENTRIES];
  logic        gated_clk;

  // the entries change only at a symbol boundary
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | load_second | clear),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  function automatic logic is_head(input int row);
    return row % 5 == 0 && row <= HEAD_CH8;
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
        if (!is_head(row))
          entry[row] <= entry[row - 1];
      entry[HEAD_CH2] <= first_samples[0];
      entry[HEAD_CH3] <= first_samples[1];
      entry[HEAD_CH4] <= first_samples[2];
      entry[HEAD_CH0] <= '0;
      entry[HEAD_CH1] <= '0;
      entry[HEAD_CH5] <= '0;
      entry[HEAD_CH6] <= '0;
      entry[HEAD_CH7] <= first_samples[3];
      entry[HEAD_CH8] <= decision;
    end else if (load_second) begin
      entry[HEAD_CH0] <= second_samples[0];
      entry[HEAD_CH1] <= second_samples[1];
      entry[HEAD_CH5] <= second_samples[2];
      entry[HEAD_CH6] <= second_samples[3];
    end
  end

  // slot read ports
  function automatic logic head_row(input logic [5:0] row);
    return row == 6'(HEAD_CH2) || row == 6'(HEAD_CH3) || row == 6'(HEAD_CH4) || row == 6'(HEAD_CH0)
           || row == 6'(HEAD_CH1) || row == 6'(HEAD_CH5) || row == 6'(HEAD_CH6) || row == 6'(HEAD_CH7)
           || row == 6'(HEAD_CH8);
  endfunction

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
      5'h00: load_data = entry[HEAD_CH0];
      5'h01: load_data = entry[HEAD_CH1];
      5'h02: load_data = entry[HEAD_CH2];
      5'h03: load_data = entry[HEAD_CH3];
      5'h04: load_data = entry[HEAD_CH4];
      5'h05: load_data = entry[HEAD_CH5];
      5'h06: load_data = entry[HEAD_CH6];
      5'h07: load_data = entry[HEAD_CH7];
      5'h08: load_data = entry[HEAD_CH8];
      5'h10: load_data = entry[HEAD_CH0 + 4];
      5'h11: load_data = entry[HEAD_CH1 + 4];
      5'h12: load_data = entry[HEAD_CH2 + 4];
      5'h13: load_data = entry[HEAD_CH3 + 4];
      5'h14: load_data = entry[HEAD_CH4 + 4];
      5'h15: load_data = entry[HEAD_CH5 + 4];
      5'h16: load_data = entry[HEAD_CH6 + 4];
      5'h17: load_data = entry[HEAD_CH7 + 4];
      5'h18: load_data = entry[HEAD_CH8 + 8];
      default: load_data = '0;
    endcase
  end

endmodule
