module align_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        clear,
  input  logic        write_first,
  input  logic        write_second,
  input  logic [31:0] write_data,
  input  logic        restart,
  input  logic        read_first,
  input  logic        read_second,
  input  logic        advance,
  output logic [31:0] read_data,
  output logic        first_present,
  output logic        second_present,
  output logic        write_current,
  output logic [8:0]  held_words,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic [7:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read,
  input  logic [7:0]  bist_read_address
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        first_written;
  logic [7:0]  symbols_held;
  logic [7:0]  read_pointer_next;
  logic [7:0]  write_symbol;

  logic        write_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic [7:0]  read_address_q;
  logic        read_pending;
  logic [31:0] macro_data;
  logic        read_clk;
  logic        write_next;
  logic        write_clk;
  logic        read_next;
  logic        read_address_clk;

  assign read_pointer_next = advance ? read_pointer + 8'd1 : read_pointer;
  assign write_symbol      = restart ? read_pointer_next : write_pointer;

  // pointers count symbols modulo 256 over 128 slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      first_written <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      first_written <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      if (restart) begin
        write_pointer <= read_pointer_next;
        first_written <= write_first;
      end else if (write_first) begin
        first_written <= 1'b1;
      end else if (write_second) begin
        write_pointer <= write_pointer + 8'd1;
        first_written <= 1'b0;
      end
    end
  end

  assign symbols_held   = write_pointer - read_pointer;
  assign held_words     = {symbols_held, 1'b0} + {8'd0, first_written};
  assign write_current  = write_pointer == read_pointer;
  assign second_present = !write_current;
  assign first_present  = !write_current || first_written;

  // registers at the macro pins
  assign write_next = !clear && (write_first || write_second);
  assign read_next  = !clear && (read_first || read_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      read_q       <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_q      <= write_next;
      read_q       <= read_next;
      read_pending <= read_q || bist_read;
    end
  end

  // read address, which the macro reads only with read_q
  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_next),
    .test_enable (scan_enable),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge rst_n) begin
    if (!rst_n)
      read_address_q <= '0;
    else
      read_address_q <= {read_pointer[6:0], read_second && !read_first};
  end

  // write address and data, which the macro reads only with write_q
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q    <= '0;
    end else begin
      write_address_q <= {write_symbol[6:0], write_second};
      write_data_q    <= write_data;
    end
  end

  sram_2p_256x32 u_sram (
    .clk                (clk),
    .write              (write_q),
    .write_address      (write_address_q),
    .write_data         (write_data_q),
    .read               (read_q),
    .read_address       (read_address_q),
    .read_data          (macro_data),
    .bist_mode          (bist_mode),
    .bist_write         (bist_write),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read          (bist_read),
    .bist_read_address  (bist_read_address)
  );

  // data register at the macro pins, clocked only after a read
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

endmodule
