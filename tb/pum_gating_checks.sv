// Compile this file after pum_tb.sv, on the RTL only. Sign-off's bench must keep to the ports, and its netlist and
// mutant runs have no hierarchy, so the file stays out of the bench's file list.
module pum_gated_register_check #(
  parameter int    WIDTH = 1,
  parameter string PART = "",
  parameter int    HALF = -1,
  parameter string STEP_NAME = "stage",
  parameter int    STEP = 0
) (
  input logic             clk,
  input logic             scan_en,
  input logic             slot_valid,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);

  string            name;
  int               id = -1;
  bit               hold_due = 1'b0;
  bit               slot_load_due = 1'b0;
  bit               scan_load_due = 1'b0;
  logic [WIDTH-1:0] q_before;
  logic [WIDTH-1:0] d_before;

  initial begin
    name = PART;
    if (HALF >= 0)
      name = $sformatf("%s half %0d", name, HALF);
    if (STEP > 0)
      name = $sformatf("%s %s %0d", name, STEP_NAME, STEP);
    id = $root.pum_tb.add_gated_register(name);
  end

  // The values before an edge are taken at that edge and judged at the next, when the register holds what the edge
  // gave it. A register holds with its slot empty and scan_en low, and loads D otherwise.
  always @(posedge clk) begin
    if (hold_due && q !== q_before)
      $root.pum_tb.report_error($sformatf("%s loaded with its slot empty and scan_en low", name));
    if (scan_load_due && q !== d_before)
      $root.pum_tb.report_error($sformatf("%s did not load with scan_en high", name));
    else if (slot_load_due && q !== d_before)
      $root.pum_tb.report_error($sformatf("%s did not load its full slot", name));

    hold_due = slot_valid === 1'b0 && scan_en === 1'b0;
    slot_load_due = slot_valid === 1'b1;
    scan_load_due = scan_en === 1'b1;
    q_before = q;
    d_before = d;
    if (d !== q) begin
      if (hold_due)
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_HOLD);
      else if (scan_load_due && slot_valid === 1'b0)
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_SCAN_EMPTY);
      else if (scan_load_due && slot_load_due)
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_SCAN_FULL);
    end
  end

endmodule

// A register-file gate clocks registers that keep their hold multiplexer, so their values
// never show whether the gate opened. The gate's own clock is judged instead: at each edge
// it must pulse exactly when the load condition, written here apart from the RTL's enable,
// or scan_en is high. Its edges count as the bench's three kinds: closed, opened by scan_en
// alone, and opened by the load condition.
module pum_gated_clock_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic gated_clk,
  input logic scan_en,
  input logic load
);

  int id = -1;
  bit pulsed = 1'b0;
  bit expected = 1'b0;
  bit scan_only = 1'b0;
  bit judged = 1'b0;

  initial id = $root.pum_tb.add_gated_register(NAME);

  always @(posedge gated_clk)
    pulsed = 1'b1;

  always @(posedge clk) begin
    expected = load === 1'b1 || scan_en === 1'b1;
    scan_only = load === 1'b0 && scan_en === 1'b1;
    judged = !$isunknown(load) && !$isunknown(scan_en);
  end

  always @(negedge clk) begin
    if (judged) begin
      if (pulsed != expected)
        $root.pum_tb.report_error($sformatf("%s: gated clock %s where %s was due", NAME,
                                            pulsed ? "pulsed" : "stayed low", expected ? "a pulse" : "none"));
      if (!pulsed)
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_HOLD);
      else if (scan_only)
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_SCAN_EMPTY);
      else
        $root.pum_tb.count_gated_edge(id, $root.pum_tb.GATED_SCAN_FULL);
    end
    pulsed = 1'b0;
  end

endmodule

module pum_clock_gate_count;

  initial $root.pum_tb.add_clock_gate();

endmodule

module pum_gating_checks
  import pum_pkg::*;
