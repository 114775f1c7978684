module almere_pum
  import pum_pkg::*;
#(
  parameter string KIT = "generic"
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     tower_in_valid,
  input  logic [RING_WIDTH-1:0]    tower_in_data,
  input  logic                     tower_in_first,
  input  logic                     tower_in_last,

  output logic                     tower_out_valid,
  output logic [RING_WIDTH-1:0]    tower_out_data,
  output logic                     tower_out_first,
  output logic                     tower_out_last,
  output logic [DENSITY_WIDTH-1:0] tower_out_density,

  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [ADDRESS_WIDTH-1:0] apb_paddr,
  input  logic [DATA_WIDTH-1:0]    apb_pwdata,
  output logic [DATA_WIDTH-1:0]    apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [8:0]               scan_in,
  output logic [8:0]               scan_out
);

  // resets
  logic core_reset;
  logic apb_reset;

  pum_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  pum_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(apb_reset)
  );

  // tower pipeline
  logic                                  input_valid;
  logic [RING_WIDTH-1:0]                 input_towers;
  ring_control_t                         framer_control;
  logic [BIN_WIDTH-1:0]                  lower_rank [2];
  logic [BIN_WIDTH-1:0]                  upper_rank [2];
  ring_control_t                         network_control;
  logic [7:2]                            network_valid;
  logic [MEDIAN_WIDTH-1:0]               median;
  ring_flags_t                           median_flags;
  logic                                  median_link;
  logic [RING_INDEX_WIDTH-1:0]           median_ring_index;
  logic                                  lookahead_valid;
  logic [DENSITY_WIDTH-1:0]              density;
  ring_flags_t                           smoother_flags;
  logic [PILEUP_WIDTH-1:0]               pileup;
  logic [DENSITY_WIDTH-1:0]              pileup_density;
  ring_flags_t                           multiply_flags;
  logic [RING_WIDTH-1:0]                 delayed_towers;

  // registers
  logic                                  event_step;
  logic [SATURATION_STEP_WIDTH-1:0]      saturation_step;
  logic                                  frame_error_step;
  logic [RING_INDEX_WIDTH-1:0]           ring_count;
  logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0] area_weight;
  logic [TOWERS-1:0]                     phi_mask;
  logic                                  request;
  logic [ADDRESS_WIDTH-1:0]              request_address;
  logic [DATA_WIDTH-1:0]                 request_write_data;
  logic                                  request_write;
  logic                                  acknowledge;
  logic [DATA_WIDTH-1:0]                 response_data;
  logic                                  response_error;
  logic                                  core_ready;

  pum_framer #(
    .KIT(KIT)
  ) u_framer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .tower_in_valid(tower_in_valid),
    .tower_in_data(tower_in_data),
    .tower_in_first(tower_in_first),
    .tower_in_last(tower_in_last),
    .ring_count(ring_count),
    .phi_mask(phi_mask),
    .input_valid(input_valid),
    .towers(input_towers),
    .control(framer_control),
    .event_step(event_step),
    .saturation_step(saturation_step),
    .frame_error_step(frame_error_step)
  );

  pum_sort_network #(
    .KIT(KIT)
  ) u_sort_network (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .input_valid(input_valid),
    .towers(input_towers),
    .control_in(framer_control),
    .lower_rank(lower_rank),
    .upper_rank(upper_rank),
    .control_out(network_control),
    .stage_valid(network_valid)
  );

  pum_median u_median (
    .clk(clk),
    .reset(core_reset),
    .lower_rank(lower_rank),
    .upper_rank(upper_rank),
    .control_in(network_control),
    .median(median),
    .flags(median_flags),
    .link(median_link),
    .ring_index(median_ring_index)
  );

  pum_eta_smoother u_eta_smoother (
    .clk(clk),
    .reset(core_reset),
    .median(median),
    .flags_in(median_flags),
    .link(median_link),
    .lookahead_valid(lookahead_valid),
    .density(density),
    .flags(smoother_flags)
  );

  pum_area_multiply u_area_multiply (
    .clk(clk),
    .reset(core_reset),
    .area_weight(area_weight),
    .weight_index(median_ring_index),
    .density_in(density),
    .flags_in(smoother_flags),
    .pileup(pileup),
    .density_out(pileup_density),
    .flags_out(multiply_flags)
  );

  pum_delay_line #(
    .KIT(KIT)
  ) u_delay_line (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid({multiply_flags.valid, smoother_flags.valid, lookahead_valid, median_flags.valid, network_valid, framer_control.valid, input_valid}),
    .towers_in(input_towers),
    .towers_out(delayed_towers)
  );

  pum_subtract #(
    .KIT(KIT)
  ) u_subtract (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .towers(delayed_towers),
    .pileup(pileup),
    .density(pileup_density),
    .flags(multiply_flags),
    .tower_out_valid(tower_out_valid),
    .tower_out_data(tower_out_data),
    .tower_out_first(tower_out_first),
    .tower_out_last(tower_out_last),
    .tower_out_density(tower_out_density)
  );

  pum_regs #(
    .KIT(KIT)
  ) u_regs (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_ready(core_ready),
    .event_step(event_step),
    .saturation_step(saturation_step),
    .frame_error_step(frame_error_step),
    .ring_count(ring_count),
    .area_weight(area_weight),
    .phi_mask(phi_mask)
  );

  pum_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_ready(core_ready)
  );

  // chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
