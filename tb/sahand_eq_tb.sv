module sahand_eq_tb;
  import bench_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int ID_TIMEOUT = 4000;
  localparam int MBIST_TIMEOUT = 200000;
  localparam int DRAIN_CYCLES = 1600;
  localparam int LATE_CYCLES = 20;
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
  // rst_n and mbist_en are taken as registered once inside the block, so the first edge after
  // either is sampled active may still take a transfer. tready is checked from the second edge on.
  logic [1:0] reset_history = 2'b11;
  logic [1:0] mbist_history = 2'b00;
  logic       reset_acted = 1'b0;
  logic       blocked;
  logic       active;

  assign blocked = reset_history == 2'b00 || mbist_history == 2'b11;
  assign active = reset_acted || blocked;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_cycle <= cycle + 1;
    reset_history <= {reset_history[0], rst_n};
    mbist_history <= {mbist_history[0], mbist_en};
    if (reset_history == 2'b00)
      reset_acted <= 1'b1;
  end

  always @(posedge clk)
    if (active && $isunknown({mbist_done, mbist_fail}))
      bench_error("mbist_done or mbist_fail is unknown after reset");

  // branch sources
  logic enable [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic restart = 1'b1;
  logic paced = 1'b0;
  int   half_slot = 384;
  int   late_symbol = -1;
  int   pause_after = -1;
  int   completed [4];
  logic paused [4];
  logic done [4];

  branch_source #(.BRANCH(0)) source0 (
    .clk (clk), .enable (enable[0]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .late_symbol (late_symbol), .late_cycles (LATE_CYCLES), .pause_after (pause_after),
    .tdata (tdata[0]), .tvalid (tvalid[0]), .tlast (tlast[0]), .tuser (tuser[0]), .tready (tready[0]),
    .completed (completed[0]), .paused (paused[0]), .done (done[0])
  );

  branch_source #(.BRANCH(1)) source1 (
    .clk (clk), .enable (enable[1]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .late_symbol (late_symbol), .late_cycles (LATE_CYCLES), .pause_after (-1),
    .tdata (tdata[1]), .tvalid (tvalid[1]), .tlast (tlast[1]), .tuser (tuser[1]), .tready (tready[1]),
    .completed (completed[1]), .paused (paused[1]), .done (done[1])
  );

  branch_source #(.BRANCH(2)) source2 (
    .clk (clk), .enable (enable[2]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .late_symbol (late_symbol), .late_cycles (LATE_CYCLES), .pause_after (-1),
    .tdata (tdata[2]), .tvalid (tvalid[2]), .tlast (tlast[2]), .tuser (tuser[2]), .tready (tready[2]),
    .completed (completed[2]), .paused (paused[2]), .done (done[2])
  );

  branch_source #(.BRANCH(3)) source3 (
    .clk (clk), .enable (enable[3]), .restart (restart), .paced (paced), .half_slot (half_slot),
    .late_symbol (late_symbol), .late_cycles (LATE_CYCLES), .pause_after (-1),
    .tdata (tdata[3]), .tvalid (tvalid[3]), .tlast (tlast[3]), .tuser (tuser[3]), .tready (tready[3]),
    .completed (completed[3]), .paused (paused[3]), .done (done[3])
  );

  // stream rules at the north edge
  for (genvar b = 0; b < 4; b++) begin : north
    axis_rules #(.BRANCH(b)) rules (
      .clk (clk), .active (active), .blocked (blocked), .restart (restart),
      .tdata (tdata[b]), .tvalid (tvalid[b]), .tlast (tlast[b]), .tuser (tuser[b]), .tready (tready[b])
    );
  end

  // output stream
  logic latency_enable = 1'b0;

  output_checker monitor (
    .clk (clk), .cycle (cycle), .active (active), .blocked (blocked), .restart (restart),
    .latency_enable (latency_enable), .completed (completed),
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
    monitor.load(folder, counts[4], counts[5], counts[0]);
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

  // read LANES from the ID register and pace the branches by it
  task automatic measure_slot();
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

  // stop once every beat is in, or when the output has been quiet for four slots after the input ended
  task automatic wait_for_end();
    int quiet = 0;
    int beats = 0;
    while (!(done[0] && done[1] && done[2] && done[3]) || (!monitor.all_seen() && quiet < 8 * half_slot)) begin
      @(negedge clk);
      quiet = monitor.symbols_seen + monitor.status_seen == beats ? quiet + 1 : 0;
      beats = monitor.symbols_seen + monitor.status_seen;
    end
    wait_cycles(DRAIN_CYCLES);
    monitor.check_counts();
  endtask

  // always valid, for throughput and power
  task automatic run_virus();
    load_case(case_folder);
    set_enables(1'b1);
    wait_cycles(RESET_CYCLES);
    release_reset();
    set_deadline();
    wait_for_end();
    if (monitor.case_lanes < 0)
      bench_error("the case holds no status request of the ID register");
    if (monitor.symbols_seen < STEADY_SKIP + 2)
      bench_error("too few symbol beats to measure throughput");
    if (errors == 0) begin
      $display("FIGURE symbol_cycles %0.2f", monitor.symbol_interval(STEADY_SKIP));
      $display("FIGURE lanes %0d", monitor.case_lanes);
    end
  endtask

  // from reset, through the ID request, to a loaded case at one symbol a slot
  task automatic start_paced(string folder);
    source0.load_id_request();
    monitor.expect_id();
    enable[0] = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_reset();
    measure_slot();
    load_case(folder);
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

  // reset in mid-traffic, with branch 0 stopped inside a configuration packet
  task automatic run_reset();
    int reset_symbol;
    latency_enable = 1'b1;
    start_paced({case_folder, "/before"});
    reset_symbol = counts[6];
    if (reset_symbol < 1)
      abort("before/counts.hex gives no symbol for the reset");
    pause_after = reset_symbol;

    while (monitor.symbols_seen < reset_symbol || !paused[0]) begin
      if (done[0] && !paused[0])
        abort($sformatf("branch 0 of before/ holds no configuration packet after symbol %0d", reset_symbol - 1));
      @(negedge clk);
    end
    wait_cycles(3);
    $display("BENCH reset at cycle %0d, after %0d symbol beats and %0d status beats, with a packet in flight",
             cycle, monitor.symbols_seen, monitor.status_seen);
    rst_n = 1'b0;

    // sources keep a refused beat through the reset and change to after/ as it ends
    set_enables(1'b0);
    wait_cycles(RESET_CYCLES);
    pause_after = -1;
    load_case({case_folder, "/after"});
    set_enables(1'b1);
    release_reset();
    set_deadline();
    wait_for_end();
    report_latency();
  endtask

  // memory BIST, then traffic in the first cycle after it
  task automatic run_bist();
    int waited = 0;
    latency_enable = 1'b1;
    source0.load_id_request();
    monitor.expect_id();
    enable[0] = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_reset();
    measure_slot();

    load_case(case_folder);
    set_enables(1'b1);
    paced = 1'b1;
    mbist_en = 1'b1;
    restart_sources();
    deadline = cycle + MBIST_TIMEOUT + 1000;
    while (mbist_done !== 1'b1 && waited < MBIST_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1)
      abort($sformatf("mbist_done did not rise in %0d cycles", MBIST_TIMEOUT));
    if (mbist_fail !== 1'b0)
      bench_error("memory BIST reports a fault");
    $display("BENCH memory BIST done in %0d cycles", waited);

    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    mbist_en = 1'b0;
    set_deadline();
    wait_for_end();
    report_latency();
  endtask

  initial begin
    for (int b = 0; b < 4; b++)
      enable[b] = 1'b0;
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test))
      test = "";
    case_folder = {case_root, "/", test};

    case (test)
      "virus":
        run_virus();
      "paced", "qam16", "rescue", "opposite_sums", "status":
        run_paced();
      "skew_realign": begin
        // symbol numbers restart on the realigned branch, so latency is not measured here
        start_paced(case_folder);
        wait_for_end();
      end
      "late_config":
        run_late_config();
      "reset":
        run_reset();
      "bist":
        run_bist();
      default:
        abort($sformatf("unknown test '%s'", test));
    endcase

    $display("BENCH %s: %0d symbol beats, %0d status beats, %0d input beats", test,
             monitor.symbols_seen, monitor.status_seen, counts[0] + counts[1] + counts[2] + counts[3]);
    finish_run();
  end

endmodule
