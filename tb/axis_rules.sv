module axis_rules
  import bench_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input logic        clk,
  input logic        active,
  input logic        blocked,
  input logic        ready_due,
  input logic        restart,
  input logic [31:0] tdata,
  input logic        tvalid,
  input logic        tlast,
  input logic [2:0]  tuser,
  input logic        tready
);

  logic        held = 1'b0;
  logic [35:0] held_beat = '0;
  logic        restarted = 1'b0;

  always @(posedge clk) begin
    if (active && $isunknown(tready))
      bench_error($sformatf("br%0d_tready is unknown after reset", BRANCH));

    if (active && blocked && tready !== 1'b0)
      bench_error($sformatf("br%0d_tready is high in reset or memory BIST", BRANCH));
    if (active && ready_due && tready !== 1'b1)
      bench_error($sformatf("br%0d_tready is still low after reset or memory BIST", BRANCH));

    // a beat offered and refused must stay as it was
    if (held && !restarted && (tvalid !== 1'b1 || {tuser, tlast, tdata} !== held_beat))
      bench_error($sformatf("br%0d changed a beat before it was taken", BRANCH));

    held <= tvalid === 1'b1 && tready !== 1'b1;
    held_beat <= {tuser, tlast, tdata};
    restarted <= restart;
  end

endmodule
