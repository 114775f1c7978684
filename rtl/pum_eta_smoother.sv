module pum_eta_smoother
  import pum_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [MEDIAN_WIDTH-1:0]  median,
  input  ring_flags_t              flags_in,
  input  logic                     link,

  output logic                     lookahead_valid,
  output logic [DENSITY_WIDTH-1:0] density,
  output ring_flags_t              flags
);

  // look-ahead, edge 9
  logic [MEDIAN_WIDTH-1:0] own_q;
  logic [MEDIAN_WIDTH-1:0] previous_q;
  ring_flags_t             lookahead_q;

  always_ff @(posedge clk) begin
    own_q <= median;
    previous_q <= link ? own_q : median;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_q <= '0;
    end else begin
      lookahead_q <= flags_in;
    end
  end

  assign lookahead_valid = lookahead_q.valid;

  // smoother, edge 10; the next ring is in the median register by now
  logic [MEDIAN_WIDTH-1:0] next;

  assign next = link ? median : own_q;

  always_ff @(posedge clk) begin
    density <= DENSITY_WIDTH'(previous_q) + DENSITY_WIDTH'({own_q, 1'b0}) + DENSITY_WIDTH'(next);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
    end else begin
      flags <= lookahead_q;
    end
  end

endmodule
