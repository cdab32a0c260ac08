module out_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_valid,
  input  logic [63:0] symbol_beat,
  input  logic        status_valid,
  input  logic [63:0] status_beat,
  output logic [63:0] out_tdata,
  output logic        out_tvalid
);

  // two beats in one cycle leave in two cycles, the status beat first
  logic [1:0][63:0] waiting;
  logic [1:0]       waiting_count;

  logic [3:0][63:0] line;
  logic [2:0]       line_count;

  always_comb begin
    line       = '0;
    line_count = {1'b0, waiting_count};
    line[0]    = waiting[0];
    line[1]    = waiting[1];
    if (status_valid) begin
      line[line_count] = status_beat;
      line_count       = line_count + 3'd1;
    end
    if (symbol_valid) begin
      line[line_count] = symbol_beat;
      line_count       = line_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid    <= 1'b0;
      out_tdata     <= '0;
      waiting       <= '0;
      waiting_count <= '0;
    end else begin
      out_tvalid    <= line_count != 3'd0;
      out_tdata     <= line[0];
      waiting[0]    <= line[1];
      waiting[1]    <= line[2];
      waiting_count <= line_count == 3'd0 ? 2'd0 : line_count[1:0] - 2'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && line_count > 3'd3)
      $error("out_formatter: more than two beats waiting");
  end
`endif

endmodule
