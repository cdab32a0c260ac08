module action_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 82
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,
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
  logic [INDEX-1:0]            read_next;
  logic                        do_push;
  logic                        do_pop;

  assign head_valid = count != '0;
  assign do_pop     = pop && head_valid;
  assign do_push    = push && (count != DEPTH[INDEX:0] || do_pop);
  assign read_next  = read_index + 1'b1;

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
        read_index <= read_next;
      count <= count + {{INDEX{1'b0}}, do_push} - {{INDEX{1'b0}}, do_pop};
    end
  end

  // one gate an entry, opened by a push to it
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && write_index == INDEX'(slot)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= push_data;
    end

    assign entries[slot] = entry;
  end

  // head register
  // head_data is kept equal to the entry at the read index, also when the queue
  // is empty, so that the sequencer decodes the head from flip-flops. Its next
  // value is read at register-driven indices, and pop selects last.
  logic             write_at_read;
  logic             write_at_next;
  logic             write_at_first;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] first_data;

  assign write_at_read  = do_push && write_index == read_index;
  assign write_at_next  = do_push && write_index == read_next;
  assign write_at_first = do_push && write_index == '0;
  assign next_data      = write_at_next ? push_data : entries[read_next];
  assign first_data     = write_at_first ? push_data : entries[0];

  // head word, written by a clear, a pop or a push to the read index
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (clear || do_pop || write_at_read),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      head_data <= '0;
    else if (clear)
      head_data <= first_data;
    else if (do_pop)
      head_data <= next_data;
    else
      head_data <= push_data;
  end

`ifndef SYNTHESIS
  // checks start once a reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // branch 0 lowers tready early enough that no action is ever refused
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clear && push && !do_push)
      $error("action_queue: push into a full queue");
  end
`endif

endmodule
