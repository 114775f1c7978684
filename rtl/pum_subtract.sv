module pum_subtract
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [RING_WIDTH-1:0]    towers,
  input  logic [PILEUP_WIDTH-1:0]  pileup,
  input  logic [DENSITY_WIDTH-1:0] density,
  input  ring_flags_t              flags,

  output logic                     tower_out_valid,
  output logic [RING_WIDTH-1:0]    tower_out_data,
  output logic                     tower_out_first,
  output logic                     tower_out_last,
  output logic [DENSITY_WIDTH-1:0] tower_out_density
);

  // broadcast, edge 12
  logic [DENSITY_WIDTH-1:0] density_q;
  ring_flags_t              broadcast_q;

  always_ff @(posedge clk) begin
    density_q <= density;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_q <= '0;
    end else begin
      broadcast_q <= flags;
    end
  end

  // output, edge 13; the data holds the last beat, so a ring cut off by a reset must not load it
  logic output_load;

  assign output_load = broadcast_q.valid & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      tower_out_valid <= 1'b0;
      tower_out_first <= 1'b0;
      tower_out_last <= 1'b0;
    end else begin
      tower_out_valid <= broadcast_q.valid;
      tower_out_first <= broadcast_q.first;
      tower_out_last <= broadcast_q.last;
    end
  end

  // One pileup copy for each half of the subtractors, which sit at opposite ends of the east edge. The copies are
  // equal registers, so synthesis must be told to keep both.
  for (genvar h = 0; h < 2; h++) begin : half
    logic [PILEUP_WIDTH-1:0] pileup_q;
    logic                    gated_clk;
    logic [HALF_WIDTH-1:0]   towers_q;

    always_ff @(posedge clk) begin
      pileup_q <= pileup;
    end

    pum_clock_gate #(
      .KIT(KIT)
    ) u_clock_gate (
      .clk(clk),
      .enable(output_load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar t = 0; t < HALF_TOWERS; t++) begin : subtractor
      logic [TOWER_WIDTH-1:0] tower;
      logic [PILEUP_WIDTH:0]  difference;
      logic [TOWER_WIDTH-1:0] result;

      assign tower = towers[(h*HALF_TOWERS+t)*TOWER_WIDTH +: TOWER_WIDTH];
      assign difference = {2'b00, tower} - {1'b0, pileup_q};

      always_comb begin
        if (tower == TOWER_SATURATED) begin
          result = TOWER_SATURATED;
        end else if (difference[PILEUP_WIDTH]) begin
          result = '0;
        end else begin
          result = difference[TOWER_WIDTH-1:0];
        end
      end

      always_ff @(posedge gated_clk) begin
        towers_q[t*TOWER_WIDTH +: TOWER_WIDTH] <= result;
      end
    end

    assign tower_out_data[h*HALF_WIDTH +: HALF_WIDTH] = towers_q;

    if (h == 0) begin : sideband
      always_ff @(posedge gated_clk) begin
        tower_out_density <= density_q;
      end
    end
  end

endmodule
