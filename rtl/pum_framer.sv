module pum_framer
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             tower_in_valid,
  input  logic [RING_WIDTH-1:0]            tower_in_data,
  input  logic                             tower_in_first,
  input  logic                             tower_in_last,
  input  logic [RING_INDEX_WIDTH-1:0]      ring_count,
  input  logic [TOWERS-1:0]                phi_mask,

  output logic                             input_valid,
  output logic [RING_WIDTH-1:0]            towers,
  output ring_control_t                    control,

  output logic                             event_step,
  output logic [SATURATION_STEP_WIDTH-1:0] saturation_step,
  output logic                             frame_error_step
);

  // input register
  logic                  input_first;
  logic                  input_last;
  logic [RING_WIDTH-1:0] masked_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= tower_in_valid;
      input_first <= tower_in_first;
      input_last <= tower_in_last;
    end
  end

  // masked towers enter as 0: the phi-column mask of the register file, first made as an
  // engineering change (record "Release 1.1: the phi-column mask as an ECO")
  for (genvar t = 0; t < TOWERS; t++) begin : mask
    assign masked_data[t*TOWER_WIDTH +: TOWER_WIDTH] = phi_mask[t] ? '0 : tower_in_data[t*TOWER_WIDTH +: TOWER_WIDTH];
  end

  for (genvar h = 0; h < 2; h++) begin : half
    logic                  gated_clk;
    logic [HALF_WIDTH-1:0] towers_q;

    pum_clock_gate #(
      .KIT(KIT)
    ) u_clock_gate (
      .clk(clk),
      .enable(tower_in_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      towers_q <= masked_data[h*HALF_WIDTH +: HALF_WIDTH];
    end

    assign towers[h*HALF_WIDTH +: HALF_WIDTH] = towers_q;
  end

  // framing of the accepted beat
  logic                        seen_first_q;
  logic                        event_open_q;
  logic [RING_INDEX_WIDTH-1:0] previous_index_q;
  logic                        kept;
  logic                        linked;
  logic [RING_INDEX_WIDTH-1:0] next_index;
  logic                        index_overflow;
  logic [RING_INDEX_WIDTH-1:0] ring_index;
  logic                        frame_error;

  assign kept = input_valid & (input_first | seen_first_q);

  // A dropped beat is followed only by a dropped or a first-ring beat, so the previous beat can be read from the
  // N1 control, whose valid is low for a dropped beat.
  assign linked = control.valid & !control.last & !input_first;

  assign next_index = previous_index_q + 1'b1;
  assign index_overflow = next_index >= ring_count;
  assign ring_index = input_first ? '0 : index_overflow ? ring_count - 1'b1 : next_index;

  assign frame_error = input_first ? event_open_q : !seen_first_q | !linked | index_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_first_q <= 1'b0;
      event_open_q <= 1'b0;
      previous_index_q <= '0;
    end else if (input_valid) begin
      seen_first_q <= seen_first_q | input_first;
      event_open_q <= !input_last & (input_first | event_open_q);
      previous_index_q <= ring_index;
    end
  end

  // control of the ring at N1
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
    end else begin
      control.valid <= kept;
      control.first <= kept & input_first;
      control.last <= kept & input_last;
      control.link <= kept & linked;
      control.index <= ring_index;
    end
  end

  // saturated towers
  logic [TOWERS-1:0]                saturated;
  logic [SATURATION_STEP_WIDTH-1:0] saturated_count;

  for (genvar t = 0; t < TOWERS; t++) begin : tower
    assign saturated[t] = towers[t*TOWER_WIDTH +: TOWER_WIDTH] == TOWER_SATURATED;
  end

  always_comb begin
    saturated_count = '0;
    for (int t = 0; t < TOWERS; t++) begin
      saturated_count = saturated_count + SATURATION_STEP_WIDTH'(saturated[t]);
    end
  end

  // counter steps, added to the registers at edge 2
  always_ff @(posedge clk) begin
    if (reset) begin
      saturation_step <= '0;
      frame_error_step <= 1'b0;
    end else begin
      saturation_step <= kept ? saturated_count : '0;
      frame_error_step <= input_valid & frame_error;
    end
  end

  // complete events
  // A first-ring beat opens its event clean even where it breaks the open event, which is then
  // never counted.
  logic event_clean;
  logic event_clean_q;

  assign event_clean = input_first | (event_clean_q & !frame_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_clean_q <= 1'b0;
      event_step <= 1'b0;
    end else begin
      if (input_valid) begin
        event_clean_q <= event_clean;
      end
      event_step <= kept & input_last & event_clean;
    end
  end

endmodule
