`timescale 1ns / 1ps

module tb_eq_core;

  import eq_pkg::*;

  localparam int MAX_SYMBOLS = 1024;
  localparam int MAX_ACTIONS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.472 clk = ~clk;

  logic             first_valid;
  logic [3:0][31:0] first_samples;
  logic             first_ready;
  logic             second_valid;
  logic [3:0][31:0] second_samples;
  logic             second_ready;
  logic             action_valid;
  logic [1:0]       action_kind;
  logic [15:0]      action_address;
  logic [47:0]      action_data;
  logic [15:0]      action_symbol;
  logic             action_ready;
  logic             symbol_valid;
  logic [63:0]      symbol_beat;
  logic             status_valid;
  logic [63:0]      status_beat;
  logic             bist_mode;
  logic             bist_select;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic [47:0]      bist_write_data;
  logic [7:0][47:0] bist_read_data;
  logic             clear_busy;

  eq_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .first_valid     (first_valid),
    .first_samples   (first_samples),
    .first_ready     (first_ready),
    .second_valid    (second_valid),
    .second_samples  (second_samples),
    .second_ready    (second_ready),
    .action_valid    (action_valid),
    .action_kind     (action_kind),
    .action_address  (action_address),
    .action_data     (action_data),
    .action_symbol   (action_symbol),
    .action_between  (1'b0),
    .action_ready    (action_ready),
    .symbol_valid    (symbol_valid),
    .symbol_beat     (symbol_beat),
    .status_valid    (status_valid),
    .status_beat     (status_beat),
    .bist_mode       (bist_mode),
    .drain_abort     (1'b0),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .clear_busy      (clear_busy)
  );

  // stimulus
  logic [255:0] symbol_samples [MAX_SYMBOLS];
  logic [81:0]  actions [MAX_ACTIONS];
  int           symbol_count;
  int           action_count;
  int           gap;
  string        folder;
  int           output_file;
  int           cycle;
  string        interrupt_kind;
  int           interrupt_symbol;
  int           interrupt_delay;

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // output beats, in the order they leave
  always_ff @(posedge clk) begin
    if (symbol_valid)
      $fdisplay(output_file, "%016h", symbol_beat);
    if (status_valid)
      $fdisplay(output_file, "%016h", status_beat);
    if (symbol_valid && status_valid)
      $error("symbol and status beats in one cycle");
  end

  // configuration actions, in order, offered as soon as they exist
  task automatic drive_actions();
    @(negedge clk);
    for (int index = 0; index < action_count; index++) begin
      {action_symbol, action_kind, action_address, action_data} = actions[index];
      action_valid = 1'b1;
      do @(posedge clk); while (!action_ready);
      @(negedge clk);
    end
    action_valid = 1'b0;
  endtask

  task automatic drive_symbol(input int symbol);
    repeat (gap) @(negedge clk);
    first_samples = symbol_samples[symbol][127:0];
    first_valid   = 1'b1;
    do @(posedge clk); while (!first_ready);
    @(negedge clk);
    first_valid    = 1'b0;
    second_samples = symbol_samples[symbol][255:128];
    second_valid   = 1'b1;
    do @(posedge clk); while (!second_ready);
    @(negedge clk);
    second_valid = 1'b0;
  endtask

  // reset or memory BIST in the middle of a symbol
  task automatic interrupt(input string kind);
    first_valid  = 1'b0;
    second_valid = 1'b0;
    action_valid = 1'b0;
    if (kind == "reset") begin
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      bist_mode = 1'b1;
      repeat (3) @(negedge clk);
      if (u_core.bank_select != '0)
        $error("bank access while bist_mode is high");
      for (int row = 0; row < 256; row++) begin
        bist_select     = 1'b1;
        bist_write      = 1'b1;
        bist_address    = 8'(row);
        bist_write_data = {8{6'(row) ^ 6'h2a}};
        @(negedge clk);
      end
      bist_select = 1'b0;
      bist_write  = 1'b0;
      repeat (3) @(negedge clk);
      bist_mode = 1'b0;
    end
  endtask

  task automatic dump_banks(input string name);
    int file;
    logic [47:0] words [8][256];
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);
    // a row's data leaves the bank's read register one cycle after the next row is addressed
    for (int row = 0; row <= 256; row++) begin
      bist_select  = row < 256;
      bist_address = 8'(row);
      @(negedge clk);
      if (row > 0)
        for (int bank = 0; bank < 8; bank++)
          words[bank][row - 1] = bist_read_data[bank];
    end
    file = $fopen(name, "w");
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 256; row++)
        $fdisplay(file, "%012h", words[bank][row]);
    $fclose(file);
  endtask

  task automatic dump_scalars(input string name);
    int file;
    file = $fopen(name, "w");
`ifdef ENGINE_STAND_IN
    for (int index = 0; index < 32; index++)
      $fdisplay(file, "%012h", {24'(u_core.u_scalar.sim[index]), 24'(u_core.u_scalar.sre[index])});
