module pum_delay_line
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic [DELAY_STAGES-1:0] stage_valid,
  input  logic [RING_WIDTH-1:0]   towers_in,
  output logic [RING_WIDTH-1:0]   towers_out
);

  // stage s loads the ring that was valid at edge s - 1
  for (genvar h = 0; h < 2; h++) begin : half
    for (genvar s = 1; s <= DELAY_STAGES; s++) begin : stage
      logic [HALF_WIDTH-1:0] towers_q;
      logic [HALF_WIDTH-1:0] source;
      logic                  gated_clk;

      if (s == 1) begin : from_input
        assign source = towers_in[h*HALF_WIDTH +: HALF_WIDTH];
      end else begin : from_stage
        assign source = stage[s-1].towers_q;
      end

      pum_clock_gate #(
        .KIT(KIT)
      ) u_clock_gate (
        .clk(clk),
        .enable(stage_valid[s-1]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        towers_q <= source;
      end
    end

    assign towers_out[h*HALF_WIDTH +: HALF_WIDTH] = stage[DELAY_STAGES].towers_q;
  end

endmodule
