`timescale 1ns/1ps

module activity_window;
  string file_name;
  int from_beat;
  int beats;
  int symbol_beats = 0;
  longint from_cycle;

  always @(posedge sahand_eq_tb.clk)
    if (sahand_eq_tb.out_tvalid === 1'b1 && sahand_eq_tb.out_tdata[63:60] === 4'd0)
      symbol_beats <= symbol_beats + 1;

  // The window runs from one symbol beat to another, so that it holds whole symbols at any lane count.
  initial begin
    if (!$value$plusargs("dump_file=%s", file_name) || !$value$plusargs("dump_from_beat=%d", from_beat) ||
        !$value$plusargs("dump_beats=%d", beats)) begin
      $display("BENCH FAIL dump_file, dump_from_beat and dump_beats are needed");
      $error("activity window not given");
    end else begin
      wait (symbol_beats == from_beat);
      from_cycle = sahand_eq_tb.cycle;
      $dumpfile(file_name);
      $dumpvars(0, sahand_eq_tb.dut);
      wait (symbol_beats == from_beat + beats);
      $dumpoff;
      $dumpflush;
      $display("activity dumped from symbol beat %0d for %0d beats, %0d cycles", from_beat, beats,
               sahand_eq_tb.cycle - from_cycle);
    end
  end
endmodule
