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
  input  logic [1:0][1:0][5:0] read_row,
  input  logic [1:0][1:0][1:0] read_filter,
  output logic [1:0][1:0][31:0] read_data,
  input  logic [3:0]           load_channel,
  input  logic                 load_tail,
  output logic [31:0]          load_data
);

  import eq_pkg::*;

  localparam int LOW_ENTRIES = 25;
  localparam int HIGH_ENTRIES = 24;

  logic [31:0] low_entry [LOW_ENTRIES];
  logic [31:0] high_entry [HIGH_ENTRIES];
  logic        gated_clk;

  // the entries change only at a symbol boundary
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | load_second | clear),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // lane 0: channels 0 to 4, four taps each, second samples first
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < LOW_ENTRIES; row++)
        low_entry[row] <= '0;
    end else if (clear) begin
      for (int row = 0; row < LOW_ENTRIES; row++)
        low_entry[row] <= '0;
    end else if (shift) begin
      for (int row = 1; row < LOW_ENTRIES; row++)
        if (row % 5 != 0)
          low_entry[row] <= low_entry[row - 1];
      low_entry[0]  <= '0;
      low_entry[5]  <= '0;
      low_entry[10] <= first_samples[0];
      low_entry[15] <= first_samples[1];
      low_entry[20] <= first_samples[2];
    end else if (load_second) begin
      low_entry[0]  <= second_samples[0];
      low_entry[5]  <= second_samples[1];
    end
  end

  // lane 1: channels 5 to 7 with four taps, channel 8 with eight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < HIGH_ENTRIES; row++)
        high_entry[row] <= '0;
    end else if (clear) begin
      for (int row = 0; row < HIGH_ENTRIES; row++)
        high_entry[row] <= '0;
    end else if (shift) begin
      for (int row = 1; row < HIGH_ENTRIES; row++)
        if (row != 5 && row != 10 && row != 15)
          high_entry[row] <= high_entry[row - 1];
      high_entry[0]  <= '0;
      high_entry[5]  <= '0;
      high_entry[10] <= first_samples[3];
      high_entry[15] <= decision;
    end else if (load_second) begin
      high_entry[0]  <= second_samples[2];
      high_entry[5]  <= second_samples[3];
    end
  end

  // slot read ports
  function automatic logic low_head(input logic [5:0] row);
    return row == 0 || row == 5 || row == 10 || row == 15 || row == 20;
  endfunction

  function automatic logic high_head(input logic [5:0] row);
    return row == 0 || row == 5 || row == 10 || row == 15;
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
      read_data[0][slot] = '0;
      read_data[1][slot] = '0;
      for (int row = 0; row < LOW_ENTRIES; row++)
        if (read_row[0][slot] == 6'(row))
          read_data[0][slot] = low_entry[row];
      for (int row = 0; row < HIGH_ENTRIES; row++)
        if (read_row[1][slot] == 6'(row))
          read_data[1][slot] = high_entry[row];
      if (!keep_entry(low_head(read_row[0][slot]), read_filter[0][slot]))
        read_data[0][slot] = '0;
      if (!keep_entry(high_head(read_row[1][slot]), read_filter[1][slot]))
        read_data[1][slot] = '0;
    end
  end

  // head and tail of a channel for the scalar unit
  always_comb begin
    case ({load_tail, load_channel})
      5'h00: load_data = low_entry[0];
      5'h01: load_data = low_entry[5];
      5'h02: load_data = low_entry[10];
      5'h03: load_data = low_entry[15];
      5'h04: load_data = low_entry[20];
      5'h05: load_data = high_entry[0];
      5'h06: load_data = high_entry[5];
      5'h07: load_data = high_entry[10];
      5'h08: load_data = high_entry[15];
      5'h10: load_data = low_entry[4];
      5'h11: load_data = low_entry[9];
      5'h12: load_data = low_entry[14];
      5'h13: load_data = low_entry[19];
      5'h14: load_data = low_entry[24];
      5'h15: load_data = high_entry[4];
      5'h16: load_data = high_entry[9];
      5'h17: load_data = high_entry[14];
      5'h18: load_data = high_entry[23];
      default: load_data = '0;
    endcase
  end

endmodule
