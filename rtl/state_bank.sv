module state_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [47:0] bist_write_data,
  output logic [47:0] bist_read_data
);

  logic        select_q;
  logic        write_q;
  logic        read_pending;
  logic [7:0]  address_q;
  logic [47:0] write_data_q;
  logic [47:0] macro_data;
  logic        access_clk;
  logic        write_clk;
  logic        read_clk;

  // address and data registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q     <= 1'b0;
      write_q      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      select_q     <= select;
      write_q      <= write;
      read_pending <= (select_q & ~write_q) | (bist_select & ~bist_write);
    end
  end

  // the address pins hold still between accesses
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n)
      address_q <= '0;
    else
      address_q <= address;
  end

  // the data pins change only for a write
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (select && write),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      write_data_q <= '0;
    else
      write_data_q <= write_data;
  end

  sram_1p_256x48 u_sram (
    .clk             (clk),
    .select          (select_q),
    .write           (write_q),
    .address         (address_q),
    .write_data      (write_data_q),
    .read_data       (macro_data),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // read data register, clocked only when the macro output carries a read
  // Memory BIST reads land here too, so that the BIST compare needs no second load on the macro outputs.
  // The engine is quiet in memory BIST and the BIST port idle outside it, so the two reads never meet.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= macro_data;
  end

  assign bist_read_data = read_data;

endmodule
