module out_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        symbol_valid,
  input  logic [63:0] symbol_beat,
  input  logic        status_valid,
  input  logic [63:0] status_beat,
  output logic [63:0] out_tdata,
  output logic        out_tvalid
);

  // beats that meet in one cycle leave one a cycle, the status beat first
  logic        waiting_valid;
  logic [63:0] waiting_beat;

  logic        send_valid;
  logic [63:0] send_beat;
  logic        keep_valid;
  logic [63:0] keep_beat;
  logic        send_clk;
  logic        keep_clk;

  always_comb begin
    send_valid = 1'b1;
    send_beat  = waiting_beat;
    keep_valid = status_valid || symbol_valid;
    keep_beat  = status_valid ? status_beat : symbol_beat;
    if (!waiting_valid) begin
      send_valid = status_valid || symbol_valid;
      send_beat  = status_valid ? status_beat : symbol_beat;
      keep_valid = status_valid && symbol_valid;
      keep_beat  = symbol_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid    <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      out_tvalid    <= send_valid;
      waiting_valid <= keep_valid;
    end
  end

  // Clock out_tdata only with a beat, so that between beats it holds the last one sent.
  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n)
      out_tdata <= '0;
    else
      out_tdata <= send_beat;
  end

  // waiting beat
  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_valid),
    .test_enable (scan_enable),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk or negedge rst_n) begin
    if (!rst_n)
      waiting_beat <= '0;
    else
      waiting_beat <= keep_beat;
  end

`ifndef SYNTHESIS
  // Checks wait for a reset to act, because every register starts unknown or random until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // one beat waits at most, as symbol beats are hundreds of cycles apart
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && waiting_valid && status_valid && symbol_valid)
      $error("out_formatter: more than one beat waiting");
  end
`endif

endmodule
