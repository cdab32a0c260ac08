module slicer #(
  parameter logic signed [15:0] QPSK_LEVEL = 16'sd23170,
  parameter logic signed [15:0] QAM_INNER  = 16'sd10362,
  parameter logic signed [15:0] QAM_OUTER  = 16'sd31086
) (
  input  logic        qam16,
  input  logic [47:0] estimate,
  output logic [47:0] decision,
  output logic [47:0] error,
  output logic [7:0]  levels,
  output logic [31:0] estimate_sample,
  output logic [31:0] decision_sample
);

  // outer decision threshold, midway between the 16-QAM levels, in W24
  localparam logic signed [23:0] THRESHOLD = 24'((32'(QAM_INNER) + 32'(QAM_OUTER)) / 2) <<< 5;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [23:0] value;
    logic signed [3:0]  level;
    logic signed [15:0] sample;
    logic signed [23:0] word;
    logic signed [24:0] difference;
    logic signed [18:0] truncated;
    logic [15:0]        incremented;
    logic               high;
    logic               low;

    assign value = estimate[24 * part +: 24];

    always_comb begin
      if (!qam16) begin
        level = value >= 0 ? 4'sd1 : -4'sd1;
        sample = value >= 0 ? QPSK_LEVEL : -QPSK_LEVEL;
      end else if (value >= THRESHOLD) begin
        level = 4'sd3;
        sample = QAM_OUTER;
      end else if (value >= 0) begin
        level = 4'sd1;
        sample = QAM_INNER;
      end else if (value >= -THRESHOLD) begin
        level = -4'sd1;
        sample = -QAM_INNER;
      end else begin
        level = -4'sd3;
        sample = -QAM_OUTER;
      end
    end

    assign word = {{3{sample[15]}}, sample, 5'd0};
    assign difference = 25'(word) - 25'(value);

    // the soft sample adds bit 4 to the bits above it. The carry into each kept
    // bit is an AND of the bits below it rather than a ripple, because the
    // rippled increment was the longest path from the estimate register.
    assign truncated = value[23:5];
    assign incremented[0] = truncated[0] ^ value[4];

    for (genvar i = 1; i < 16; i++) begin : g_increment
      assign incremented[i] = truncated[i] ^ (value[4] & (&truncated[i-1:0]));
    end

    assign high = !truncated[18] && (|truncated[17:15] || (value[4] && &truncated[14:0]));
    assign low = truncated[18] && !(&truncated[17:15]);

    assign decision[24 * part +: 24] = word;
    assign error[24 * part +: 24] = saturate_word(difference);
    assign levels[4 * part +: 4] = level;
    assign decision_sample[16 * part +: 16] = sample;
    assign estimate_sample[16 * part +: 16] = high ? 16'h7fff : (low ? 16'h8000 : incremented);
  end

  function automatic logic [23:0] saturate_word(input logic signed [24:0] x);
    if (x > 25'sd8388607) return 24'h7fffff;
    if (x < -25'sd8388608) return 24'h800000;
    return x[23:0];
  endfunction

endmodule
