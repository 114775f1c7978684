module pum_clock_gate #(
  parameter string KIT = "generic"
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (KIT == "asap7") begin : asap7
    ICGx1_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (KIT == "sg13g2") begin : sg13g2
    sg13g2_slgcp_1 u_cell (
      .CLK(clk),
      .GATE(enable),
      .SCE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : generic
    // latch and AND for simulation; a build for a kit passes KIT and gets the kit cell
    logic enable_latch;

    always_latch begin
      if (!clk) begin
        enable_latch = enable | test_enable;
      end
    end

    assign gated_clk = clk & enable_latch;
  end

endmodule
