module pum_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // no reset, so that a reset of the receiving side never shows a false level
  logic meta_q;
  logic stable_q;

  always_ff @(posedge clk) begin
    meta_q <= data_in;
    stable_q <= meta_q;
  end

  assign data_out = stable_q;

endmodule
