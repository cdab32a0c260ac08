`timescale 1ns/1ps

module mbist_tb;
  localparam real Period = 6.944;
  localparam int ResetEdges = 4;
  localparam int IdleEdges = 16;
  localparam int LimitEdges = 10000;
  localparam int HoldEdges = 50;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [31:0] br0_tdata = '0, br1_tdata = '0, br2_tdata = '0, br3_tdata = '0;
  logic br0_tvalid = 1'b0, br1_tvalid = 1'b0, br2_tvalid = 1'b0, br3_tvalid = 1'b0;
  logic br0_tlast = 1'b0, br1_tlast = 1'b0, br2_tlast = 1'b0, br3_tlast = 1'b0;
  logic [2:0] br0_tuser = '0;
  logic br1_tuser = 1'b0, br2_tuser = 1'b0, br3_tuser = 1'b0;
  wire br0_tready, br1_tready, br2_tready, br3_tready;
  wire [63:0] out_tdata;
  wire out_tvalid;
  wire mbist_done, mbist_fail;
  wire [7:0] scan_out;

  sahand_eq dut (.*);

  wire [3:0] tready = {br3_tready, br2_tready, br1_tready, br0_tready};

  int errors = 0;
  int bist_edges = 0;

  task automatic error(string text);
    if (errors < 10) $display("edge %0d of memory BIST: %s", bist_edges, text);
    errors++;
  endtask

  task automatic step();
    #(Period / 2) clk = 1'b1;
    #(Period / 2) clk = 1'b0;
  endtask

  initial begin
    int done_expected;
    bit fail_expected;
    int done_edge;
    logic fail_seen;

    if (!$value$plusargs("done_edge=%d", done_expected)) begin
      $display("MBIST FAIL no +done_edge given");
      $error("missing expected edge");
      $finish;
    end
    fail_expected = $test$plusargs("expect_fail");
    done_edge = -1;
    fail_seen = 1'bx;
    #1;

    // reset, then a few idle cycles
    repeat (ResetEdges) step();
    rst_n = 1'b1;
    repeat (IdleEdges) step();

    // memory BIST, edges counted from the first that samples mbist_en high
    mbist_en = 1'b1;
    while (bist_edges < LimitEdges && (done_edge < 0 || bist_edges < done_edge + HoldEdges)) begin
      step();
      bist_edges++;
      if ($isunknown({mbist_done, mbist_fail})) begin
        error($sformatf("mbist_done, mbist_fail are %b%b", mbist_done, mbist_fail));
      end else if (done_edge < 0) begin
        if (mbist_done) begin
          done_edge = bist_edges;
          fail_seen = mbist_fail;
        end
      end else if (!mbist_done || mbist_fail !== fail_seen) begin
        error($sformatf("mbist_done, mbist_fail changed to %b%b after rising", mbist_done, mbist_fail));
      end
      if (bist_edges >= 2 && tready !== 4'b0000) error($sformatf("tready is %b", tready));
    end

    if (done_edge < 0) error($sformatf("mbist_done did not rise in %0d edges", LimitEdges));
    else if (done_edge != done_expected) error($sformatf("mbist_done rose after edge %0d, expected %0d", done_edge, done_expected));
    if (done_edge >= 0 && fail_seen !== fail_expected) error($sformatf("mbist_fail is %b, expected %b", fail_seen, fail_expected));

    $display("MBIST %s mbist_done after edge %0d (expected %0d), mbist_fail %b (expected %b), %0d errors",
             errors ? "FAIL" : "PASS", done_edge, done_expected, fail_seen, fail_expected, errors);
    if (errors) $error("memory BIST run failed");
    $finish;
  end
endmodule
