module pum_area_multiply
  import pum_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0]  area_weight,
  input  logic [RING_INDEX_WIDTH-1:0]            weight_index,
  input  logic [DENSITY_WIDTH-1:0]               density_in,
  input  ring_flags_t                            flags_in,

  output logic [PILEUP_WIDTH-1:0]                pileup,
  output logic [DENSITY_WIDTH-1:0]               density_out,
  output ring_flags_t                            flags_out
);

  // weight read at edge 9, held to meet the density at edge 10
  logic [WEIGHT_WIDTH-1:0] weight_q;
  logic [WEIGHT_WIDTH-1:0] weight_aligned_q;

  always_ff @(posedge clk) begin
    weight_q <= area_weight[weight_index];
    weight_aligned_q <= weight_q;
  end

  // product and rounding, edge 11
  logic [PRODUCT_WIDTH-1:0] product;

  assign product = density_in * weight_aligned_q + PILEUP_ROUNDING;

  always_ff @(posedge clk) begin
    pileup <= product[PILEUP_SHIFT +: PILEUP_WIDTH];
    density_out <= density_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flags_out <= '0;
    end else begin
      flags_out <= flags_in;
    end
  end

endmodule
