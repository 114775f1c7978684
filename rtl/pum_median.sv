module pum_median
  import pum_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [BIN_WIDTH-1:0]        lower_rank [2],
  input  logic [BIN_WIDTH-1:0]        upper_rank [2],
  input  ring_control_t               control_in,

  output logic [MEDIAN_WIDTH-1:0]     median,
  output ring_flags_t                 flags,
  output logic                        link,
  output logic [RING_INDEX_WIDTH-1:0] ring_index
);

  // last rank level
  logic [BIN_WIDTH-1:0]    lower_middle;
  logic [BIN_WIDTH-1:0]    upper_middle;
  logic [BIN_WIDTH:0]      middle_sum;
  logic [MEDIAN_WIDTH-1:0] middle_mean;

  assign lower_middle = lower_rank[0] > lower_rank[1] ? lower_rank[0] : lower_rank[1];
  assign upper_middle = upper_rank[0] < upper_rank[1] ? upper_rank[0] : upper_rank[1];
  assign middle_sum = {1'b0, lower_middle} + {1'b0, upper_middle};

  // a pair-sum bin holds two towers, so its ranks are halved once more
  assign middle_mean = MEDIAN_WIDTH'(middle_sum >> (BIN_WIDTH - TOWER_WIDTH));

  // median register, in half counts
  always_ff @(posedge clk) begin
    median <= middle_mean;
  end

  ring_control_t control_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= '0;
    end else begin
      control_q <= control_in;
    end
  end

  assign flags.valid = control_q.valid;
  assign flags.first = control_q.first;
  assign flags.last = control_q.last;
  assign link = control_q.link;
  assign ring_index = control_q.index;

endmodule
