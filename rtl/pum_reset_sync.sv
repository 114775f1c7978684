module pum_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  // both edges pass the two flops, so the reset is synchronous to clk
  logic meta_q;
  logic stable_q;

  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    stable_q <= meta_q;
  end

  // test mode takes the pin directly, so scan controls the reset
  assign reset = test_mode ? !reset_n : !stable_q;

endmodule
