  // case roots after the first in +cases=ROOT,ROOT,...
  string later_roots [$];

  function automatic void split_case_roots();
    string list = case_root;
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (start == 0)
          case_root = list.substr(0, i - 1);
        else
          later_roots.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // register access at the first edge after a reset or memory BIST
  // ready_due marks the first edge at which every tready must be high again, so a register write
  // or status request header offered through the window is taken at exactly that edge.
  int windows_ended = 0;
  int first_accesses = 0;

  always @(posedge clk)
    if (active && ready_due) begin
      windows_ended++;
      if (tvalid[0] === 1'b1 && tready[0] === 1'b1 && tuser[0][2:1] === 2'b11
          && (tdata[0][31:28] == 4'd1 || tdata[0][31:28] == 4'd3))
        first_accesses++;
    end

  function automatic void report_root();
    $display("BENCH %s: %0d symbol beats, %0d with flag [2], %0d status beats", case_folder, monitor.symbols_seen,
             monitor.training_flags, monitor.status_seen);
  endfunction

  // Each later root starts from a reset of RESET_CYCLES with the bench's ID request, as the first
  // root does, and runs the same test on ROOT/TEST.
  task automatic run_later_roots();
    foreach (later_roots[i]) begin
      int windows = windows_ended;
      int accesses = first_accesses;
      report_root();
      set_enables(1'b0);
      paced = 1'b0;
      rst_n = 1'b0;
      case_root = later_roots[i];
      case_folder = {case_root, "/", test};
      $display("BENCH reset at cycle %0d for case root %s", cycle, case_root);

      case (test)
        "paced", "qam16", "rescue", "status":
          run_paced();
        "reset":
          run_reset();
        default:
          abort($sformatf("run '%s' takes one case root", test));
      endcase

      if (first_accesses - accesses != windows_ended - windows)
        bench_error($sformatf("%0d of %0d resets and memory BIST exits in %s had no register access at their first edge",
                              windows_ended - windows - (first_accesses - accesses), windows_ended - windows, case_root));
      else
        $display("BENCH %s: a register access at the first edge after each of %0d resets and memory BIST exits",
                 case_root, windows_ended - windows);
    end
    report_root();
  endtask
