module instr_queue
  import eq_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               resetting,
  input  logic               flush,
  input  logic               push,
  input  instr_t             push_word,
  input  segment_t           push_segment,
  output logic               full,
  input  logic               pop,
  output logic               head_valid,
  output instr_t             head_word,
  output instr_t             next_head_word,
  input  logic signed [11:0] next_issue_cycle,
  output logic               next_head_reached,
  output segment_t           head_segment,
  output logic               behind_valid,
  output segment_t           behind_segment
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

  // Whether the next head has started by the given cycle. Each candidate is compared before the
  // selection, which keeps the program table and the push decision off the comparison's path.
  always_comb begin
    next_head_reached = next_issue_cycle >= $signed({1'b0, word[0].start});
    if (!flush && push_taken && kept == '0)
      next_head_reached = next_issue_cycle >= $signed({1'b0, push_word.start});
    else if (!flush && pop_taken)
      next_head_reached = next_issue_cycle >= $signed({1'b0, word[1].start});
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
    logic     entry_write;
    logic     entry_clk;

    assign entry_write = ~flush & ((push_taken & (kept == COUNT_BITS'(index))) | pop_taken);

    if (GATED) begin : g_gate
      // entry, written by a push or a pop
      // The gate also opens in reset and the cycle after, so that the entries take their reset
      // values at a clock edge even in a simulation whose reset starts low. All entries are zero
      // in that cycle, so the shift they take then changes nothing.
      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | resetting),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );
    end else begin : g_free
      assign entry_clk = clk;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word    <= '0;
        entry_segment <= SEG_EARLY;
      end else if (GATED || entry_write) begin
        if (push_taken && COUNT_BITS'(index) == kept) begin
          entry_word    <= push_word;
          entry_segment <= push_segment;
        end else begin
          entry_word    <= word[(index + 1) % DEPTH];
          entry_segment <= segment[(index + 1) % DEPTH];
        end
      end
    end

    assign word[index]    = entry_word;
    assign segment[index] = entry_segment;
  end

endmodule
