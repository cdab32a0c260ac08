`timescale 1ns/1ps

module activity_window;
  string file_name;
  int from_cycle;
  int cycles;

  initial begin
    if (!$value$plusargs("dump_file=%s", file_name) || !$value$plusargs("dump_from_cycle=%d", from_cycle) ||
        !$value$plusargs("dump_cycles=%d", cycles)) begin
      $display("BENCH FAIL dump_file, dump_from_cycle and dump_cycles are needed");
      $error("activity window not given");
    end else begin
      wait (sahand_eq_tb.cycle == from_cycle);
      $dumpfile(file_name);
      $dumpvars(0, sahand_eq_tb.dut);
      wait (sahand_eq_tb.cycle == from_cycle + cycles);
      $dumpoff;
      $dumpflush;
      $display("activity dumped from cycle %0d for %0d cycles", from_cycle, cycles);
    end
  end
endmodule
