module sahand_eq_tb;
  import bench_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int ID_TIMEOUT = 4000;
  localparam int MBIST_DONE = 4614;
  localparam int MBIST_EXIT = 7;
  localparam int MBIST_DRAIN = 2048;
  localparam int MBIST_DRAIN_EXIT = 5;
  localparam int DRAIN_STOP = 300;
  localparam int SETTLED = 100000;
  localparam int LATE_CYCLES = 230;
  localparam int STEADY_SKIP = 4;

  real period_ns = 6.944;
  string test = "";
  string case_root = "tests/cases";
  string case_folder = "";

  // clock and cycle count
  logic clk = 1'b0;
  int cycle = 0;
  int deadline = 100000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic [31:0] tdata [4];
  logic        tvalid [4];
  logic        tlast [4];
  logic [2:0]  tuser [4];
  logic        tready [4];
  logic [63:0] out_tdata;
  logic        out_tvalid;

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

  // reset and memory BIST windows
  // the counts hold the run of equal samples of rst_n and mbist_en up to the previous edge.
  // tready and out_tvalid are checked low from the edge after rst_n is first sampled low to
  // the edge after it is sampled high, and from the third edge that samples mbist_en high
  // to the seventh that samples it low, or the fifth when it fell during the drain. Every
  // tready must be high at the edge after either.
  int   reset_low = 0;
  int   reset_high = SETTLED;
  int   mbist_high = 0;
  int   mbist_low = SETTLED;
  int   mbist_exit = MBIST_EXIT;
  logic reset_acted = 1'b0;
  logic blocked;
  logic ready_due;
  logic active;

  assign blocked = reset_low > 0 || reset_high == 1 || mbist_high >= 2 || (mbist_low > 0 && mbist_low < mbist_exit);
  assign ready_due = reset_high == 2 || mbist_low == mbist_exit;
  assign active = reset_acted || reset_low >= 2;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      reset_low <= 0;
      reset_high <= reset_high < SETTLED ? reset_high + 1 : SETTLED;
    end else begin
      reset_low <= reset_low < SETTLED ? reset_low + 1 : SETTLED;
      reset_high <= 0;
    end
    if (mbist_en === 1'b1) begin
      mbist_high <= mbist_high < SETTLED ? mbist_high + 1 : SETTLED;
      mbist_low <= 0;
    end else begin
      mbist_high <= 0;
      mbist_low <= mbist_low < SETTLED ? mbist_low + 1 : SETTLED;
      if (mbist_high > 0)
        mbist_exit <= mbist_high < MBIST_DRAIN ? MBIST_DRAIN_EXIT : MBIST_EXIT;
    end
    if (reset_low >= 2)
      reset_acted <= 1'b1;
  end

  // memory BIST outputs
  // With a stuck cell armed for the pass, mbist_fail may rise at the failing read and must be high
  // with mbist_done.
  logic fault_armed = 1'b0;

  always @(posedge clk)
    if (active) begin
      if ($isunknown({mbist_done, mbist_fail}))
        bench_error("mbist_done or mbist_fail is unknown after reset");
      else if (mbist_fail && !(fault_armed && (mbist_high > 0 || mbist_low < MBIST_EXIT)))
        bench_error("memory BIST reports a fault");
      else if (fault_armed && mbist_done && !mbist_fail)
        bench_error("memory BIST did not report the stuck cell armed for this pass");
      else if (mbist_done && (reset_low > 0 || mbist_low >= MBIST_EXIT))
        bench_error("mbist_done is high outside memory BIST");
      else if (mbist_high > 0 && mbist_done != (mbist_high >= MBIST_DONE))
        bench_error($sformatf("mbist_done is %b at edge %0d of memory BIST, expected high from edge %0d",
                              mbist_done, mbist_high + 1, MBIST_DONE + 1));
    end

  // branch sources
  logic enable [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic restart = 1'b1;
  logic paced = 1'b0;
  int   half_slot = SLOT_TIMES_LANES / 2;
  int   search_samples = 0;
  logic hold;
  int   late_symbol = -1;
  int   completed [4];
  logic in_packet [4];
  logic done [4];

  branch_source #(.BRANCH(0)) source0 (
    .clk (clk), .enable (enable[0]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .search_samples (search_samples), .hold (hold), .late_symbol (late_symbol),
    .late_cycles (LATE_CYCLES), .tdata (tdata[0]), .tvalid (tvalid[0]), .tlast (tlast[0]), .tuser (tuser[0]), .tready (tready[0]),
    .completed (completed[0]), .in_packet (in_packet[0]), .done (done[0])
  );

  branch_source #(.BRANCH(1)) source1 (
    .clk (clk), .enable (enable[1]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .search_samples (search_samples), .hold (hold), .late_symbol (late_symbol),
    .late_cycles (LATE_CYCLES), .tdata (tdata[1]), .tvalid (tvalid[1]), .tlast (tlast[1]), .tuser (tuser[1]), .tready (tready[1]),
    .completed (completed[1]), .in_packet (in_packet[1]), .done (done[1])
  );

  branch_source #(.BRANCH(2)) source2 (
    .clk (clk), .enable (enable[2]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .search_samples (search_samples), .hold (hold), .late_symbol (late_symbol),
    .late_cycles (LATE_CYCLES), .tdata (tdata[2]), .tvalid (tvalid[2]), .tlast (tlast[2]), .tuser (tuser[2]), .tready (tready[2]),
    .completed (completed[2]), .in_packet (in_packet[2]), .done (done[2])
  );

  branch_source #(.BRANCH(3)) source3 (
    .clk (clk), .enable (enable[3]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .search_samples (search_samples), .hold (hold), .late_symbol (late_symbol),
    .late_cycles (LATE_CYCLES), .tdata (tdata[3]), .tvalid (tvalid[3]), .tlast (tlast[3]), .tuser (tuser[3]), .tready (tready[3]),
    .completed (completed[3]), .in_packet (in_packet[3]), .done (done[3])
  );

  // An initial configuration packet ahead of the first sample on branch 0 is taken before the
  // slots start, so that it cannot push the first sample of symbol 0 onto its second.
  assign hold = paced && source0.leading_packet && source0.index < source0.first_sample;

  // stream rules at the north edge
  for (genvar b = 0; b < 4; b++) begin : north
    axis_rules #(.BRANCH(b)) rules (
      .clk (clk), .active (active), .blocked (blocked), .ready_due (ready_due), .restart (restart),
      .tdata (tdata[b]), .tvalid (tvalid[b]), .tlast (tlast[b]), .tuser (tuser[b]), .tready (tready[b])
    );
  end

  // output stream
  // The sources count each branch's symbols from its first lock, and the checker gets the engine's
  // count, which starts again at the lock that follows a realignment.
  logic latency_enable = 1'b0;
  int   relock_symbol [4] = '{0, 0, 0, 0};
  int   engine_completed [4];

  for (genvar b = 0; b < 4; b++) begin : engine_count
    assign engine_completed[b] = completed[b] > relock_symbol[b] ? completed[b] - relock_symbol[b] : 0;
  end

  output_checker monitor (
    .clk (clk), .cycle (cycle), .active (active), .blocked (blocked), .restart (restart),
    .latency_enable (latency_enable), .completed (engine_completed),
    .out_tdata (out_tdata), .out_tvalid (out_tvalid)
  );

  // run end
  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%0d errors in run %s", errors, test);
    end
    $finish;
  endfunction

  function automatic void abort(string reason);
    bench_error(reason);
    finish_run();
  endfunction

  always @(posedge clk)
    if (cycle > deadline)
      abort($sformatf("watchdog at cycle %0d: %0d of %0d symbol beats, %0d of %0d status beats", cycle,
                      monitor.symbols_seen, monitor.symbols_expected, monitor.status_seen, monitor.status_expected));

  always @(posedge clk)
    if (errors >= MAX_ERRORS)
      abort("too many errors");

  // case files
  logic [31:0] counts [8];

  function automatic void load_case(string folder);
    int search;
    for (int i = 0; i < 8; i++)
      counts[i] = '1;
    if (!file_exists({folder, "/counts.hex"})) begin
      abort($sformatf("case file %s/counts.hex is missing", folder));
      return;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    foreach (counts[i])
      if (counts[i] === '1)
        bench_error($sformatf("%s/counts.hex has fewer than 8 lines", folder));
    for (int b = 0; b < 4; b++)
      if (!file_exists($sformatf("%s/br%0d.hex", folder, b)) && counts[b] != 0)
        abort($sformatf("case file %s/br%0d.hex is missing", folder, b));
    if (!file_exists({folder, "/expect_symbols.hex"}) && counts[4] != 0)
      abort($sformatf("case file %s/expect_symbols.hex is missing", folder));
    if (!file_exists({folder, "/expect_status.hex"}) && counts[5] != 0)
      abort($sformatf("case file %s/expect_status.hex is missing", folder));
    source0.load({folder, "/br0.hex"}, counts[0]);
    source1.load({folder, "/br1.hex"}, counts[1]);
    source2.load({folder, "/br2.hex"}, counts[2]);
    source3.load({folder, "/br3.hex"}, counts[3]);
    monitor.load(folder, counts[4], counts[5]);

    // search samples that every branch drops
    search = source0.lock_sample;
    if (source1.lock_sample < search)
      search = source1.lock_sample;
    if (source2.lock_sample < search)
      search = source2.lock_sample;
    if (source3.lock_sample < search)
      search = source3.lock_sample;
    search_samples = search > 0 ? search : 0;
    find_relocks();
  endfunction

  // realignment
  // At one symbol a slot, sample j of every branch is due in the same cycle and a configuration word
  // takes no sample time, so sample numbers order the locks and realignments. With the input always
  // valid each configuration word puts branch 0 one word further behind, which this ignores.
  localparam int NEVER = MAX_BEATS;
  int lock_sample [4];
  int all_locked = 0;

  function automatic void beat_at(int b, int i, output logic [35:0] beat, output int sample, output int symbol);
    case (b)
      0: begin beat = source0.beats[i]; sample = source0.sample_number[i]; symbol = source0.symbol_number[i]; end
      1: begin beat = source1.beats[i]; sample = source1.sample_number[i]; symbol = source1.symbol_number[i]; end
      2: begin beat = source2.beats[i]; sample = source2.sample_number[i]; symbol = source2.symbol_number[i]; end
      default: begin beat = source3.beats[i]; sample = source3.sample_number[i]; symbol = source3.symbol_number[i]; end
    endcase
  endfunction

  function automatic void find_relocks();
    int beats [4] = '{source0.count, source1.count, source2.count, source3.count};
    int first_lock [4] = '{source0.lock_sample, source1.lock_sample, source2.lock_sample, source3.lock_sample};
    bit changed = 1;
    for (int b = 0; b < 4; b++) begin
      lock_sample[b] = first_lock[b] < 0 ? NEVER : first_lock[b];
      relock_symbol[b] = 0;
    end

    for (int pass = 0; changed && pass < 8; pass++) begin
      changed = 0;
      for (int b = 0; b < 4; b++) begin
        int others = -1;
        int trigger = -1;
        int trigger_sample;
        logic [35:0] beat;
        int sample;
        int symbol;
        for (int o = 0; o < 4; o++)
          if (o != b && lock_sample[o] > others)
            others = lock_sample[o];
        if (lock_sample[b] == NEVER)
          continue;

        // first sample of symbol 65 since the last lock, and whether another branch still waits then
        for (int i = 0; i < beats[b] && trigger < 0; i++) begin
          beat_at(b, i, beat, sample, symbol);
          if (sample >= 0 && !is_last(beat) && symbol == relock_symbol[b] + 65)
            trigger = i;
        end
        if (trigger < 0)
          continue;
        beat_at(b, trigger, beat, trigger_sample, symbol);
        if (trigger_sample > others)
          continue;

        lock_sample[b] = NEVER;
        for (int i = trigger; i < beats[b]; i++) begin
          beat_at(b, i, beat, sample, symbol);
          if (sample >= 0 && beat[33] && !is_last(beat)) begin
            if (symbol < 0)
              abort($sformatf("branch %0d locks again on sample %0d, which the bench numbers out of turn", b, sample));
            lock_sample[b] = sample;
            relock_symbol[b] = symbol;
            break;
          end
        end
        $display("BENCH branch %0d is realigned at its sample %0d and locks again at sample %0d (symbol %0d of its first lock)",
                 b, trigger_sample, lock_sample[b], relock_symbol[b]);
        changed = 1;
      end
    end

    all_locked = 0;
    for (int b = 0; b < 4; b++)
      if (lock_sample[b] > all_locked)
        all_locked = lock_sample[b];
  endfunction

  // tag each of the case's status requests for the ordering rule
  // A request sent before every branch is locked is due ahead of symbol 0. Later ones count branch 0's
  // symbols from its last lock.
  function automatic int following_sample(int i);
    int samples = 0;
    for (int j = 0; j < source0.count; j++)
      if (source0.sample_number[j] >= 0) begin
        if (j >= i)
          return source0.sample_number[j];
        samples++;
      end
    return samples;
  endfunction

  function automatic void tag_status_requests();
    int requests = 0;
    for (int i = source0.bench_words; i < source0.case_end; i++)
      if (is_status_request(source0.beats[i])) begin
        monitor.set_tag(requests, following_sample(i) <= all_locked ? 0 : source0.tag_number[i] - relock_symbol[0]);
        requests++;
      end
    if (requests != monitor.status_expected)
      bench_error($sformatf("branch 0 holds %0d status requests, expect_status.hex %0d beats",
                            requests, monitor.status_expected));
  endfunction

  function automatic int longest_branch();
    int beats = 0;
    for (int b = 0; b < 4; b++)
      if (counts[b] > beats)
        beats = counts[b];
    return beats;
  endfunction

  function automatic void set_deadline();
    deadline = cycle + 20000 + 4 * half_slot * (longest_branch() + 8) + 4 * half_slot * counts[4];
  endfunction

  // scenario steps
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic release_reset();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic restart_sources();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic set_enables(logic value);
    for (int b = 0; b < 4; b++)
      enable[b] = value;
  endtask

  // stop once every beat is in, or when the output has been quiet for four slots after the input ended
  task automatic wait_for_end();
    int quiet = 0;
    int beats = 0;
    int stalled = 0;
    int moves = 0;
    while (!(done[0] && done[1] && done[2] && done[3]) || (!monitor.all_seen() && quiet < 8 * half_slot)) begin
      @(negedge clk);
      quiet = monitor.symbols_seen + monitor.status_seen == beats ? quiet + 1 : 0;
      beats = monitor.symbols_seen + monitor.status_seen;
      stalled = source0.index + source1.index + source2.index + source3.index + beats == moves ? stalled + 1 : 0;
      moves = source0.index + source1.index + source2.index + source3.index + beats;
      if (stalled > 16 * half_slot)
        abort($sformatf("no transfer and no output beat for %0d cycles: %0d of %0d symbol beats, %0d of %0d status beats",
                        stalled, monitor.symbols_seen, monitor.symbols_expected, monitor.status_seen,
                        monitor.status_expected));
    end
    // two more slots, so that a late extra beat is still seen
    wait_cycles(4 * half_slot);
    monitor.check_counts();
    if (monitor.id_request)
      bench_error("no status beat answered the ID request");
  endtask

  // every branch offers a beat in every cycle
  task automatic run_unpaced(bit workload);
    load_case(case_folder);
    source0.add_id_request();
    monitor.expect_id();
    tag_status_requests();
    if (workload) begin
      load_schedule();
      check_stimulus();
      request_readbacks();
    end
    set_enables(1'b1);
    wait_cycles(RESET_CYCLES);
    release_reset();
    learn_lanes();
    set_deadline();
    wait_for_end();
    if (!workload)
      return;
    if (monitor.symbols_seen < STEADY_SKIP + 2)
      bench_error("too few symbol beats to measure throughput");
    monitor.check_intervals(STEADY_SKIP, schedule[0]);
    check_enables();
    check_readbacks();
    if (errors == 0) begin
      $display("FIGURE symbol_cycles %0.2f", monitor.symbol_interval(STEADY_SKIP));
      $display("FIGURE lanes %0d", monitor.id_lanes);
    end
  endtask

  // power workload
  // The workload is defined by its input and its configuration, since no port shows a MAC issue:
  // full-scale samples on every branch, rescue disabled and adaptation enabled, no rescue taken,
  // and every symbol as long as the schedule, so that each one runs the whole program back to back.
  logic [31:0] schedule [17];

  function automatic void load_schedule();
    string path = {case_root, "/schedule.hex"};
    for (int i = 0; i < 17; i++)
      schedule[i] = '1;
    if (!file_exists(path)) begin
      abort($sformatf("case file %s is missing", path));
      return;
    end
    $readmemh(path, schedule);
    foreach (schedule[i])
      if (schedule[i] === '1)
        abort($sformatf("%s has fewer than 17 lines", path));
  endfunction

  function automatic void check_levels(int branch, int peak [2], int mean [2]);
    if (peak[0] != FULL_SCALE || peak[1] != FULL_SCALE || mean[0] < FULL_SCALE_MEAN || mean[1] < FULL_SCALE_MEAN)
      bench_error($sformatf("branch %0d is not at full scale: I and Q reach %0d and %0d with mean magnitudes %0d and %0d, the workload needs %0d and at least %0d",
                            branch, peak[0], peak[1], mean[0], mean[1], FULL_SCALE, FULL_SCALE_MEAN));
  endfunction

  function automatic void check_stimulus();
    int peak [2];
    int mean [2];
    source0.sample_levels(peak, mean);
    check_levels(0, peak, mean);
    source1.sample_levels(peak, mean);
    check_levels(1, peak, mean);
    source2.sample_levels(peak, mean);
    check_levels(2, peak, mean);
    source3.sample_levels(peak, mean);
    check_levels(3, peak, mean);
  endfunction

  // state bank enables at each symbol beat, taken at the falling edge after it
  int bank_count [MAX_SYMBOLS][8];
  int beats_counted = 0;

  always @(negedge clk)
    if (monitor.symbols_seen > beats_counted && beats_counted < MAX_SYMBOLS) begin
      for (int bank = 0; bank < 8; bank++)
        bank_count[beats_counted][bank] = bank_enables(bank);
      beats_counted++;
    end

  // The roles alternate, so two consecutive symbols take the enables of both roles.
  function automatic void check_enables();
    if (beats_counted < STEADY_SKIP + 3)
      bench_error("too few symbol beats to check the bank enables");
    for (int bank = 0; bank < 8; bank++) begin
      int expected = schedule[1 + bank] + schedule[9 + bank];
      if (bank_count[0][bank] < 0) begin
        bench_error($sformatf("no SRAM model counts the enables of state bank %0d", bank));
        continue;
      end
      for (int i = STEADY_SKIP + 2; i < beats_counted; i++)
        if (bank_count[i][bank] - bank_count[i - 2][bank] != expected) begin
          bench_error($sformatf("state bank %0d took %0d enables between symbol beats %0d and %0d, the schedule gives %0d",
                                bank, bank_count[i][bank] - bank_count[i - 2][bank], i - 2, i, expected));
          break;
        end
    end
  endfunction

  function automatic void request_readbacks();
    source0.add_readback(REG_CONTROL);
    monitor.expect_readback(REG_CONTROL);
    source0.add_readback(REG_RESCUES);
    monitor.expect_readback(REG_RESCUES);
    source0.add_readback(REG_SYMBOLS);
    monitor.expect_readback(REG_SYMBOLS);
  endfunction

  function automatic void check_readbacks();
    if (monitor.readbacks_seen < 3)
      return;
    if (monitor.readback_value[0][0] !== 1'b0)
      bench_error($sformatf("the power workload ran with rescue enabled (CONTROL = %h)", monitor.readback_value[0]));
    if (monitor.readback_value[0][1] !== 1'b1)
      bench_error($sformatf("the power workload ran with adaptation disabled (CONTROL = %h)", monitor.readback_value[0]));
    if (monitor.readback_value[1] !== '0)
      bench_error($sformatf("RESCUES reads %0d after the power workload, expected 0", monitor.readback_value[1]));
    if (monitor.rescue_flags != 0)
      bench_error($sformatf("%0d symbol beats of the power workload carry the rescue flag", monitor.rescue_flags));
    if (monitor.readback_value[2] != 48'(monitor.symbols_expected))
      bench_error($sformatf("SYMBOLS reads %0d after the power workload, expected %0d", monitor.readback_value[2],
                            monitor.symbols_expected));
  endfunction

  // the slot, and with it every time-out, follows the lane count in the answer to the ID request
  task automatic learn_lanes();
    int waited = 0;
    while (!monitor.id_seen && waited < ID_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!monitor.id_seen)
      abort("no status beat answered the ID request");
    if (monitor.id_lanes < 1 || monitor.id_lanes > 2)
      abort($sformatf("the ID register gives %0d lanes", monitor.id_lanes));
    half_slot = SLOT_TIMES_LANES / monitor.id_lanes / 2;
    $display("BENCH lanes %0d, symbol slot %0d cycles", monitor.id_lanes, 2 * half_slot);
  endtask

  // from reset, through the ID request, to a loaded case at one symbol a slot
  task automatic start_paced(string folder);
    source0.clear();
    source0.add_id_request();
    monitor.expect_id();
    enable[0] = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_reset();
    learn_lanes();

    load_case(folder);
    tag_status_requests();
    set_enables(1'b1);
    paced = 1'b1;
    restart_sources();
    set_deadline();
  endtask

  task automatic report_latency();
    if (monitor.latency_count == 0)
      bench_error("no symbol latency was measured");
    else
      $display("FIGURE latency_cycles %0d", monitor.worst_latency);
    if (monitor.latency_misses > 0)
      $display("BENCH %0d of %0d symbols over the latency limit", monitor.latency_misses, monitor.latency_count);
  endtask

  task automatic run_paced();
    latency_enable = 1'b1;
    start_paced(case_folder);
    wait_for_end();
    report_latency();
  endtask

  // one symbol late, just ahead of a configuration packet
  task automatic run_late_config();
    int packet_symbol;
    latency_enable = 1'b1;
    start_paced(case_folder);
    packet_symbol = source0.first_packet_symbol();
    if (packet_symbol < 1)
      abort("the case holds no configuration packet after symbol 0");
    late_symbol = packet_symbol - 1;
    $display("BENCH symbol %0d is %0d cycles late, ahead of a packet for symbol %0d", late_symbol, LATE_CYCLES, packet_symbol);
    wait_for_end();
    report_latency();
  endtask

  // reset in mid-traffic, while branch 0 is inside a configuration packet, then memory BIST
  // stopped in its drain
  task automatic run_reset();
    int reset_symbol;
    latency_enable = 1'b1;
    start_paced({case_folder, "/before"});
    reset_symbol = counts[6];
    if (reset_symbol < 1)
      abort("before/counts.hex gives no symbol for the reset");

    while (monitor.symbols_seen < reset_symbol || !in_packet[0]) begin
      if (done[0] && !in_packet[0])
        abort($sformatf("branch 0 of before/ is in no configuration packet after symbol beat %0d", reset_symbol));
      @(negedge clk);
    end
    wait_cycles(3);
    $display("BENCH reset at cycle %0d, after %0d symbol beats and %0d status beats, in a configuration packet",
             cycle, monitor.symbols_seen, monitor.status_seen);

    // one cycle of reset, the shortest the block must accept, with after/ offered from it on
    rst_n = 1'b0;
    load_case({case_folder, "/after"});
    tag_status_requests();
    release_reset();
    set_deadline();
    wait_for_end();

    // after/ ends on the first sample of a symbol, so the engine waits for its second when memory
    // BIST starts; BIST then stops in its drain, and drain/ is offered from the cycle after the fall
    $display("BENCH memory BIST at cycle %0d, after %0d symbol beats of after/, stopped after %0d edges",
             cycle, monitor.symbols_seen, DRAIN_STOP);
    mbist_en = 1'b1;
    wait_cycles(DRAIN_STOP);
    mbist_en = 1'b0;
    load_case({case_folder, "/drain"});
    tag_status_requests();
    restart_sources();
    set_deadline();
    wait_for_end();
    report_latency();
  endtask

  // memory BIST left after the given number of edges, with no new beats offered
  task automatic stop_bist(int edges);
    set_enables(1'b1);
    mbist_en = 1'b1;
    restart_sources();
    wait_cycles(edges - 1);
    set_enables(1'b0);
    mbist_en = 1'b0;
    wait_cycles(2 * MBIST_EXIT);
    $display("BENCH memory BIST stopped after %0d cycles", edges);
  endtask

  // One full memory BIST a key of +bist_faults in each of +bist_rounds rounds, each with a stuck
  // cell in the macro that the key names and in another byte each round, then one without. The
  // SRAM models count their own passes, so these come first.
  function automatic int fault_keys(string list);
    int keys = list.len() > 0;
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        keys++;
    return keys;
  endfunction

  task automatic fault_passes();
    string list = "";
    int rounds = 1;
    int passes;
    void'($value$plusargs("bist_faults=%s", list));
    void'($value$plusargs("bist_rounds=%d", rounds));
    passes = fault_keys(list) * rounds;
    set_enables(1'b0);
    for (int pass = 1; pass <= passes + 1; pass++) begin
      int waited = 0;
      fault_armed = pass <= passes;
      mbist_en = 1'b1;
      while (mbist_done !== 1'b1 && waited < 2 * MBIST_DONE) begin
        @(negedge clk);
        waited++;
      end
      if (mbist_done !== 1'b1)
        abort($sformatf("mbist_done did not rise in %0d cycles", 2 * MBIST_DONE));
      @(negedge clk);
      $display("BENCH memory BIST pass %0d of %0d: mbist_fail %b, stuck cell %0s", pass, passes + 1, mbist_fail,
               fault_armed ? "armed" : "not armed");
      mbist_en = 1'b0;
      wait_cycles(2 * MBIST_EXIT);
      fault_armed = 1'b0;
    end
  endtask

  // memory BIST stopped in its drain and as its march begins, then a full one, then traffic in
  // the first cycle after it
  task automatic run_bist();
    int waited = 0;
    latency_enable = 1'b1;
    start_paced(case_folder);
    fault_passes();

    // the second stop falls at the edge that changes the SRAMs to their BIST ports
    stop_bist(MBIST_DRAIN / 2);
    stop_bist(MBIST_DRAIN);

    set_enables(1'b1);
    mbist_en = 1'b1;
    restart_sources();
    while (mbist_done !== 1'b1 && waited < 2 * MBIST_DONE) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1)
      abort($sformatf("mbist_done did not rise in %0d cycles", 2 * MBIST_DONE));
    $display("BENCH memory BIST done after %0d cycles", waited);

    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    mbist_en = 1'b0;
    set_deadline();
    wait_for_end();
    report_latency();
  endtask

  `include "case_roots.svh"

  initial begin
    for (int b = 0; b < 4; b++)
      enable[b] = 1'b0;
    void'($value$plusargs("cases=%s", case_root));
    split_case_roots();
    if (!$value$plusargs("test=%s", test))
      test = "";
    case_folder = {case_root, "/", test};

    case (test)
      "virus":
        run_unpaced(1'b1);
      "skew_realign":
        run_unpaced(1'b0);
      "paced", "qam16", "rescue", "opposite_sums", "status", "reciprocal":
        run_paced();
      "late_config":
        run_late_config();
      "reset":
        run_reset();
      "bist":
        run_bist();
      default:
        abort($sformatf("unknown test '%s'", test));
    endcase
    run_later_roots();

    $display("BENCH %s: %0d symbol beats, %0d status beats", test, monitor.symbols_seen, monitor.status_seen);
    finish_run();
  end

endmodule