();

  // registered half-sorter levels, as the network places them
  function automatic int unsigned level_edge(int unsigned level);
    if (PHI_BINS == 32)
      return (level + 1) / 2;
    else if (level <= 4)
      return (level + 1) / 2 + 1;
    else
      return level - 1;
  endfunction

  function automatic bit level_registered(int unsigned level);
    return level == HALF_LEVELS || level_edge(level + 1) != level_edge(level);
  endfunction

  // input register, whose D is the ring with every column that the register file's PHI_MASK masks at 0
  for (genvar h = 0; h < 2; h++) begin : input_register
    logic [HALF_WIDTH-1:0] d;

    for (genvar t = 0; t < HALF_TOWERS; t++) begin : tower
      localparam int TOWER = h * HALF_TOWERS + t;

      assign d[t*TOWER_WIDTH +: TOWER_WIDTH] = $root.pum_tb.dut.u_regs.phi_mask[TOWER]
                                               ? '0 : $root.pum_tb.dut.u_framer.tower_in_data[TOWER*TOWER_WIDTH +: TOWER_WIDTH];
    end

    pum_gated_register_check #(
      .WIDTH(HALF_WIDTH),
      .PART("input register"),
      .HALF(h)
    ) u_check (
      .clk($root.pum_tb.dut.clk),
      .scan_en($root.pum_tb.dut.scan_en),
      .slot_valid($root.pum_tb.dut.u_framer.tower_in_valid),
      .d(d),
      .q($root.pum_tb.dut.u_framer.half[h].towers_q)
    );
  end

  // sorting network
  for (genvar h = 0; h < 2; h++) begin : network
    if (PHI_BINS == 16) begin : pair_sum
      logic [HALF_BINS*BIN_WIDTH-1:0] d;
      logic [HALF_BINS*BIN_WIDTH-1:0] q;

      for (genvar b = 0; b < HALF_BINS; b++) begin : bin
        localparam int EVEN = 2 * (h * HALF_BINS + b);

        assign d[b*BIN_WIDTH +: BIN_WIDTH] = {1'b0, $root.pum_tb.dut.u_sort_network.towers[EVEN*TOWER_WIDTH +: TOWER_WIDTH]}
                                             + {1'b0, $root.pum_tb.dut.u_sort_network.towers[(EVEN+1)*TOWER_WIDTH +: TOWER_WIDTH]};
        assign q[b*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.half[h].bin_value[b];
      end

      pum_gated_register_check #(
        .WIDTH(HALF_BINS * BIN_WIDTH),
        .PART("network pair sums"),
        .HALF(h)
      ) u_check (
        .clk($root.pum_tb.dut.clk),
        .scan_en($root.pum_tb.dut.scan_en),
        .slot_valid($root.pum_tb.dut.u_sort_network.edge_valid[0]),
        .d(d),
        .q(q)
      );
    end

    for (genvar l = 1; l <= HALF_LEVELS; l++) begin : level
      if (level_registered(l)) begin : stage
        logic [HALF_BINS*BIN_WIDTH-1:0] d;
        logic [HALF_BINS*BIN_WIDTH-1:0] q;

        for (genvar i = 0; i < HALF_BINS; i++) begin : bin
          assign d[i*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.half[h].level[l].result[i];
          assign q[i*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.half[h].level[l].value[i];
        end

        pum_gated_register_check #(
          .WIDTH(HALF_BINS * BIN_WIDTH),
          .PART("network"),
          .HALF(h),
          .STEP_NAME("level"),
          .STEP(l)
        ) u_check (
          .clk($root.pum_tb.dut.clk),
          .scan_en($root.pum_tb.dut.scan_en),
          .slot_valid($root.pum_tb.dut.u_sort_network.edge_valid[level_edge(l)-1]),
          .d(d),
          .q(q)
        );
      end
    end
  end

  // reductions after the merge, both halves behind one gate
  for (genvar r = 1; r < HALF_LOG; r++) begin : reduction
    if (r == 1 || r == HALF_LOG - 1) begin : stage
      localparam int SIZE = HALF_BINS >> r;
      localparam int EDGE = (r == 1) ? 6 : 7;

      logic [2*SIZE*BIN_WIDTH-1:0] d;
      logic [2*SIZE*BIN_WIDTH-1:0] q;

      for (genvar i = 0; i < SIZE; i++) begin : pair
        assign d[i*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.reduction[r].lower_result[i];
        assign d[(SIZE+i)*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.reduction[r].upper_result[i];
        assign q[i*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.reduction[r].lower_value[i];
        assign q[(SIZE+i)*BIN_WIDTH +: BIN_WIDTH] = $root.pum_tb.dut.u_sort_network.reduction[r].upper_value[i];
      end

      pum_gated_register_check #(
        .WIDTH(2 * SIZE * BIN_WIDTH),
        .PART("network"),
        .STEP_NAME("reduction"),
        .STEP(r)
      ) u_check (
        .clk($root.pum_tb.dut.clk),
        .scan_en($root.pum_tb.dut.scan_en),
        .slot_valid($root.pum_tb.dut.u_sort_network.edge_valid[EDGE-1]),
        .d(d),
        .q(q)
      );
    end
  end

  // delay line
  for (genvar h = 0; h < 2; h++) begin : delay_line
    for (genvar s = 1; s <= DELAY_STAGES; s++) begin : stage
      pum_gated_register_check #(
        .WIDTH(HALF_WIDTH),
        .PART("delay line"),
        .HALF(h),
        .STEP(s)
      ) u_check (
        .clk($root.pum_tb.dut.clk),
        .scan_en($root.pum_tb.dut.scan_en),
        .slot_valid($root.pum_tb.dut.u_delay_line.stage_valid[s-1]),
        .d($root.pum_tb.dut.u_delay_line.half[h].stage[s].source),
        .q($root.pum_tb.dut.u_delay_line.half[h].stage[s].towers_q)
      );
    end
  end

  // output register, with the density beside the first half
  for (genvar h = 0; h < 2; h++) begin : output_register
    localparam int WIDTH = HALF_WIDTH + ((h == 0) ? DENSITY_WIDTH : 0);

    logic [WIDTH-1:0] d;
    logic [WIDTH-1:0] q;

    for (genvar t = 0; t < HALF_TOWERS; t++) begin : subtractor
      assign d[t*TOWER_WIDTH +: TOWER_WIDTH] = $root.pum_tb.dut.u_subtract.half[h].subtractor[t].result;
    end

    assign q[HALF_WIDTH-1:0] = $root.pum_tb.dut.u_subtract.half[h].towers_q;

    if (h == 0) begin : density
      assign d[WIDTH-1:HALF_WIDTH] = $root.pum_tb.dut.u_subtract.density_q;
      assign q[WIDTH-1:HALF_WIDTH] = $root.pum_tb.dut.u_subtract.tower_out_density;
    end

    pum_gated_register_check #(
      .WIDTH(WIDTH),
      .PART("output register"),
      .HALF(h)
    ) u_check (
      .clk($root.pum_tb.dut.clk),
      .scan_en($root.pum_tb.dut.scan_en),
      .slot_valid($root.pum_tb.dut.u_subtract.output_load),
      .d(d),
      .q(q)
    );
  end

  // register file
  pum_gated_clock_check #(
    .NAME("register file access registers")
  ) u_access_check (
    .clk($root.pum_tb.dut.clk),
    .gated_clk($root.pum_tb.dut.u_regs.access_clk),
    .scan_en($root.pum_tb.dut.scan_en),
    .load($root.pum_tb.dut.u_regs.reset || ($root.pum_tb.dut.u_regs.request_sync && $root.pum_tb.dut.u_regs.armed_q)
          || $root.pum_tb.dut.u_regs.perform_q)
  );

  pum_gated_clock_check #(
    .NAME("register file event count")
  ) u_event_count_check (
    .clk($root.pum_tb.dut.clk),
    .gated_clk($root.pum_tb.dut.u_regs.event_count_clk),
    .scan_en($root.pum_tb.dut.scan_en),
    .load($root.pum_tb.dut.u_regs.reset || $root.pum_tb.dut.u_regs.event_step)
  );

  pum_gated_clock_check #(
    .NAME("register file saturation count")
  ) u_saturation_count_check (
    .clk($root.pum_tb.dut.clk),
    .gated_clk($root.pum_tb.dut.u_regs.saturation_count_clk),
    .scan_en($root.pum_tb.dut.scan_en),
    .load($root.pum_tb.dut.u_regs.reset || $root.pum_tb.dut.u_regs.saturation_step != 0)
  );

  pum_gated_clock_check #(
    .NAME("register file frame errors")
  ) u_frame_errors_check (
    .clk($root.pum_tb.dut.clk),
    .gated_clk($root.pum_tb.dut.u_regs.frame_errors_clk),
    .scan_en($root.pum_tb.dut.scan_en),
    .load($root.pum_tb.dut.u_regs.reset || $root.pum_tb.dut.u_regs.frame_error_step)
  );

endmodule

bind pum_tb pum_gating_checks u_gating_checks ();
bind pum_clock_gate pum_clock_gate_count u_count ();