`else
    for (int index = 0; index < 32; index++)
      $fdisplay(file, "%012h", u_core.u_scalar.scalar[index]);
`endif
    $fclose(file);
  endtask

  initial begin
    action_valid    = 1'b0;
    action_kind     = '0;
    action_address  = '0;
    action_data     = '0;
    action_symbol   = '0;
    first_valid     = 1'b0;
    second_valid    = 1'b0;
    first_samples   = '0;
    second_samples  = '0;
    bist_mode       = 1'b0;
    bist_select     = 1'b0;
    bist_write      = 1'b0;
    bist_address    = '0;
    bist_write_data = '0;
    cycle           = 0;

    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "no +case folder");
    if (!$value$plusargs("symbols=%d", symbol_count))
      $fatal(1, "no +symbols count");
    if (!$value$plusargs("actions=%d", action_count))
      action_count = 0;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    $readmemh({folder, "/samples.hex"}, symbol_samples);
    if (action_count > 0)
      $readmemh({folder, "/actions.hex"}, actions);
    output_file = $fopen({folder, "/rtl_beats.hex"}, "w");

    if (!$value$plusargs("interrupt=%s", interrupt_kind))
      interrupt_kind = "";
    if (!$value$plusargs("interrupt_symbol=%d", interrupt_symbol))
      interrupt_symbol = 2;
    if (!$value$plusargs("interrupt_delay=%d", interrupt_delay))
      interrupt_delay = 100;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // traffic cut short by a reset or memory BIST, then the whole run from the start
    if (interrupt_kind != "") begin
      fork : interrupted
        drive_actions();
        begin
          for (int symbol = 0; symbol < interrupt_symbol; symbol++)
            drive_symbol(symbol);
          first_samples = symbol_samples[interrupt_symbol][127:0];
          first_valid   = 1'b1;
          repeat (interrupt_delay) @(negedge clk);
        end
      join_any
      disable interrupted;
      interrupt(interrupt_kind);
      @(negedge clk);
      wait (!clear_busy);
      repeat (4) @(negedge clk);
      dump_scalars({folder, "/rtl_scalars_cleared.hex"});
      $fclose(output_file);
      output_file = $fopen({folder, "/rtl_beats.hex"}, "w");
    end

    // actions are queued ahead of the samples of the symbol they are tagged with
    fork
      drive_actions();
    join_none
    repeat (2) @(negedge clk);
    for (int symbol = 0; symbol < symbol_count; symbol++)
      drive_symbol(symbol);

    // let the last adaptation finish
    wait (u_core.u_sequencer.segment == SEG_EARLY && !u_core.u_sequencer.running && !u_core.u_sequencer.restoring);
    repeat (20) @(negedge clk);
    $display("engine: %0d symbols in %0d cycles", symbol_count, cycle);
    dump_scalars({folder, "/rtl_scalars.hex"});
    dump_banks({folder, "/rtl_banks.hex"});
    $fclose(output_file);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
