module output_checker
  import bench_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        active,
  input  logic        blocked,
  input  logic        restart,
  input  logic        latency_enable,
  input  int          completed [4],
  input  logic [63:0] out_tdata,
  input  logic        out_tvalid
);

  logic [63:0] expect_symbols [MAX_SYMBOLS];
  logic [63:0] expect_status [MAX_STATUS];
  int status_tag [MAX_STATUS];
  int symbol_cycle [MAX_SYMBOLS];
  int complete_cycle [MAX_SYMBOLS];

  int symbols_expected = 0;
  int status_expected = 0;
  int symbols_seen = 0;
  int status_seen = 0;
  int symbols_complete = 0;
  int worst_latency = -1;
  int latency_count = 0;
  int latency_misses = 0;

  // status beats of the bench's own ID request
  bit id_request = 0;
  bit id_seen = 0;
  int id_lanes = 0;

  // answers to the bench's own status requests after the case
  localparam int MAX_READBACKS = 4;
  logic [11:0] readback_register [MAX_READBACKS];
  logic [47:0] readback_value [MAX_READBACKS];
  int readbacks_expected = 0;
  int readbacks_seen = 0;
  int rescue_flags = 0;
  int training_flags = 0;

  function automatic int read_table(string path, int expected, bit symbols);
    int found = 0;
    if (symbols) begin
      for (int i = 0; i < MAX_SYMBOLS; i++)
        expect_symbols[i] = OUT_EMPTY;
      if (file_exists(path))
        $readmemh(path, expect_symbols);
      while (found < MAX_SYMBOLS && expect_symbols[found] !== OUT_EMPTY)
        found++;
    end else begin
      for (int i = 0; i < MAX_STATUS; i++)
        expect_status[i] = OUT_EMPTY;
      if (file_exists(path))
        $readmemh(path, expect_status);
      while (found < MAX_STATUS && expect_status[found] !== OUT_EMPTY)
        found++;
    end
    if (found != expected)
      bench_error($sformatf("%s holds %0d beats, counts.hex gives %0d", path, found, expected));
    return found;
  endfunction

  function automatic void set_tag(int request, int symbol);
    if (request < MAX_STATUS)
      status_tag[request] = symbol;
  endfunction

  function automatic void load(string folder, int symbols, int status);
    symbols_expected = read_table({folder, "/expect_symbols.hex"}, symbols, 1);
    status_expected = read_table({folder, "/expect_status.hex"}, status, 0);
    symbols_seen = 0;
    status_seen = 0;
    symbols_complete = 0;
    readbacks_expected = 0;
    readbacks_seen = 0;
    rescue_flags = 0;
    training_flags = 0;
  endfunction

  function automatic void expect_readback(logic [11:0] register);
    if (readbacks_expected < MAX_READBACKS) begin
      readback_register[readbacks_expected] = register;
      readbacks_expected++;
    end
  endfunction

  // the next status beat answers the bench's own ID request
  function automatic void expect_id();
    id_request = 1;
    id_seen = 0;
  endfunction

  function automatic bit all_seen();
    return symbols_seen >= symbols_expected && status_seen >= status_expected && readbacks_seen >= readbacks_expected;
  endfunction

  // every beat arrived, none twice
  function automatic void check_counts();
    if (symbols_seen < symbols_expected)
      bench_error($sformatf("%0d of %0d symbol beats arrived", symbols_seen, symbols_expected));
    if (status_seen < status_expected)
      bench_error($sformatf("%0d of %0d status beats arrived", status_seen, status_expected));
    if (readbacks_seen < readbacks_expected)
      bench_error($sformatf("%0d of the bench's %0d status requests after the case were answered", readbacks_seen, readbacks_expected));
  endfunction

  // mean cycles between symbol beats, leaving out the first ones
  function automatic real symbol_interval(int skip);
    if (symbols_seen < skip + 2)
      return -1.0;
    return real'(symbol_cycle[symbols_seen - 1] - symbol_cycle[skip]) / real'(symbols_seen - 1 - skip);
  endfunction

  // every interval after the first ones equals the schedule's symbol length
  function automatic void check_intervals(int skip, int expected);
    int differ = 0;
    for (int i = skip + 1; i < symbols_seen && i < MAX_SYMBOLS; i++)
      if (symbol_cycle[i] - symbol_cycle[i - 1] != expected) begin
        if (differ == 0)
          bench_error($sformatf("symbol beats %0d and %0d are %0d cycles apart, the schedule gives %0d",
                                i - 1, i, symbol_cycle[i] - symbol_cycle[i - 1], expected));
        differ++;
      end
    if (differ > 1)
      $display("BENCH %0d symbol intervals differ from the schedule", differ);
  endfunction

  function automatic void symbol_beat(logic [63:0] beat);
    int latency;
    if (id_request)
      bench_error($sformatf("symbol beat %h ahead of the answer to the ID request", beat));
    if (symbols_seen < symbols_expected && beat[58] !== expect_symbols[symbols_seen][58])
      bench_error($sformatf("symbol beat %0d has flag [2] %b, expected %b", symbols_seen, beat[58],
                            expect_symbols[symbols_seen][58]));
    if (symbols_seen >= symbols_expected) begin
      bench_error($sformatf("symbol beat %0d (%h) beyond the %0d expected", symbols_seen, beat, symbols_expected));
    end else if (beat !== expect_symbols[symbols_seen]) begin
      bench_error($sformatf("symbol beat %0d is %h, expected %h", symbols_seen, beat, expect_symbols[symbols_seen]));
    end
    if (symbols_seen < MAX_SYMBOLS)
      symbol_cycle[symbols_seen] = cycle;
    if (beat[57])
      rescue_flags++;
    if (beat[58])
      training_flags++;
    if (latency_enable) begin
      if (symbols_seen >= symbols_complete) begin
        bench_error($sformatf("symbol beat %0d left before its last sample was taken", symbols_seen));
      end else begin
        // from the edge that takes the last sample to the edge that samples the beat
        latency = cycle + 1 - complete_cycle[symbols_seen];
        latency_count++;
        if (latency > worst_latency)
          worst_latency = latency;
        // only the first miss is an error, so that a slow design still runs to the end
        if (latency > LATENCY_LIMIT) begin
          if (latency_misses == 0)
            bench_error($sformatf("symbol beat %0d took %0d cycles, limit %0d", symbols_seen, latency, LATENCY_LIMIT));
          latency_misses++;
        end
      end
    end
    symbols_seen++;
  endfunction

  function automatic void status_beat(logic [63:0] beat);
    if (id_request) begin
      if (beat[63:60] !== TAG_STATUS || beat[59:48] !== REG_ID || beat[31:16] !== ID_MAGIC)
        bench_error($sformatf("status beat %h does not answer the ID request", beat));
      id_lanes = int'(beat[3:0]);
      id_seen = 1;
      id_request = 0;
      return;
    end
    if (status_seen >= status_expected && readbacks_seen < readbacks_expected) begin
      if (beat[63:60] !== TAG_STATUS || beat[59:48] !== readback_register[readbacks_seen])
        bench_error($sformatf("status beat %h does not answer the bench's request of register %h", beat,
                              readback_register[readbacks_seen]));
      if (symbols_seen != symbols_expected)
        bench_error($sformatf("the answer to the bench's request of register %h came after %0d of %0d symbol beats",
                              readback_register[readbacks_seen], symbols_seen, symbols_expected));
      readback_value[readbacks_seen] = beat[47:0];
      readbacks_seen++;
      return;
    end
    if (status_seen >= status_expected) begin
      bench_error($sformatf("status beat %0d (%h) beyond the %0d expected", status_seen, beat, status_expected));
    end else begin
      if (beat !== expect_status[status_seen])
        bench_error($sformatf("status beat %0d is %h, expected %h", status_seen, beat, expect_status[status_seen]));
      if (symbols_seen != status_tag[status_seen])
        bench_error($sformatf("status beat %0d for symbol %0d came after %0d symbol beats",
                              status_seen, status_tag[status_seen], symbols_seen));
    end
    status_seen++;
  endfunction

  always @(posedge clk) begin
    automatic int least = completed[0];

    // symbols whose last sample has been taken on every branch
    for (int b = 1; b < 4; b++)
      if (completed[b] < least)
        least = completed[b];
    if (restart)
      symbols_complete = 0;
    else
      while (symbols_complete < least && symbols_complete < MAX_SYMBOLS) begin
        complete_cycle[symbols_complete] = cycle;
        symbols_complete++;
      end

    if (active && $isunknown(out_tvalid))
      bench_error("out_tvalid is unknown after reset");
    if (active && blocked && out_tvalid === 1'b1)
      bench_error($sformatf("output beat %h in reset or memory BIST", out_tdata));

    if (active && out_tvalid === 1'b1) begin
      if (out_tdata[63:60] === TAG_SYMBOL)
        symbol_beat(out_tdata);
      else
        status_beat(out_tdata);
    end
  end

endmodule
