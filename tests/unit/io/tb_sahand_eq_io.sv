`timescale 1ns / 1ps

module tb_sahand_eq_io;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic [63:0] out_tdata;
  logic        out_tvalid;

  logic [3:0][31:0] tdata;
  logic [3:0]       tvalid;
  logic [3:0]       tready;
  logic [3:0]       tlast;
  logic [3:0][2:0]  tuser;

  always #5 clk = ~clk;

  // an edge on rst_n, so the asynchronous clears act before the first clock edge
  initial #1 rst_n = 1'b0;

  sahand_eq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .br0_tdata  (tdata[0]),
    .br0_tvalid (tvalid[0]),
    .br0_tready (tready[0]),
    .br0_tlast  (tlast[0]),
    .br0_tuser  (tuser[0]),
    .br1_tdata  (tdata[1]),
    .br1_tvalid (tvalid[1]),
    .br1_tready (tready[1]),
    .br1_tlast  (tlast[1]),
    .br1_tuser  (tuser[1][0]),
    .br2_tdata  (tdata[2]),
    .br2_tvalid (tvalid[2]),
    .br2_tready (tready[2]),
    .br2_tlast  (tlast[2]),
    .br2_tuser  (tuser[2][0]),
    .br3_tdata  (tdata[3]),
    .br3_tvalid (tvalid[3]),
    .br3_tready (tready[3]),
    .br3_tlast  (tlast[3]),
    .br3_tuser  (tuser[3][0]),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // stimulus words: {cycle, user, last, data}
  typedef struct packed {
    longint      cycle;
    logic [2:0]  user;
    logic        last;
    logic [31:0] data;
  } word_t;

  word_t       words [4][$];
  longint      cycle = 0;
  int          errors = 0;
  int          taken [4];

  // edges counted for reading at negedges, free of races with the design
  longint edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edges++;
  end

  // a sample carries its symbol id in Q and branch and half in I
  function automatic logic [31:0] sample(int id, int branch, int half);
    return {16'(id), 13'd0, 1'(half), 2'(branch)};
  endfunction

  // +corrupt swaps one first sample of branch 2 for another branch's
  task automatic add_symbols(int branch, int first_id, int count, int marker_every, longint start, int pace);
    for (int i = 0; i < count; i++) begin
      int id = first_id + i;
      logic marker = marker_every > 0 && id % marker_every == 0;
      logic [31:0] first = sample(id, branch, 0);
      if (branch == 2 && id == first_id + count / 2 && $test$plusargs("corrupt"))
        first = sample(id, 3, 0);
      words[branch].push_back('{start + longint'(i) * pace, {2'b00, marker}, 1'b0, first});
      words[branch].push_back('{start + longint'(i) * pace + pace / 2, 3'b000, 1'b1, sample(id, branch, 1)});
    end
  endtask

  task automatic add_config(logic [31:0] data, logic first, logic last, longint at);
    words[0].push_back('{at, {first, 1'b1, 1'b0}, last, data});
  endtask

  // axi4-stream masters: data held while valid and not ready
  logic [3:0] flush = '0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (tvalid[b] && tready[b]) begin
        if (!flush[b])
          void'(words[b].pop_front());
        taken[b]++;
      end
      if (flush[b]) begin
        words[b].delete();
        tvalid[b] <= 1'b0;
        flush[b] = 1'b0;
      end else if (!tvalid[b] || tready[b]) begin
        if (words[b].size() > 0 && words[b][0].cycle <= cycle + 1) begin
          tvalid[b] <= 1'b1;
          tdata[b]  <= words[b][0].data;
          tlast[b]  <= words[b][0].last;
          tuser[b]  <= words[b][0].user;
        end else begin
          tvalid[b] <= 1'b0;
        end
      end
    end
  end

  initial begin
    tvalid = '0;
    tdata  = '0;
    tlast  = '0;
    tuser  = '0;
  end

  // engine side: alignment of every symbol handed over
  int         expect_id = -1;
  int         first_id_seen;
  int         symbols_taken = 0;
  int         seconds_taken = 0;
  int         symbol_beats = 0;
  int         status_beats = 0;
  logic [81:0] actions [$];
  int         actions_taken = 0;
  int         training_beats = 0;
  logic [47:0] train_status = '1;

  always @(posedge clk) begin
    if (dut.reset_n && dut.first_valid && dut.first_ready) begin
      automatic int id = int'(dut.first_samples[0][31:16]);
      for (int b = 0; b < 4; b++)
        if (dut.first_samples[b] != sample(id, b, 0)) begin
          $error("first samples of id %0d misaligned on branch %0d: %h", id, b, dut.first_samples[b]);
          errors++;
        end
      if (expect_id >= 0 && id != expect_id) begin
        $error("symbol id %0d, expected %0d", id, expect_id);
        errors++;
      end
      first_id_seen = id;
      expect_id = id + 1;
      symbols_taken++;
    end
    if (dut.reset_n && dut.second_valid && dut.second_ready) begin
      for (int b = 0; b < 4; b++)
        if (dut.second_samples[b] != sample(first_id_seen, b, 1)) begin
          $error("second samples of id %0d misaligned on branch %0d: %h", first_id_seen, b, dut.second_samples[b]);
          errors++;
        end
      seconds_taken++;
    end
    if (dut.reset_n && dut.action_valid && dut.action_ready) begin
      automatic logic [81:0] got = {dut.action_kind, dut.action_address, dut.action_data, dut.action_symbol};
      if (actions.size() == 0) begin
        $error("unexpected action %h", got);
        errors++;
      end else begin
        if (got != actions[0]) begin
          $error("action %h, expected %h", got, actions[0]);
          errors++;
        end
        void'(actions.pop_front());
      end
      actions_taken++;
    end
    if (out_tvalid) begin
      if (out_tdata[63:60] == 4'd0) begin
        symbol_beats++;
        if (out_tdata[58])
          training_beats++;
      end else begin
        status_beats++;
        if (out_tdata[59:48] == 12'h005)
          train_status = out_tdata[47:0];
      end
    end
  end

  // cycles from the last second sample of a symbol to second_valid
  longint last_second_at = 0;
  int     worst_second_latency = 0;
  logic   second_valid_before = 1'b0;
  longint last_first_at = 0;
  int     worst_first_latency = 0;
  logic   first_valid_before = 1'b0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (tvalid[b] && tready[b] && tlast[b] && !tuser[b][1])
        last_second_at = cycle;
      if (tvalid[b] && tready[b] && !tlast[b] && !tuser[b][1])
        last_first_at = cycle;
    end
    if (dut.first_valid && !first_valid_before && cycle - last_first_at > worst_first_latency)
      worst_first_latency = int'(cycle - last_first_at);
    first_valid_before = dut.first_valid;
    if (dut.second_valid && !second_valid_before && cycle - last_second_at > worst_second_latency)
      worst_second_latency = int'(cycle - last_second_at);
    second_valid_before = dut.second_valid;
  end

  // port rules
  longint bist_seen_at = -1;
  logic rst_n_sampled = 1'b1;
  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
    if (!rst_n && !rst_n_sampled && cycle > 1 && tready != '0) begin
      $error("tready high after an edge that sampled rst_n low");
      errors++;
    end
    if ($isunknown({out_tvalid, tready, mbist_done, mbist_fail}) && cycle > 1) begin
      $error("control output unknown");
      errors++;
    end
    if (scan_out != '0) begin
      $error("scan_out not tied low");
      errors++;
    end
    if (mbist_en && bist_seen_at < 0)
      bist_seen_at = cycle;
    if (!mbist_en)
      bist_seen_at = -1;
    if (mbist_en && bist_seen_at >= 0 && cycle >= bist_seen_at + 2 && tready != '0) begin
      $error("tready high in memory bist");
      errors++;
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(longint limit);
    longint deadline = cycle + limit;
    while ((words[0].size() + words[1].size() + words[2].size() + words[3].size()) != 0 && cycle < deadline)
      @(posedge clk);
  endtask

  task automatic wait_symbols(int count, longint limit);
    longint deadline = cycle + limit;
    while (seconds_taken < count && cycle < deadline)
      @(posedge clk);
    wait_cycles(500);
  endtask

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $error("check failed: %s", what);
      errors++;
    end
  endtask

  task automatic clear_words();
    flush = 4'hf;
    @(posedge clk);
    #1;
  endtask

  function automatic logic [81:0] action(int kind, int address, logic [47:0] data, int tag);
    return {2'(kind), 16'(address), data, 16'(tag)};
  endfunction

  string test;
  int    count_before;
  int    symbols_before;
  longint t0;

  // raise mbist_en at edge t0 and wait for mbist_done, the buffered words dropped
  task automatic run_bist();
    @(negedge clk);
    mbist_en = 1'b1;
    t0 = edges;
    wait_cycles(3);
    clear_words();
    while (!mbist_done && edges < t0 + 20000)
      @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    case (test)

      // skewed branches, junk before the marker, a packet before traffic
      "basic": begin
        add_config(32'h3000_0010, 1'b1, 1'b1, 0);
        add_config(32'h1000_0000, 1'b1, 1'b0, 0);
        add_config(32'h0000_0007, 1'b0, 1'b1, 0);
        actions.push_back(action(3, 16'h10, 48'd0, 0));
        actions.push_back(action(1, 16'h00, 48'd7, 0));
        add_symbols(0, 95, 5, 0, 10, 4);
        add_symbols(0, 100, 60, 100, 40, 4);
        add_symbols(1, 100, 60, 100, 60, 4);
        add_symbols(2, 100, 60, 100, 140, 4);
        add_symbols(3, 90, 70, 100, 200, 4);
        wait_symbols(60, 200000);
        expect_true(symbols_taken == 60 && seconds_taken == 60, $sformatf("60 symbols handed over, saw %0d", symbols_taken));
        expect_true(expect_id == 160, "ids 100 to 159");
        expect_true(actions.size() == 0, "every action delivered");
        expect_true(symbol_beats == 60 && status_beats >= 1, "beats sent");
      end

      // initial state longer than the queue, before any traffic
      "long_packet": begin
        add_config(32'h2000_0100, 1'b1, 1'b0, 0);
        for (int i = 0; i < 20; i++) begin
          add_config(32'h0000_1000 + i, 1'b0, 1'b0, 0);
          add_config(32'h0000_2000 + i, 1'b0, i == 19, 0);
          actions.push_back(action(2, 16'h100 + i, {24'h002000 + 24'(i), 24'h001000 + 24'(i)}, 0));
        end
        wait_drained(20000);
        wait_cycles(100);
        expect_true(actions.size() == 0, "all 20 state writes delivered");
        add_symbols(0, 0, 10, 50, cycle + 10, 4);
        for (int b = 1; b < 4; b++)
          add_symbols(b, 0, 10, 50, cycle + 10, 4);
        wait_symbols(10, 20000);
        expect_true(symbols_taken == 10, "traffic after the packet");
      end

      // one branch late by 200 symbols: the others stall on a full buffer
      "backpressure": begin
        for (int b = 0; b < 3; b++)
          add_symbols(b, 0, 300, 1000, 10, 2);
        add_symbols(3, 0, 10, 1000, 10, 2);
        add_symbols(3, 10, 290, 1000, 5000, 2);
        wait_cycles(4000);
        for (int b = 0; b < 3; b++)
          expect_true(dut.held_words[b] >= 9'd254 && dut.held_words[b] <= 9'd256, $sformatf("branch %0d buffer full, %0d words", b, dut.held_words[b]));
        expect_true(tready[2:0] == 3'b000, "full branches not ready");
        wait_symbols(300, 400000);
        expect_true(symbols_taken == 300, $sformatf("300 symbols after the stall, saw %0d", symbols_taken));
      end

      // branch 1 locks a frame early and is realigned on the next marker
      "realign": begin
        add_symbols(1, 0, 200, 100, 10, 4);
        add_symbols(0, 50, 150, 100, 200, 4);
        add_symbols(2, 50, 150, 100, 200, 4);
        add_symbols(3, 50, 150, 100, 200, 4);
        wait_symbols(100, 400000);
        expect_true(symbols_taken == 100, $sformatf("100 symbols from id 100, saw %0d", symbols_taken));
        expect_true(expect_id == 200, "last id 199");
      end

      // branches 1 to 3 start after the marker of symbol 0: branch 0 locks alone, queues actions,
      // is realigned at its symbol 65 and fills the queue before the marker of symbol 70
      "realign_queue": begin
        add_symbols(0, 0, 20, 70, 10, 8);
        add_config(32'h3000_0011, 1'b1, 1'b1, 0);
        add_config(32'h1000_0005, 1'b1, 1'b0, 0);
        add_config(32'h0000_0000, 1'b0, 1'b1, 0);
        add_symbols(0, 20, 20, 70, 10 + 20 * 8, 8);
        add_config(32'h3000_0011, 1'b1, 1'b1, 0);
        add_symbols(0, 40, 26, 70, 10 + 40 * 8, 8);
        for (int i = 0; i < 8; i++)
          add_config(32'h3000_0011, 1'b1, 1'b1, 0);
        add_symbols(0, 66, 104, 70, 10 + 66 * 8, 8);
        for (int b = 1; b < 4; b++)
          add_symbols(b, 5, 165, 70, 10 + 5 * 8, 8);
        actions.push_back(action(3, 16'h11, 48'd0, 0));
        actions.push_back(action(1, 16'h05, 48'd0, 0));
        for (int i = 0; i < 9; i++)
          actions.push_back(action(3, 16'h11, 48'd0, 0));
        wait_symbols(100, 400000);
        expect_true(symbols_taken == 100, $sformatf("100 symbols, saw %0d", symbols_taken));
        expect_true(expect_id == 170, $sformatf("symbols 70 to 169, last id %0d", expect_id - 1));
        expect_true(actions.size() == 0, $sformatf("every action delivered with tag 0, %0d left", actions.size()));
        expect_true(status_beats == 11, $sformatf("11 status beats, saw %0d", status_beats));
      end

      // memory bist in mid-traffic, then traffic from the next marker
      "bist": begin
        for (int b = 0; b < 4; b++)
          add_symbols(b, 0, 100, 50, 10, 8);
        wait_cycles(200);
        run_bist();
        expect_true(mbist_done === 1'b1, "mbist_done");
        expect_true(mbist_fail === 1'b0, "mbist_fail low");
        $display("mbist_done after edge %0d of those sampling mbist_en high", edges - t0);
        expect_true(edges - t0 == 4614, "mbist_done after edge 4614");
        symbols_before = symbols_taken;
        seconds_taken = 0;
        expect_id = -1;
        @(negedge clk);
        mbist_en = 1'b0;
        t0 = edges;
        for (int b = 0; b < 4; b++)
          add_symbols(b, 300, 100, 50, cycle + 1, 4);
        while (tready != 4'hf && edges < t0 + 100)
          @(negedge clk);
        $display("tready high after edge %0d of those sampling mbist_en low", edges - t0);
        expect_true(mbist_done === 1'b0 && mbist_fail === 1'b0, "bist outputs low after bist");
        wait_symbols(100, 400000);
        expect_true(symbols_taken - symbols_before == 100, $sformatf("100 symbols after bist, saw %0d", symbols_taken - symbols_before));
      end

      // mbist_en held for 4611 to 4614 edges: done only when the last compare was made
      "bist_stop": begin
        for (int high = 4611; high <= 4614; high++) begin
          string seen;
          @(negedge clk);
          mbist_en = 1'b1;
          t0 = edges;
          while (edges < t0 + high) begin
            @(negedge clk);
            expect_true(mbist_done === (edges - t0 == 4614), $sformatf("%0d edges high: mbist_done %b after edge %0d", high, mbist_done, edges - t0));
          end
          mbist_en = 1'b0;
          t0 = edges;
          seen = "";
          while (edges < t0 + 10) begin
            @(negedge clk);
            seen = {seen, mbist_done ? "1" : "0"};
            expect_true(mbist_fail === 1'b0, "mbist_fail low");
          end
          $display("%0d edges high: mbist_done after edges 1 to 10 sampling mbist_en low %s", high, seen);
          expect_true(seen == (high >= 4613 ? "1100000000" : "0000000000"), $sformatf("%0d edges high: mbist_done %s", high, seen));
          wait_cycles(300);
        end
      end

      // memory bist run to its end in mid-training: TRAIN reads zero and training has stopped
      "bist_training": begin
        add_config(32'h1000_0005, 1'b1, 1'b0, 0);
        add_config(32'h1234_00c8, 1'b0, 1'b1, 0);
        actions.push_back(action(1, 16'h05, 48'h0000_1234_00c8, 0));
        for (int b = 0; b < 4; b++)
          add_symbols(b, 0, 30, 50, 10, 8);
        wait_symbols(10, 40000);
        expect_true(symbol_beats > 0 && training_beats == symbol_beats,
                    $sformatf("every beat before the bist a training beat, %0d of %0d", training_beats, symbol_beats));
        run_bist();
        expect_true(mbist_done === 1'b1 && mbist_fail === 1'b0, "bist done without fail");
        @(negedge clk);
        mbist_en = 1'b0;
        wait_cycles(20);
        symbols_before = symbols_taken;
        seconds_taken = 0;
        expect_id = -1;
        symbol_beats = 0;
        training_beats = 0;
        status_beats = 0;
        add_config(32'h3000_0005, 1'b1, 1'b1, 0);
        actions.push_back(action(3, 16'h05, 48'd0, 0));
        for (int b = 0; b < 4; b++)
          add_symbols(b, 300, 20, 50, cycle + 1, 8);
        wait_symbols(20, 100000);
        expect_true(symbols_taken - symbols_before == 20, $sformatf("20 symbols after bist, saw %0d", symbols_taken - symbols_before));
        expect_true(actions.size() == 0, "TRAIN write and request delivered");
        expect_true(status_beats == 1 && train_status == 48'd0, $sformatf("TRAIN reads zero after bist, %0d beats, %h", status_beats, train_status));
        expect_true(symbol_beats >= 19 && training_beats == 0,
                    $sformatf("no training beat after bist, %0d of %0d", training_beats, symbol_beats));
      end

      // reset in mid-traffic and mid-packet, traffic in the first cycle after it
      "reset": begin
        for (int b = 1; b < 4; b++)
          add_symbols(b, 0, 100, 40, 10, 8);
        add_symbols(0, 0, 11, 40, 10, 8);
        add_config(32'h1000_0001, 1'b1, 1'b0, 100);
        add_symbols(0, 11, 89, 40, 110, 8);
        wait_cycles(150);
        @(negedge clk);
        rst_n = 1'b0;
        clear_words();
        actions.delete();
        wait_cycles(3);
        expect_id = -1;
        symbols_before = symbols_taken;
        seconds_taken = 0;
        add_config(32'h0000_0022, 1'b0, 1'b1, 0);
        add_config(32'h3000_0011, 1'b1, 1'b1, 0);
        actions.push_back(action(3, 16'h11, 48'd0, 0));
        for (int b = 0; b < 4; b++)
          add_symbols(b, 1000, 50, 40, 0, 4);
        @(negedge clk);
        rst_n = 1'b1;
        t0 = edges;
        while (tready != 4'hf && edges < t0 + 20)
          @(negedge clk);
        expect_true(edges - t0 == 2, $sformatf("tready high after the second edge sampling rst_n high, saw edge %0d", edges - t0));
        wait_symbols(50, 400000);
        expect_true(actions.size() == 0, "status request after reset delivered, data word of the cut packet dropped");
        expect_true(symbols_taken - symbols_before == 50, $sformatf("50 symbols from id 1000 after reset, saw %0d", symbols_taken - symbols_before));
      end

      // one symbol a slot: the newest samples bypass the buffers
      "paced": begin
        for (int b = 0; b < 4; b++)
          add_symbols(b, 0, 20, 100, 100 + 3 * b, 1536);
        wait_symbols(20, 40000);
        $display("first_valid %0d cycles after the last first sample", worst_first_latency);
        $display("second_valid %0d cycles after the last second sample", worst_second_latency);
        expect_true(symbols_taken == 20, "20 paced symbols");
        expect_true(worst_first_latency == 6, "first samples staged in six cycles");
        expect_true(worst_second_latency == 2, "second samples staged in two cycles");
      end

      default: begin
        $error("unknown test %s", test);
        errors++;
      end
    endcase

    if (errors == 0)
      $display("TEST PASS %s", test);
    else
      $display("TEST FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
