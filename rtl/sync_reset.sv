// Reset synchroniser, bypassed in test mode so that scan controls the reset
module sync_reset (
  input logic clk,
  input logic rst_n_in,
  input logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
