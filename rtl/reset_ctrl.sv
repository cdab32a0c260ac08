module reset_ctrl (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_q;

  // the pin clears the register at once and its release is taken at the next edge
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin)
      rst_n_q <= 1'b0;
    else
      rst_n_q <= 1'b1;
  end

  // scan shift and capture control the resets from the pin
  assign rst_n = test_mode ? rst_n_pin : rst_n_q;

endmodule
