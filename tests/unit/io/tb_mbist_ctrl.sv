`timescale 1ns / 1ps

module tb_mbist_ctrl;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             mbist_en = 1'b0;
  logic             quiesce;
  logic             mbist_done;
  logic             mbist_fail;
  logic             bist_mode;
  logic             drain_abort;
  logic             bank_select;
  logic             bank_write;
  logic [7:0]       bank_address;
  logic [47:0]      bank_write_data;
  logic [7:0][47:0] bank_read_data;
  logic             buffer_write;
  logic [7:0]       buffer_address;
  logic [31:0]      buffer_write_data;
  logic             buffer_read;
  logic [3:0][31:0] buffer_read_data;
  int               errors = 0;

  localparam int DRAIN = 64;

  always #5 clk = ~clk;

  // an edge on rst_n, so the asynchronous clears act from time zero
  initial #1 rst_n = 1'b0;

  mbist_ctrl #(
    .DRAIN_CYCLES (DRAIN)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .mbist_en          (mbist_en),
    .quiesce           (quiesce),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .bist_mode         (bist_mode),
    .drain_abort       (drain_abort),
    .bank_select       (bank_select),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read       (buffer_read),
    .buffer_read_data  (buffer_read_data)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    state_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (1'b0),
      .select          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (48'd0),
      .read_data       (),
      .bist_mode       (bist_mode),
      .bist_select     (bank_select),
      .bist_write      (bank_write),
      .bist_address    (bank_address),
      .bist_write_data (bank_write_data),
      .bist_read_data  (bank_read_data[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    align_buffer u_buffer (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_enable        (1'b0),
      .clear              (quiesce),
      .write_first        (1'b0),
      .write_second       (1'b0),
      .write_data         (32'd0),
      .restart            (1'b0),
      .read_first         (1'b0),
      .read_second        (1'b0),
      .advance            (1'b0),
      .read_data          (buffer_read_data[k]),
      .first_present      (),
      .second_present     (),
      .write_current      (),
      .held_words         (),
      .bist_mode          (bist_mode),
      .bist_write         (buffer_write),
      .bist_write_address (buffer_address),
      .bist_write_data    (buffer_write_data),
      .bist_read          (buffer_read),
      .bist_read_address  (buffer_address)
    );
  end

  // accesses, and the idle cycles around every change of bist_mode
  int   writes = 0;
  int   reads = 0;
  logic mode_before = 1'b0;
  logic access_before = 1'b0;
  logic [255:0] read_up [2];
  logic [255:0] read_down [2];

  always @(posedge clk) begin
    if (rst_n) begin
    if (bank_select && bank_write)
      writes++;
    if (bank_select && !bank_write)
      reads++;
    if (bank_select != (buffer_write || buffer_read) || bank_write != buffer_write) begin
      $display("ERROR bank and buffer accesses differ");
      errors++;
    end
    if ((bank_select || buffer_write || buffer_read) && !bist_mode) begin
      $display("ERROR bist access outside bist mode");
      errors++;
    end
    if (bist_mode != mode_before && (access_before || bank_select)) begin
      $display("ERROR access beside a change of bist_mode");
      errors++;
    end
    if (bist_mode && !quiesce) begin
      $display("ERROR bist mode without quiesce");
      errors++;
    end
    end
    mode_before   = bist_mode;
    access_before = bank_select;
  end

  // pulses of drain_abort, one cycle each
  int   aborts = 0;
  logic abort_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && drain_abort) begin
      aborts++;
      if (abort_before) begin
        $display("ERROR drain_abort high for more than one cycle");
        errors++;
      end
    end
    abort_before = drain_abort;
  end

  // stuck-at faults at a macro output, by plusarg
  initial begin
    if ($test$plusargs("fault_bank")) begin
      wait (bist_mode);
      force g_bank[5].u_bank.u_sram.read_data[17] = 1'b1;
    end
    if ($test$plusargs("fault_buffer")) begin
      wait (bist_mode);
      force g_buffer[2].u_buffer.u_sram.read_data[30] = 1'b0;
    end
  end

  // a fault seen only by the last read, which must still reach mbist_fail by mbist_done
  initial begin
    if ($test$plusargs("fault_last_bank") || $test$plusargs("fault_last_buffer")) begin
      forever begin
        wait (reads == 5 * 256);
        @(negedge clk);
        if ($test$plusargs("fault_last_bank"))
          force g_bank[2].u_bank.u_sram.read_data[40] = 1'b1;
        else
          force g_buffer[1].u_buffer.u_sram.read_data[5] = 1'b1;
        wait (mbist_done);
        @(negedge clk);
        release g_bank[2].u_bank.u_sram.read_data[40];
        release g_buffer[1].u_buffer.u_sram.read_data[5];
        wait (reads != 5 * 256);
      end
    end
  end

  int   cycles;
  logic expect_fail;

  initial begin
    expect_fail = $test$plusargs("fault_bank") || $test$plusargs("fault_buffer")
                  || $test$plusargs("fault_last_bank") || $test$plusargs("fault_last_buffer");
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (quiesce || bist_mode || mbist_done || mbist_fail) begin
      $display("ERROR bist outputs high before mbist_en");
      errors++;
    end

    @(negedge clk);
    mbist_en = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < 10000) begin
      @(posedge clk);
      cycles++;
      if (cycles == 2 && !quiesce) begin
        $display("ERROR quiesce late");
        errors++;
      end
      if (cycles < DRAIN && bist_mode) begin
        $display("ERROR bist mode before the drain time");
        errors++;
      end
    end
    $display("mbist_done after %0d cycles, %0d writes, %0d reads", cycles, writes, reads);
    if (!mbist_done || writes != 5 * 256 || reads != 5 * 256) begin
      $display("ERROR march incomplete");
      errors++;
    end
    if (mbist_fail !== expect_fail) begin
      $display("ERROR mbist_fail %b, expected %b", mbist_fail, expect_fail);
      errors++;
    end

    // leave, then enter and abort in the middle of the march
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (quiesce || bist_mode || mbist_done || mbist_fail) begin
      $display("ERROR bist outputs high after mbist_en fell");
      errors++;
    end
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (DRAIN + 500) @(posedge clk);
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (quiesce || bist_mode || mbist_done) begin
      $display("ERROR abort did not leave bist mode");
      errors++;
    end

    // a stop in the drain, before bist_mode rises, is the only one that pulses drain_abort
    if (aborts != 0) begin
      $display("ERROR drain_abort pulsed %0d times on stops after the drain", aborts);
      errors++;
    end
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (DRAIN / 2) @(posedge clk);
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (quiesce || bist_mode || mbist_done || aborts != 1) begin
      $display("ERROR stop in the drain: quiesce %b, bist_mode %b, %0d pulses of drain_abort, expected one",
               quiesce, bist_mode, aborts);
      errors++;
    end

    // a reset in the middle of the march, with mbist_en still high, starts the test again
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (DRAIN + 800) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (bist_mode || quiesce || bank_select) begin
      $display("ERROR reset did not stop the test");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    writes = 0;
    reads = 0;
    cycles = 0;
    while (!mbist_done && cycles < 10000) begin
      @(posedge clk);
      cycles++;
    end
    if (!mbist_done || writes != 5 * 256 || reads != 5 * 256 || mbist_fail !== expect_fail) begin
      $display("ERROR test after a reset: done %b, %0d writes, %0d reads, fail %b", mbist_done, writes, reads, mbist_fail);
      errors++;
    end

    if (errors == 0)
      $display("TEST PASS mbist_ctrl");
    else
      $display("TEST FAIL mbist_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
