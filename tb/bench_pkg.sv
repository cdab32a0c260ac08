package bench_pkg;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_STATUS = 1024;
  localparam int MAX_ERRORS = 20;

  localparam int LATENCY_LIMIT = 33;
  localparam int SLOT_TIMES_LANES = 1536;

  localparam logic [3:0] TAG_SYMBOL = 4'd0;
  localparam logic [3:0] TAG_STATUS = 4'd1;
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_ID = 12'h010;
  localparam logic [11:0] REG_SYMBOLS = 12'h011;
  localparam logic [11:0] REG_RESCUES = 12'h012;
  localparam logic [15:0] ID_MAGIC = 16'h5A45;

  // power workload: every branch's I and Q reach -2^15, and their mean magnitude is at least
  // 0.45 of full scale, where uniform random samples give 0.5
  localparam int FULL_SCALE = 32768;
  localparam int FULL_SCALE_MEAN = 14746;

  // input beat: {tuser[2:0], tlast, tdata[31:0]}
  localparam logic [35:0] BEAT_EMPTY = '1;
  localparam logic [63:0] OUT_EMPTY = '1;

  // functional enables of each single-port SRAM, counted by its model under its reduced instance name
  int sram_enables [string];

  int errors = 0;
  string first_error = "";
  int clock_cycle = 0;

  function automatic void bench_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", clock_cycle, message);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit is_config(logic [35:0] beat);
    return beat[34];
  endfunction

  function automatic bit is_last(logic [35:0] beat);
    return beat[32];
  endfunction

  // enables of state bank k, from the one model whose name holds "bank" and k; -1 if not exactly one
  function automatic int bank_enables(int bank);
    string key = $sformatf("bank%0d", bank);
    int found = 0;
    int count = -1;
    foreach (sram_enables[name])
      for (int i = 0; i + key.len() <= name.len(); i++)
        if (name.substr(i, i + key.len() - 1) == key) begin
          found++;
          count = sram_enables[name];
          break;
        end
    return found == 1 ? count : -1;
  endfunction

  function automatic logic [35:0] status_request(logic [11:0] register);
    return {3'b110, 1'b1, 4'd3, 12'd0, 16'(register)};
  endfunction

  function automatic bit is_status_request(logic [35:0] beat);
    return beat[34] && beat[35] && beat[31:28] == 4'd3;
  endfunction

endpackage
