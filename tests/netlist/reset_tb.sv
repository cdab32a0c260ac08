`timescale 1ns/1ps

module reset_tb;
  localparam real Period = 6.944;
  // a reset of one cycle, the shortest allowed
  localparam int ResetEdges = 1;
  localparam int AfterEdges = 1000;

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
  wire [14:0] control = {tready, out_tvalid, mbist_done, mbist_fail, scan_out};

  int errors = 0;
  int unknown_edges = 0;

  task automatic error(string text);
    if (errors < 10) $display("edge %0d: %s", edge_count, text);
    errors++;
  endtask

  int edge_count = 0;

  // Edges 1 to ResetEdges sample rst_n low and edge ResetEdges + 1 samples it high, which still
  // belongs to the reset. The outputs are sampled half a period after each edge, and the
  // window after the reset covers the clear sequence of the state banks.
  initial begin
    #1;

    // tready comes from a register, so it is unknown before the first edge unless the run did not
    // start from an unknown state
    if (!$isunknown(tready)) error($sformatf("tready is %b before the first edge", tready));

    for (edge_count = 1; edge_count <= ResetEdges + 1 + AfterEdges; edge_count++) begin
      if (edge_count == ResetEdges + 1) rst_n = 1'b1;
      #(Period / 2) clk = 1'b1;
      #(Period / 2) clk = 1'b0;

      if (edge_count <= ResetEdges + 1) begin
        // in reset
        if (tready !== 4'b0000) error($sformatf("tready is %b in reset", tready));
        if (out_tvalid !== 1'b0) error($sformatf("out_tvalid is %b in reset", out_tvalid));
        if ({mbist_done, mbist_fail} !== 2'b00) error($sformatf("mbist_done, mbist_fail are %b%b in reset", mbist_done, mbist_fail));
      end else begin
        // after reset
        if ($isunknown(control)) begin
          unknown_edges++;
          error($sformatf("unknown control output: tready %b out_tvalid %b mbist_done %b mbist_fail %b scan_out %b",
                          tready, out_tvalid, mbist_done, mbist_fail, scan_out));
        end else if (tready !== 4'b1111) begin
          error($sformatf("tready is %b with the buffers empty", tready));
        end
      end
    end

    $display("RESET %s %0d edges in reset, %0d after, %0d errors, %0d edges with an unknown control output",
             errors ? "FAIL" : "PASS", ResetEdges + 1, AfterEdges, errors, unknown_edges);
    if (errors) $error("four-state reset failed");
    $finish;
  end
endmodule
