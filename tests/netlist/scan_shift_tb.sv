`timescale 1ns/1ps

module scan_shift_tb;
  localparam int Chains = 8;
  localparam real ShiftPeriod = 40.0;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // rst_n stays high, because in test_mode it drives the flop resets directly
  // and the flops must keep their unknown start, which shows each chain's length
  sahand_eq dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1), .mbist_en(1'b0),
    .scan_in(scan_in), .scan_out(scan_out),
    .br0_tdata(32'd0), .br0_tvalid(1'b0), .br0_tlast(1'b0), .br0_tuser(3'd0), .br0_tready(),
    .br1_tdata(32'd0), .br1_tvalid(1'b0), .br1_tlast(1'b0), .br1_tuser(1'b0), .br1_tready(),
    .br2_tdata(32'd0), .br2_tvalid(1'b0), .br2_tlast(1'b0), .br2_tuser(1'b0), .br2_tready(),
    .br3_tdata(32'd0), .br3_tvalid(1'b0), .br3_tlast(1'b0), .br3_tuser(1'b0), .br3_tready(),
    .out_tdata(), .out_tvalid(), .mbist_done(), .mbist_fail()
  );

  int expected [Chains];
  int shifts;
  bit pattern [Chains][$];
  logic observed [Chains][$];

  // expected lengths
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $error("missing expected length");
        $finish;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    shifts = 2 * longest + 64;
  end

  // shift
  // The clock is driven here rather than free-running, so that no edge comes
  // before the first pattern bit. Sample s is the chain output after s + 1
  // rising edges, and pattern bit s goes in at edge s + 1.
  initial begin
    #1;
    for (int sample = 0; sample < shifts; sample++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        bit value;
        value = $urandom_range(1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(ShiftPeriod / 2) clk = 1'b1;
      #(ShiftPeriod / 2) clk = 1'b0;
      for (int chain = 0; chain < Chains; chain++) observed[chain].push_back(scan_out[chain]);
    end
    check();
    $finish;
  end

  // length and data per chain
  // The chain output is unknown until the first input bit reaches it, so the
  // first known sample gives the length. Every later sample must repeat the
  // input delayed by that length, in one polarity.
  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length = -1;
      int mismatches = 0;
      int unknowns = 0;
      bit inverted = 0;
      for (int sample = 0; sample < observed[chain].size(); sample++) begin
        if ($isunknown(observed[chain][sample])) begin
          if (length >= 0) unknowns++;
          continue;
        end
        if (length < 0) begin
          length = sample + 1;
          inverted = observed[chain][sample] != pattern[chain][sample + 1 - length];
        end
        if (observed[chain][sample] !== (pattern[chain][sample + 1 - length] ^ inverted)) mismatches++;
      end
      $display("chain %0d length %0d expected %0d polarity %s mismatches %0d unknowns %0d",
               chain, length, expected[chain], inverted ? "inverted" : "true", mismatches, unknowns);
      if (length != expected[chain] || mismatches != 0 || unknowns != 0) failed++;
    end
    if (failed) begin
      $display("SCAN FAIL %0d of %0d chains", failed, Chains);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains, %0d shifts", Chains, shifts);
    end
  endtask
endmodule
