module align_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             clear,
  input  logic [3:0]       first_present,
  input  logic [3:0]       second_present,
  input  logic [3:0]       write_current,
  input  logic [3:0]       write_second,
  input  logic [3:0][31:0] write_data,
  output logic             read_first,
  output logic [3:0]       read_second,
  output logic             advance,
  input  logic [3:0][31:0] read_data,
  output logic             first_valid,
  output logic [3:0][31:0] first_samples,
  input  logic             first_ready,
  output logic             second_valid,
  output logic [3:0][31:0] second_samples,
  input  logic             second_ready
);

  logic       first_issued;
  logic [2:0] first_stage;
  logic       first_taken;
  logic [3:0] have_second;
  logic [3:0] second_pending;
  logic [3:0] second_stage_1;
  logic [3:0] second_stage_2;
  logic [3:0] second_stage_3;
  logic       second_taken;

  logic [3:0] bypass;
  logic [3:0] have_second_next;
  logic       first_take;
  logic       second_take;
  logic       advance_next;

  // second samples are collected once the first read has left, and the newest
  // one is taken from the writer instead of the buffer
  assign bypass = write_second & write_current & ~have_second & ~second_pending & {4{first_issued}};

  // buffer reads, first samples of all branches together
  assign read_first  = !first_issued && &first_present;
  assign read_second = ~have_second & ~second_pending & second_present & {4{first_issued}};

  assign first_take  = first_valid && first_ready;
  assign second_take = second_valid && second_ready;
  // the engine's takes are registered before they move the buffer pointers
  assign advance_next = (first_taken || first_take) && (second_taken || second_take) && !advance;

  always_comb begin
    have_second_next = have_second | bypass | second_stage_3;
  end

  // read pipeline: pin register, macro output, data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance        <= 1'b0;
      first_stage    <= '0;
      second_stage_1 <= '0;
      second_stage_2 <= '0;
      second_stage_3 <= '0;
    end else if (clear) begin
      advance        <= 1'b0;
      first_stage    <= '0;
      second_stage_1 <= '0;
      second_stage_2 <= '0;
      second_stage_3 <= '0;
    end else begin
      advance        <= advance_next;
      first_stage    <= {first_stage[1:0], read_first};
      second_stage_1 <= read_second;
      second_stage_2 <= second_stage_1;
      second_stage_3 <= second_stage_2;
    end
  end

  // symbol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_issued   <= 1'b0;
      first_valid    <= 1'b0;
      first_taken    <= 1'b0;
      have_second    <= '0;
      second_pending <= '0;
      second_valid   <= 1'b0;
      second_taken   <= 1'b0;
    end else if (clear || advance) begin
      first_issued   <= 1'b0;
      first_valid    <= 1'b0;
      first_taken    <= 1'b0;
      have_second    <= '0;
      second_pending <= '0;
      second_valid   <= 1'b0;
      second_taken   <= 1'b0;
    end else begin
      if (read_first)
        first_issued <= 1'b1;
      if (first_stage[2])
        first_valid <= 1'b1;
      else if (first_take)
        first_valid <= 1'b0;
      if (first_take)
        first_taken <= 1'b1;
      have_second    <= have_second_next;
      second_pending <= (second_pending | read_second) & ~second_stage_3;
      second_valid   <= &have_second_next && !second_taken && !second_take;
      if (second_take)
        second_taken <= 1'b1;
    end
  end

  // staging registers, placed at the buffers
  for (genvar b = 0; b < 4; b++) begin : g_stage
    logic        first_clk;
    logic        second_clk;
    logic [31:0] first_word;
    logic [31:0] second_word;

    // first sample, from the buffer read of all four branches
    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_stage[2]),
      .test_enable (scan_enable),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n)
        first_word <= '0;
      else
        first_word <= read_data[b];
    end

    // second sample, from the bypass or the buffer
    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (bypass[b] || second_stage_3[b]),
      .test_enable (scan_enable),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n)
        second_word <= '0;
      else if (bypass[b])
        second_word <= write_data[b];
      else
        second_word <= read_data[b];
    end

    assign first_samples[b]  = first_word;
    assign second_samples[b] = second_word;
  end

endmodule
