module action_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 82
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX-1:0]            write_index;
  logic [INDEX-1:0]            read_index;
  logic                        do_push;
  logic                        do_pop;

  assign head_valid = count != '0;
  assign head_data  = entries[read_index];
  assign do_pop     = pop && head_valid;
  assign do_push    = push && (count != DEPTH[INDEX:0] || do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (do_push)
        write_index <= write_index + 1'b1;
      if (do_pop)
        read_index <= read_index + 1'b1;
      count <= count + {{INDEX{1'b0}}, do_push} - {{INDEX{1'b0}}, do_pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entries <= '0;
    else if (do_push)
      entries[write_index] <= push_data;
  end

`ifndef SYNTHESIS
  // branch 0 lowers tready early enough that no action is ever refused
  always_ff @(posedge clk) begin
    if (rst_n && !clear && push && !do_push)
      $error("action_queue: push into a full queue");
  end
`endif

endmodule
