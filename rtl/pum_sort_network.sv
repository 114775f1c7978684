module pum_sort_network
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  input_valid,
  input  logic [RING_WIDTH-1:0] towers,
  input  ring_control_t         control_in,

  output logic [BIN_WIDTH-1:0]  lower_rank [2],
  output logic [BIN_WIDTH-1:0]  upper_rank [2],
  output ring_control_t         control_out,
  output logic [7:2]            stage_valid
);

  // edge of the register behind each half-sorter level; with 16 bins the pair sums take N1, and N4 and N5 hold one level each
  function automatic int unsigned level_edge(int unsigned level);
    if (PHI_BINS == 32) begin
      return (level + 1) / 2;
    end else if (level <= 4) begin
      return (level + 1) / 2 + 1;
    end else begin
      return level - 1;
    end
  endfunction

  function automatic bit level_registered(int unsigned level);
    return level == HALF_LEVELS || level_edge(level + 1) != level_edge(level);
  endfunction

  // phase of a half-sorter level, counting phases from 1
  function automatic int unsigned level_phase(int unsigned level);
    int unsigned phase;
    phase = 1;
    while (phase * (phase + 1) / 2 < level) begin
      phase = phase + 1;
    end
    return phase;
  endfunction

  // control pipeline N2 to N7
  ring_control_t control_q [2:7];
  logic          edge_valid [0:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 2; e <= 7; e++) begin
        control_q[e] <= '0;
      end
    end else begin
      control_q[2] <= control_in;
      for (int e = 3; e <= 7; e++) begin
        control_q[e] <= control_q[e-1];
      end
    end
  end

  assign edge_valid[0] = input_valid;
  assign edge_valid[1] = control_in.valid;

  for (genvar e = 2; e <= 6; e++) begin : valid_edge
    assign edge_valid[e] = control_q[e].valid;
  end

  for (genvar e = 2; e <= 7; e++) begin : valid_out
    assign stage_valid[e] = control_q[e].valid;
  end

  assign control_out = control_q[7];

  // half-sorters, lower ascending and upper descending
  for (genvar h = 0; h < 2; h++) begin : half
    logic [BIN_WIDTH-1:0] bin_value [HALF_BINS];

    if (PHI_BINS == 32) begin : direct
      for (genvar b = 0; b < HALF_BINS; b++) begin : bin
        assign bin_value[b] = towers[(h*HALF_BINS+b)*TOWER_WIDTH +: TOWER_WIDTH];
      end
    end else begin : pair_sum
      logic gated_clk;

      pum_clock_gate #(
        .KIT(KIT)
      ) u_clock_gate (
        .clk(clk),
        .enable(edge_valid[0]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      for (genvar b = 0; b < HALF_BINS; b++) begin : bin
        localparam int unsigned EVEN = 2 * (h * HALF_BINS + b);

        always_ff @(posedge gated_clk) begin
          bin_value[b] <= {1'b0, towers[EVEN*TOWER_WIDTH +: TOWER_WIDTH]} + {1'b0, towers[(EVEN+1)*TOWER_WIDTH +: TOWER_WIDTH]};
        end
      end
    end

    for (genvar l = 1; l <= HALF_LEVELS; l++) begin : level
      localparam int unsigned PHASE = level_phase(l);
      localparam int unsigned POSITION = l - PHASE * (PHASE - 1) / 2;
      localparam int unsigned STRIDE = 1 << (PHASE - POSITION);
      localparam int unsigned EDGE = level_edge(l);

      logic [BIN_WIDTH-1:0] source [HALF_BINS];
      logic [BIN_WIDTH-1:0] result [HALF_BINS];
      logic [BIN_WIDTH-1:0] value [HALF_BINS];

      if (l == 1) begin : from_bins
        assign source = bin_value;
      end else begin : from_level
        assign source = level[l-1].value;
      end

      for (genvar i = 0; i < HALF_BINS; i++) begin : pair
        if ((i & STRIDE) == 0) begin : exchange
          localparam bit ASCENDING = ((i >> PHASE) & 1) == h;
          logic [BIN_WIDTH-1:0] low;
          logic [BIN_WIDTH-1:0] high;

          pum_compare_exchange #(
            .WIDTH(BIN_WIDTH)
          ) u_compare_exchange (
            .first(source[i]),
            .second(source[i+STRIDE]),
            .low(low),
            .high(high)
          );

          assign result[i] = ASCENDING ? low : high;
          assign result[i+STRIDE] = ASCENDING ? high : low;
        end
      end

      if (level_registered(l)) begin : stage
        logic gated_clk;

        pum_clock_gate #(
          .KIT(KIT)
        ) u_clock_gate (
          .clk(clk),
          .enable(edge_valid[EDGE-1]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= result;
        end
      end else begin : through
        assign value = result;
      end
    end
  end

  // merge across the halves
  logic [BIN_WIDTH-1:0] lower_merge [HALF_BINS];
  logic [BIN_WIDTH-1:0] upper_merge [HALF_BINS];

  for (genvar i = 0; i < HALF_BINS; i++) begin : merge
    pum_compare_exchange #(
      .WIDTH(BIN_WIDTH)
    ) u_compare_exchange (
      .first(half[0].level[HALF_LEVELS].value[i]),
      .second(half[1].level[HALF_LEVELS].value[i]),
      .low(lower_merge[i]),
      .high(upper_merge[i])
    );
  end

  // The lower half now holds the smaller half of the ring, so its maximum and the minimum of the upper half are the
  // two middle ranks. The first reduction is registered at N6 and the one that leaves two values at N7.
  for (genvar r = 1; r < HALF_LOG; r++) begin : reduction
    localparam int unsigned SIZE = HALF_BINS >> r;

    logic [BIN_WIDTH-1:0] lower_source [2*SIZE];
    logic [BIN_WIDTH-1:0] upper_source [2*SIZE];
    logic [BIN_WIDTH-1:0] lower_result [SIZE];
    logic [BIN_WIDTH-1:0] upper_result [SIZE];
    logic [BIN_WIDTH-1:0] lower_value [SIZE];
    logic [BIN_WIDTH-1:0] upper_value [SIZE];

    if (r == 1) begin : from_merge
      assign lower_source = lower_merge;
      assign upper_source = upper_merge;
    end else begin : from_reduction
      assign lower_source = reduction[r-1].lower_value;
      assign upper_source = reduction[r-1].upper_value;
    end

    for (genvar i = 0; i < SIZE; i++) begin : pair
      assign lower_result[i] = lower_source[i] > lower_source[i+SIZE] ? lower_source[i] : lower_source[i+SIZE];
      assign upper_result[i] = upper_source[i] < upper_source[i+SIZE] ? upper_source[i] : upper_source[i+SIZE];
    end

    if (r == 1 || r == HALF_LOG - 1) begin : stage
      localparam int unsigned EDGE = (r == 1) ? 6 : 7;
      logic gated_clk;

      pum_clock_gate #(
        .KIT(KIT)
      ) u_clock_gate (
        .clk(clk),
        .enable(edge_valid[EDGE-1]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        lower_value <= lower_result;
        upper_value <= upper_result;
      end
    end else begin : through
      assign lower_value = lower_result;
      assign upper_value = upper_result;
    end
  end

  assign lower_rank = reduction[HALF_LOG-1].lower_value;
  assign upper_rank = reduction[HALF_LOG-1].upper_value;

endmodule
