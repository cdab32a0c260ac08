`timescale 1ns / 1ps

module tb_sram;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // single-port wrapper
  logic        select = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [47:0] write_data = '0;
  logic [47:0] read_data;
  logic        bist_mode = 1'b0;
  logic        bist_select = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_address = '0;
  logic [47:0] bist_write_data = '0;

  sram_1p_256x48 single_port (
    .clk             (clk),
    .select          (select),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .read_data       (read_data),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // two-port wrapper
  logic        two_write = 1'b0;
  logic [7:0]  two_write_address = '0;
  logic [31:0] two_write_data = '0;
  logic        two_read = 1'b0;
  logic [7:0]  two_read_address = '0;
  logic [31:0] two_read_data;
  logic        two_bist_write = 1'b0;
  logic [7:0]  two_bist_write_address = '0;
  logic [31:0] two_bist_write_data = '0;
  logic        two_bist_read = 1'b0;
  logic [7:0]  two_bist_read_address = '0;

  sram_2p_256x32 two_port (
    .clk                (clk),
    .write              (two_write),
    .write_address      (two_write_address),
    .write_data         (two_write_data),
    .read               (two_read),
    .read_address       (two_read_address),
    .read_data          (two_read_data),
    .bist_mode          (bist_mode),
    .bist_write         (two_bist_write),
    .bist_write_address (two_bist_write_address),
    .bist_write_data    (two_bist_write_data),
    .bist_read          (two_bist_read),
    .bist_read_address  (two_bist_read_address)
  );

  task automatic idle();
    @(negedge clk);
    select         = 1'b0;
    write          = 1'b0;
    bist_select    = 1'b0;
    bist_write     = 1'b0;
    two_write      = 1'b0;
    two_read       = 1'b0;
    two_bist_write = 1'b0;
    two_bist_read  = 1'b0;
  endtask

  task automatic single_access(logic is_write, logic [7:0] where, logic [47:0] data);
    @(negedge clk);
    if (bist_mode) begin
      bist_select     = 1'b1;
      bist_write      = is_write;
      bist_address    = where;
      bist_write_data = data;
    end else begin
      select     = 1'b1;
      write      = is_write;
      address    = where;
      write_data = data;
    end
  endtask

  // read data appears in the cycle after the read
  task automatic single_check(logic [7:0] where, logic [47:0] expected, string what);
    single_access(1'b0, where, '0);
    idle();
    if (read_data !== expected) begin
      $display("ERROR %s: %h at %0d, expected %h", what, read_data, where, expected);
      errors++;
    end
  endtask

  task automatic two_port_write(logic [7:0] where, logic [31:0] data);
    @(negedge clk);
    if (bist_mode) begin
      two_bist_write         = 1'b1;
      two_bist_write_address = where;
      two_bist_write_data    = data;
    end else begin
      two_write         = 1'b1;
      two_write_address = where;
      two_write_data    = data;
    end
  endtask

  task automatic two_port_check(logic [7:0] where, logic [31:0] expected, string what);
    @(negedge clk);
    two_write      = 1'b0;
    two_bist_write = 1'b0;
    if (bist_mode) begin
      two_bist_read         = 1'b1;
      two_bist_read_address = where;
    end else begin
      two_read         = 1'b1;
      two_read_address = where;
    end
    idle();
    if (two_read_data !== expected) begin
      $display("ERROR %s: %h at %0d, expected %h", what, two_read_data, where, expected);
      errors++;
    end
  endtask

  initial begin
    // functional ports
    single_access(1'b1, 8'd3, 48'h123456_abcdef);
    single_access(1'b1, 8'd200, 48'hfedcba_654321);
    single_check(8'd3, 48'h123456_abcdef, "single-port read");
    single_check(8'd200, 48'hfedcba_654321, "single-port read");
    two_port_write(8'd7, 32'hcafe_0007);
    two_port_write(8'd255, 32'h0bad_00ff);
    two_port_check(8'd7, 32'hcafe_0007, "two-port read");
    two_port_check(8'd255, 32'h0bad_00ff, "two-port read");

    // bist ports, with idle cycles around the change of mode
    idle();
    bist_mode = 1'b1;
    idle();
    single_access(1'b1, 8'd3, 48'h000000_000001);
    single_check(8'd3, 48'h000000_000001, "single-port bist read");
    single_check(8'd200, 48'hfedcba_654321, "single-port bist read of a functional write");
    two_port_write(8'd7, 32'h0000_0001);
    two_port_check(8'd7, 32'h0000_0001, "two-port bist read");
    two_port_check(8'd255, 32'h0bad_00ff, "two-port bist read of a functional write");

    // functional pins are ignored in bist mode
    @(negedge clk);
    select     = 1'b1;
    write      = 1'b1;
    address    = 8'd200;
    write_data = '0;
    two_write         = 1'b1;
    two_write_address = 8'd255;
    two_write_data    = '0;
    idle();
    single_check(8'd200, 48'hfedcba_654321, "functional write ignored in bist mode");
    two_port_check(8'd255, 32'h0bad_00ff, "functional write ignored in bist mode");

    idle();
    bist_mode = 1'b0;
    idle();
    single_check(8'd3, 48'h000000_000001, "functional read of a bist write");
    two_port_check(8'd7, 32'h0000_0001, "functional read of a bist write");

    if (errors == 0)
      $display("TEST PASS sram");
    else
      $display("TEST FAIL sram: %0d errors", errors);
    $finish;
  end

endmodule
