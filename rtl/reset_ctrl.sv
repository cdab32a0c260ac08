module reset_ctrl (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_q;

  // the reset pin is synchronous, so it is sampled like data
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_pin;
  end

  // scan shift and capture control the resets from the pin
  assign rst_n = test_mode ? rst_n_pin : rst_n_q;

endmodule
