module instr_queue
  import eq_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_enable,
  input  logic     flush,
  input  logic     push,
  input  instr_t   push_word,
  input  segment_t push_segment,
  output logic     full,
  input  logic     pop,
  output logic     head_valid,
  output instr_t   head_word,
  output instr_t   next_head_word,
  output segment_t head_segment,
  output logic     behind_valid,
  output segment_t behind_segment
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entry 0 is the head. A pop shifts every entry down by one, so the head word
  // leaves from a register and not through a read-pointer multiplexer.
  instr_t   word [DEPTH];
  segment_t segment [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  push_taken;
  logic                  pop_taken;
  logic [COUNT_BITS-1:0] kept;

  assign full           = count == COUNT_BITS'(DEPTH);
  assign head_valid     = count != '0;
  assign head_word      = word[0];
  assign head_segment   = segment[0];
  assign behind_valid   = count > COUNT_BITS'(1);
  assign behind_segment = segment[1];

  assign push_taken = push & ~full;
  assign pop_taken  = pop & head_valid;
  assign kept       = count - COUNT_BITS'(pop_taken);

  // the head word of the next cycle, for comparisons that are registered ahead
  always_comb begin
    next_head_word = word[0];
    if (!flush && push_taken && kept == '0)
      next_head_word = push_word;
    else if (!flush && pop_taken)
      next_head_word = word[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (flush)
      count <= '0;
    else
      count <= kept + COUNT_BITS'(push_taken);
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    instr_t   entry_word;
    segment_t entry_segment;
    logic     entry_clk;

    // entry, written by a push or a pop
    clock_gate u_gate (
      .clk         (clk),
      .enable      (~flush & ((push_taken & (kept == COUNT_BITS'(index))) | pop_taken)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word    <= '0;
        entry_segment <= SEG_EARLY;
      end else if (push_taken && COUNT_BITS'(index) == kept) begin
        entry_word    <= push_word;
        entry_segment <= push_segment;
      end else begin
        entry_word    <= word[(index + 1) % DEPTH];
        entry_segment <= segment[(index + 1) % DEPTH];
      end
    end

    assign word[index]    = entry_word;
    assign segment[index] = entry_segment;
  end

endmodule
