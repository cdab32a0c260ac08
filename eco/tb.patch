diff --git a/tb/case_roots.svh b/tb/case_roots.svh
new file mode 100644
index 0000000..a658c96
--- /dev/null
+++ b/tb/case_roots.svh
@@ -0,0 +1,67 @@
+  // case roots after the first in +cases=ROOT,ROOT,...
+  string later_roots [$];
+
+  function automatic void split_case_roots();
+    string list = case_root;
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (start == 0)
+          case_root = list.substr(0, i - 1);
+        else
+          later_roots.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // register access at the first edge after a reset or memory BIST
+  // ready_due marks the first edge at which every tready must be high again, so a register write
+  // or status request header offered through the window is taken at exactly that edge.
+  int windows_ended = 0;
+  int first_accesses = 0;
+
+  always @(posedge clk)
+    if (active && ready_due) begin
+      windows_ended++;
+      if (tvalid[0] === 1'b1 && tready[0] === 1'b1 && tuser[0][2:1] === 2'b11
+          && (tdata[0][31:28] == 4'd1 || tdata[0][31:28] == 4'd3))
+        first_accesses++;
+    end
+
+  function automatic void report_root();
+    $display("BENCH %s: %0d symbol beats, %0d with flag [2], %0d status beats", case_folder, monitor.symbols_seen,
+             monitor.training_flags, monitor.status_seen);
+  endfunction
+
+  // Each later root starts from a reset of RESET_CYCLES with the bench's ID request, as the first
+  // root does, and runs the same test on ROOT/TEST.
+  task automatic run_later_roots();
+    foreach (later_roots[i]) begin
+      int windows = windows_ended;
+      int accesses = first_accesses;
+      report_root();
+      set_enables(1'b0);
+      paced = 1'b0;
+      rst_n = 1'b0;
+      case_root = later_roots[i];
+      case_folder = {case_root, "/", test};
+      $display("BENCH reset at cycle %0d for case root %s", cycle, case_root);
+
+      case (test)
+        "paced", "qam16", "rescue", "status":
+          run_paced();
+        "reset":
+          run_reset();
+        default:
+          abort($sformatf("run '%s' takes one case root", test));
+      endcase
+
+      if (first_accesses - accesses != windows_ended - windows)
+        bench_error($sformatf("%0d of %0d resets and memory BIST exits in %s had no register access at their first edge",
+                              windows_ended - windows - (first_accesses - accesses), windows_ended - windows, case_root));
+      else
+        $display("BENCH %s: a register access at the first edge after each of %0d resets and memory BIST exits",
+                 case_root, windows_ended - windows);
+    end
+    report_root();
+  endtask
diff --git a/tb/output_checker.sv b/tb/output_checker.sv
index d6bb4a2..fce7aa4 100644
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -39,6 +39,7 @@ module output_checker
   int readbacks_expected = 0;
   int readbacks_seen = 0;
   int rescue_flags = 0;
+  int training_flags = 0;
 
   function automatic int read_table(string path, int expected, bit symbols);
     int found = 0;
@@ -76,6 +77,7 @@ module output_checker
     readbacks_expected = 0;
     readbacks_seen = 0;
     rescue_flags = 0;
+    training_flags = 0;
   endfunction
 
   function automatic void expect_readback(logic [11:0] register);
@@ -130,6 +132,9 @@ module output_checker
     int latency;
     if (id_request)
       bench_error($sformatf("symbol beat %h ahead of the answer to the ID request", beat));
+    if (symbols_seen < symbols_expected && beat[58] !== expect_symbols[symbols_seen][58])
+      bench_error($sformatf("symbol beat %0d has flag [2] %b, expected %b", symbols_seen, beat[58],
+                            expect_symbols[symbols_seen][58]));
     if (symbols_seen >= symbols_expected) begin
       bench_error($sformatf("symbol beat %0d (%h) beyond the %0d expected", symbols_seen, beat, symbols_expected));
     end else if (beat !== expect_symbols[symbols_seen]) begin
@@ -139,6 +144,8 @@ module output_checker
       symbol_cycle[symbols_seen] = cycle;
     if (beat[57])
       rescue_flags++;
+    if (beat[58])
+      training_flags++;
     if (latency_enable) begin
       if (symbols_seen >= symbols_complete) begin
         bench_error($sformatf("symbol beat %0d left before its last sample was taken", symbols_seen));
diff --git a/tb/sahand_eq_tb.sv b/tb/sahand_eq_tb.sv
index 856f174..0ac2753 100644
--- a/tb/sahand_eq_tb.sv
+++ b/tb/sahand_eq_tb.sv
@@ -650,10 +650,13 @@ module sahand_eq_tb;
     report_latency();
   endtask
 
+  `include "case_roots.svh"
+
   initial begin
     for (int b = 0; b < 4; b++)
       enable[b] = 1'b0;
     void'($value$plusargs("cases=%s", case_root));
+    split_case_roots();
     if (!$value$plusargs("test=%s", test))
       test = "";
     case_folder = {case_root, "/", test};
@@ -674,6 +677,7 @@ module sahand_eq_tb;
       default:
         abort($sformatf("unknown test '%s'", test));
     endcase
+    run_later_roots();
 
     $display("BENCH %s: %0d symbol beats, %0d status beats", test, monitor.symbols_seen, monitor.status_seen);
     finish_run();
