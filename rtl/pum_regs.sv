module pum_regs
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  request,
  input  logic [ADDRESS_WIDTH-1:0]              request_address,
  input  logic [DATA_WIDTH-1:0]                 request_write_data,
  input  logic                                  request_write,
  output logic                                  acknowledge,
  output logic [DATA_WIDTH-1:0]                 response_data,
  output logic                                  response_error,
  output logic                                  core_ready,

  input  logic                                  event_step,
  input  logic [SATURATION_STEP_WIDTH-1:0]      saturation_step,
  input  logic                                  frame_error_step,

  output logic [RING_INDEX_WIDTH-1:0]           ring_count,
  output logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0] area_weight,
  // The phi-column mask masks towers of dead or noisy input links or columns. It was first
  // made as an engineering change on the layouts of release 1.0 (record "Release 1.1: the
  // phi-column mask as an ECO") and is part of the RTL from release 1.2 on.
  output logic [TOWERS-1:0]                     phi_mask
);

  // request handshake
  logic request_sync;
  logic armed_q;
  logic capture;
  logic perform_q;

  pum_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // armed again only by a low request, so a request that outlived a reset or a perform is never taken twice
  assign capture = request_sync & armed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      armed_q <= 1'b0;
      perform_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      perform_q <= capture;
      if (capture) begin
        armed_q <= 1'b0;
      end else if (!request_sync) begin
        armed_q <= 1'b1;
      end
      if (perform_q) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // clock of the request, response and written registers
  // Each of these registers keeps its hold multiplexer behind the gate, so that scan_en,
  // which opens every gate, leaves its value as it was.
  logic access_clk;

  pum_clock_gate #(
    .KIT(KIT)
  ) u_access_clock_gate (
    .clk(clk),
    .enable(reset | capture | perform_q),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  // request fields taken into this clock domain
  // The bridge holds them still from the edge at which the request rises until the acknowledge
  // returns, so the capture edge, which follows the synchronized request, sees them settled.
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic [DATA_WIDTH-1:0]    write_data_q;
  logic                     write_q;

  always_ff @(posedge access_clk) begin
    if (capture) begin
      address_q <= request_address;
      write_data_q <= request_write_data;
      write_q <= request_write;
    end
  end

  // address decode
  logic [5:0] weight_entry;
  logic       ring_count_selected;
  logic       event_count_selected;
  logic       saturation_count_selected;
  logic       frame_errors_selected;
  logic       phi_mask_selected;
  logic       revision_selected;
  logic       area_weight_selected;
  logic       ring_count_legal;

  assign weight_entry = address_q[7:2];
  assign ring_count_selected = address_q == RING_COUNT_ADDRESS;
  assign event_count_selected = address_q == EVENT_COUNT_ADDRESS;
  assign saturation_count_selected = address_q == SATURATION_COUNT_ADDRESS;
  assign frame_errors_selected = address_q == FRAME_ERRORS_ADDRESS;
  assign phi_mask_selected = address_q == PHI_MASK_ADDRESS;
  assign revision_selected = address_q == REVISION_ADDRESS;
  assign area_weight_selected = address_q[11:8] == AREA_WEIGHT_ADDRESS[11:8] && address_q[1:0] == 2'b00 && weight_entry < 6'(RING_MAX);
  assign ring_count_legal = write_data_q != '0 && write_data_q <= DATA_WIDTH'(RING_MAX);

  // counters, each clocked when it steps or resets
  logic [COUNTER_WIDTH-1:0] event_count;
  logic [COUNTER_WIDTH-1:0] saturation_count;
  logic [COUNTER_WIDTH-1:0] frame_errors;
  logic                     event_count_clk;
  logic                     saturation_count_clk;
  logic                     frame_errors_clk;

  pum_clock_gate #(
    .KIT(KIT)
  ) u_event_count_clock_gate (
    .clk(clk),
    .enable(reset | event_step),
    .test_enable(scan_en),
    .gated_clk(event_count_clk)
  );

  pum_clock_gate #(
    .KIT(KIT)
  ) u_saturation_count_clock_gate (
    .clk(clk),
    .enable(reset | (saturation_step != '0)),
    .test_enable(scan_en),
    .gated_clk(saturation_count_clk)
  );

  pum_clock_gate #(
    .KIT(KIT)
  ) u_frame_errors_clock_gate (
    .clk(clk),
    .enable(reset | frame_error_step),
    .test_enable(scan_en),
    .gated_clk(frame_errors_clk)
  );

  always_ff @(posedge event_count_clk) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + COUNTER_WIDTH'(event_step);
    end
  end

  always_ff @(posedge saturation_count_clk) begin
    if (reset) begin
      saturation_count <= '0;
    end else begin
      saturation_count <= saturation_count + COUNTER_WIDTH'(saturation_step);
    end
  end

  always_ff @(posedge frame_errors_clk) begin
    if (reset) begin
      frame_errors <= '0;
    end else begin
      frame_errors <= frame_errors + COUNTER_WIDTH'(frame_error_step);
    end
  end

  // revision, one tie pair a bit
  logic [DATA_WIDTH-1:0] revision;

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : revision_bit
    pum_tie_pair #(
      .KIT(KIT),
      .VALUE(REVISION[i])
    ) u_tie_pair (
      .value(revision[i])
    );
  end

  // read data and error
  logic [DATA_WIDTH-1:0] read_value;
  logic                  access_error;

  always_comb begin
    read_value = '0;
    access_error = 1'b1;
    if (ring_count_selected) begin
      read_value = DATA_WIDTH'(ring_count);
      access_error = write_q & !ring_count_legal;
    end else if (event_count_selected) begin
      read_value = event_count;
      access_error = write_q;
    end else if (saturation_count_selected) begin
      read_value = saturation_count;
      access_error = write_q;
    end else if (frame_errors_selected) begin
      read_value = frame_errors;
      access_error = write_q;
    end else if (phi_mask_selected) begin
      read_value = phi_mask;
      access_error = 1'b0;
    end else if (revision_selected) begin
      read_value = revision;
      access_error = write_q;
    end else if (area_weight_selected) begin
      read_value = DATA_WIDTH'(area_weight[weight_entry]);
      access_error = 1'b0;
    end
  end

  always_ff @(posedge access_clk) begin
    if (perform_q) begin
      response_data <= read_value;
      response_error <= access_error;
    end
  end

  // writes take effect at the perform edge
  always_ff @(posedge access_clk) begin
    if (reset) begin
      ring_count <= RING_COUNT_RESET;
      phi_mask <= '0;
      for (int i = 0; i < RING_MAX; i++) begin
        area_weight[i] <= AREA_WEIGHT_RESET;
      end
    end else if (perform_q & write_q & !access_error) begin
      if (ring_count_selected) begin
        ring_count <= write_data_q[RING_INDEX_WIDTH-1:0];
      end
      if (phi_mask_selected) begin
        phi_mask <= write_data_q;
      end
      if (area_weight_selected) begin
        area_weight[weight_entry] <= write_data_q[WEIGHT_WIDTH-1:0];
      end
    end
  end

endmodule
