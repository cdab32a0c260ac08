`timescale 1ns / 1ps

module tb_branch_ingress;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [31:0] tdata = '0;
  logic        tvalid = 1'b0;
  logic        tlast = 1'b0;
  logic [2:0]  tuser = '0;
  logic        tready;
  logic        locked;
  logic        others_locked = 1'b1;
  logic        write_first;
  logic        write_second;
  logic [31:0] write_data;
  logic        restart;
  logic [8:0]  held_words;
  logic [3:0]  queue_count;
  int          queued = 0;
  logic        queue_drains = 1'b1;
  logic        config_valid;
  logic [31:0] config_data;
  logic        config_first;
  logic        config_last;
  logic [15:0] config_tag;
  logic        config_between;
  logic        first_present;
  logic        second_present;
  logic        write_current;
  logic [31:0] read_data;
  logic        read_first = 1'b0;
  logic        read_second = 1'b0;
  logic        advance = 1'b0;
  int          errors = 0;

  always #5 clk = ~clk;

  branch_ingress #(
    .CONFIG (1'b1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .clear         (clear),
    .tdata         (tdata),
    .tvalid        (tvalid),
    .tlast         (tlast),
    .tuser         (tuser),
    .tready        (tready),
    .locked        (locked),
    .others_locked (others_locked),
    .write_first   (write_first),
    .write_second  (write_second),
    .write_data    (write_data),
    .restart       (restart),
    .held_words    (held_words),
    .queue_count   (queue_count),
    .config_valid  (config_valid),
    .config_data   (config_data),
    .config_first  (config_first),
    .config_last   (config_last),
    .config_tag    (config_tag),
    .config_between (config_between)
  );

  align_buffer buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (1'b0),
    .clear              (clear),
    .write_first        (write_first),
    .write_second       (write_second),
    .write_data         (write_data),
    .restart            (restart),
    .read_first         (read_first),
    .read_second        (read_second),
    .advance            (advance),
    .read_data          (read_data),
    .first_present      (first_present),
    .second_present     (second_present),
    .write_current      (write_current),
    .held_words         (held_words),
    .bist_mode          (1'b0),
    .bist_write         (1'b0),
    .bist_write_address (8'd0),
    .bist_write_data    (32'd0),
    .bist_read          (1'b0),
    .bist_read_address  (8'd0)
  );

  // word stream: {user, last, data}
  typedef struct packed {
    logic [2:0]  user;
    logic        last;
    logic [31:0] data;
  } word_t;

  word_t words [$];
  int    transfers = 0;
  int    restarts = 0;
  int    config_words = 0;
  logic  [15:0] tags [$];
  logic  betweens [$];

  always @(posedge clk) begin
    if (tvalid && tready) begin
      void'(words.pop_front());
      transfers++;
    end
    if (!tvalid || tready) begin
      if (words.size() > 0) begin
        tvalid <= 1'b1;
        tdata  <= words[0].data;
        tlast  <= words[0].last;
        tuser  <= words[0].user;
      end else begin
        tvalid <= 1'b0;
      end
    end
    if (config_valid) begin
      config_words++;
      tags.push_back(config_tag);
      betweens.push_back(config_between);
    end
    queued = queued + int'(config_valid) - int'(queue_drains && queued > 0);
    if (queued > 8) begin
      $display("ERROR configuration queue overflow");
      errors++;
    end
  end

  assign queue_count = 4'(queued);

  // tready is a register: it never changes between edges
  logic tready_at_edge;
  always @(posedge clk)
    #1 tready_at_edge = tready;
  always @(negedge clk) begin
    if (rst_n && tready !== tready_at_edge) begin
      $display("ERROR tready changed between edges");
      errors++;
    end
  end

  task automatic symbol(int id, logic marker);
    words.push_back('{{2'b00, marker}, 1'b0, {16'(id), 16'h0000}});
    words.push_back('{3'b000, 1'b1, {16'(id), 16'h0001}});
  endtask

  task automatic config_word(logic [31:0] data, logic first, logic last);
    words.push_back('{{first, 1'b1, 1'b0}, last, data});
  endtask

  task automatic drain(int limit);
    int n = 0;
    while (words.size() > 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_equal(int got, int expected, string what);
    if (got != expected) begin
      $display("ERROR %s: %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // reads one symbol back through port b and frees it
  task automatic read_symbol(int id);
    @(negedge clk);
    read_first = 1'b1;
    @(negedge clk);
    read_first = 1'b0;
    read_second = 1'b1;
    @(negedge clk);
    read_second = 1'b0;
    @(negedge clk);
    expect_equal(int'(read_data), int'({16'(id), 16'h0000}), "first sample read back");
    @(negedge clk);
    expect_equal(int'(read_data), int'({16'(id), 16'h0001}), "second sample read back");
    advance = 1'b1;
    @(negedge clk);
    advance = 1'b0;
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    // samples before the first marker are dropped, a packet there has tag 0
    symbol(1, 1'b0);
    symbol(2, 1'b0);
    config_word(32'h3000_0010, 1'b1, 1'b1);
    words.push_back('{3'b001, 1'b1, 32'hdead_0001});
    drain(100);
    expect_equal(held_words, 0, "words held before the marker");
    expect_equal(locked, 0, "locked before the marker");

    // lock, then a stray second and a repeated first are dropped
    symbol(10, 1'b1);
    symbol(11, 1'b0);
    words.push_back('{3'b000, 1'b1, 32'hbad0_0001});
    words.push_back('{3'b000, 1'b0, {16'd12, 16'h0000}});
    words.push_back('{3'b000, 1'b0, 32'hbad0_0000});
    words.push_back('{3'b000, 1'b1, {16'd12, 16'h0001}});
    config_word(32'h3000_0011, 1'b1, 1'b1);
    drain(100);
    expect_equal(locked, 1, "locked on the marker");
    expect_equal(held_words, 6, "three symbols held");
    read_symbol(10);
    read_symbol(11);
    read_symbol(12);
    expect_equal(config_words, 2, "configuration words passed on");
    expect_equal(tags[0], 0, "tag before the marker");
    expect_equal(tags[1], 3, "tag after three symbols");
    expect_equal(betweens[0], 0, "no second due before the marker");
    expect_equal(betweens[1], 0, "no second due after a whole symbol");

    // a word between the two samples of a symbol
    words.push_back('{3'b000, 1'b0, {16'd13, 16'h0000}});
    config_word(32'h3000_0012, 1'b1, 1'b1);
    words.push_back('{3'b000, 1'b1, {16'd13, 16'h0001}});
    drain(100);
    read_symbol(13);
    expect_equal(config_words, 3, "word between the samples passed on");
    expect_equal(tags[2], 4, "tag between the samples");
    expect_equal(betweens[2], 1, "second due between the samples");

    // full buffer: ready falls with 254 words held, counting the input register
    transfers = 0;
    for (int i = 0; i < 140; i++)
      symbol(100 + i, 1'b0);
    drain(400);
    expect_equal(tready, 0, "not ready with a full buffer");
    expect_equal(held_words, 255, "words held at the limit, one more than 254");
    expect_equal(held_words, transfers, "every transfer stored");
    read_symbol(100);
    repeat (3) @(posedge clk);
    if (tready !== 1'b1 && held_words < 9'd254) begin
      $display("ERROR ready did not return after a read");
      errors++;
    end
    clear = 1'b1;
    @(posedge clk);
    #1 clear = 1'b0;
    words.delete();
    repeat (3) @(posedge clk);
    expect_equal(held_words, 0, "clear empties the buffer");
    expect_equal(locked, 0, "clear restarts the search");

    // queue: ready falls while 7 actions are pending, so the queue fills exactly
    symbol(0, 1'b1);
    drain(20);
    queue_drains = 1'b0;
    queued = 6;
    config_words = 0;
    for (int i = 0; i < 4; i++)
      config_word(32'h3000_0000 + i, 1'b1, 1'b1);
    drain(20);
    expect_equal(config_words, 2, "two words taken with six actions queued");
    expect_equal(queued, 8, "queue full");
    expect_equal(tready, 0, "not ready with a full queue");
    queue_drains = 1'b1;
    drain(20);
    expect_equal(config_words, 4, "rest taken once the queue drains");

    // realign: a branch more than 64 symbols ahead of one still searching
    others_locked = 1'b0;
    fork
      begin
        repeat (800) begin
          @(posedge clk);
          if (restart)
            restarts++;
        end
      end
      begin
        for (int i = 1; i < 65; i++)
          symbol(i, 1'b0);
        drain(400);
        expect_equal(restarts, 0, "no restart up to symbol 64");
        expect_equal(held_words, 130, "symbols 0 to 64 held");
        symbol(65, 1'b0);
        drain(20);
        expect_equal(restarts, 1, "restart at the first sample of symbol 65");
        expect_equal(locked, 0, "searching after the restart");
        expect_equal(held_words, 0, "stored samples discarded");
        symbol(66, 1'b1);
        drain(20);
        expect_equal(locked, 1, "locked again on the next marker");
        expect_equal(held_words, 2, "only the new symbol held");
      end
    join_any

    if (errors == 0)
      $display("TEST PASS branch_ingress");
    else
      $display("TEST FAIL branch_ingress: %0d errors", errors);
    $finish;
  end

endmodule
