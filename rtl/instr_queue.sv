module instr_queue
  import eq_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     flush,
  input  logic     push,
  input  instr_t   push_word,
  input  segment_t push_segment,
  output logic     full,
  input  logic     pop,
  output logic     head_valid,
  output instr_t   head_word,
  output segment_t head_segment,
  output logic     behind_valid,
  output segment_t behind_segment
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  instr_t   word [DEPTH];
  segment_t segment [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  assign full         = count == (POINTER_BITS + 1)'(DEPTH);
  assign head_valid   = count != '0;
  assign head_word    = word[read_pointer];
  assign head_segment = segment[read_pointer];

  // the word after the head
  assign behind_valid   = count > (POINTER_BITS + 1)'(1);
  assign behind_segment = segment[read_pointer + 1'b1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        word[index]    <= '0;
        segment[index] <= SEG_EARLY;
      end
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push && !full) begin
        word[write_pointer]    <= push_word;
        segment[write_pointer] <= push_segment;
        write_pointer          <= write_pointer + 1'b1;
      end
      if (pop && head_valid)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(push && !full) - (POINTER_BITS + 1)'(pop && head_valid);
    end
  end

endmodule
