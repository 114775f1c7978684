module pum_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pum_tb_model::*;

  localparam int LATENCY = 14;
  localparam int INDEX_EDGE = 1;
  localparam int WEIGHT_EDGE = 9;
  localparam int COUNT_EDGES = 3;
  localparam int RING_MAX = 40;

  localparam int RING_COUNT_ADDRESS = 'h000;
  localparam int EVENT_COUNT_ADDRESS = 'h004;
  localparam int SATURATION_COUNT_ADDRESS = 'h008;
  localparam int FRAME_ERRORS_ADDRESS = 'h00C;
  localparam int PHI_MASK_ADDRESS = 'h010;
  localparam int REVISION_ADDRESS = 'h014;
  localparam int AREA_WEIGHT_ADDRESS = 'h100;
  localparam int RING_COUNT_RESET = 40;
  localparam int AREA_WEIGHT_RESET = 'h80;
  localparam int PHI_MASK_RESET = 0;
  localparam int ALL_REGISTERS = -1;

  // REVISION: build from the level's design description, release 1.6, metal revision 0
  localparam bit [31:0] REVISION = {8'(`PUM_BUILD), 8'd1, 8'd6, 8'd0};

  localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int STREAM = 0;
  localparam int SEQUENCE = 1;
  localparam int NOISE = 2;

  // device under test
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tower_in_valid = 1'b0;
  logic [287:0] tower_in_data = '0;
  logic         tower_in_first = 1'b0;
  logic         tower_in_last = 1'b0;
  logic         tower_out_valid;
  logic [287:0] tower_out_data;
  logic         tower_out_first;
  logic         tower_out_last;
  logic [11:0]  tower_out_density;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  almere_pum dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tower_in_valid    (tower_in_valid),
    .tower_in_data     (tower_in_data),
    .tower_in_first    (tower_in_first),
    .tower_in_last     (tower_in_last),
    .tower_out_valid   (tower_out_valid),
    .tower_out_data    (tower_out_data),
    .tower_out_first   (tower_out_first),
    .tower_out_last    (tower_out_last),
    .tower_out_density (tower_out_density),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  typedef int int_queue_t [$];

  // run settings
  string  test_name = "workload";
  string  then_name = "";
  string  cases_folder = "tests/cases";
  bit     run_started = 1'b0;
  int     seed = 1;
  real    period_ns = 1.0;
  real    pclk_ns = 0.0;
  longint period_ps = 1000;
  longint pclk_period_ps = 5000;
  longint pclk_offset_ps = 0;
  int     watchdog_edges = 40000;
  bit     trace = 1'b0;

  // test_mode high takes each reset pin straight to its domain, which then resets at the next edge of its clock
  bit     reset_bypass = 1'b0;

  function automatic int reset_edge_early();
    return reset_bypass ? 1 : 3;
  endfunction

  function automatic int reset_edge_late();
    return reset_bypass ? 1 : 4;
  endfunction

  // clk domain state
  int unsigned clk_edge = 0;
  longint      clk_edge_ps = 0;
  int          core_pins_seen = 0;
  bit          core_pin_one_back = 1'b0;
  bit          core_pin_two_back = 1'b0;
  bit          core_reset_previous = 1'b0;
  bit          core_judging = 1'b0;
  int          drive_vector_line = -1;
  bit          drive_sustained = 1'b0;

  // figures of the sustained workload
  int          latency_low = 1000;
  int          latency_high = 0;
  int          sustained_outputs = 0;
  int unsigned sustained_first_edge = 0;
  int unsigned sustained_last_edge = 0;
  real         sustained_from_ns = 0.0;
  real         sustained_to_ns = 0.0;
  int          rings_in_window = 0;

  // the sustained workload of mask_workload, measured apart so that the figures above stay those of workload
  bit          mask_sustained = 1'b0;
  bit          drive_mask_sustained = 1'b0;
  int          mask_sustained_outputs = 0;
  int unsigned mask_sustained_first_edge = 0;
  int unsigned mask_sustained_last_edge = 0;

  // every column masked: each output beat of a ring sampled with that mask must be 0
  bit          all_masked_check = 1'b0;
  int          all_masked_beats = 0;
  int          all_masked_errors = 0;

  function automatic real cycles_per_ring();
    if (sustained_outputs == 0)
      return 0.0;
    return real'(sustained_last_edge - sustained_first_edge + 1) / real'(sustained_outputs);
  endfunction

  // scan_en high at the previous clk edge, when every clock gate was open
  bit scan_previous = 1'b0;
  int scan_edges = 0;

  // flush by scan_en after a core reset, judged apart from the scoreboard
  typedef struct {
    int unsigned  edge_number;
    logic         valid;
    logic         first;
    logic         last;
    logic [287:0] data;
    logic [11:0]  density;
    logic [8:0]   scan_out;
  } flush_edge_t;

  localparam int FLUSH_EDGES = 1000;
  localparam int FLUSH_WEIGHT = 'h80;

  bit           flush_sampling = 1'b0;
  bit           flush_watch = 1'b0;
  bit           flush_watch_ended = 1'b0;
  bit           flush_apb_watch = 1'b0;
  int           flush_apb_outputs = 0;
  int unsigned  flush_fall_edge = 0;
  int unsigned  flush_start_edge = 0;
  logic [287:0] flush_samples [int unsigned];
  logic [287:0] flush_last_sample;
  logic [31:0]  flush_mask = '0;
  int           flush_edge_seen = 0;
  flush_edge_t  flush_edges [$];
  bit           hold_idle_data = 1'b0;
  int           distinct_bases [2] = '{-1, -1};

  // verdict
  int error_count = 0;
  int checked_beats = 0;
  int checked_transfers = 0;
  int applied_resets = 0;
  bit run_finished = 1'b0;
  bit print_figures = 1'b0;

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (print_figures) begin
      $display("FIGURE latency_cycles %0d", latency_high);
      $display("FIGURE cycles_per_ring %0.3f", cycles_per_ring());
      $display("FIGURE sustained_from_ns %0.3f", sustained_from_ns);
      $display("FIGURE sustained_to_ns %0.3f", sustained_to_ns);
    end
    $display("run %s: %0d output beats (%0d inside a weight write window) and %0d transfers checked, %0d resets, %0d errors",
             test_name, checked_beats, rings_in_window, checked_transfers, applied_resets, error_count);
    if (mask_window_rings > 0)
      $display("PHI_MASK: %0d rings sampled inside a write window that changes them", mask_window_rings);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 100)
      finish_run();
  endfunction

  // Gated registers and clock gates, as reported by tb/pum_gating_checks.sv where a build adds that file. An edge is
  // counted only where D differed from Q, since a hold and a load look the same otherwise.
  typedef struct {
    string  name;
    longint holds;
    longint scan_empty;
    longint scan_full;
  } gated_register_t;

  localparam int GATED_HOLD = 0;
  localparam int GATED_SCAN_EMPTY = 1;
  localparam int GATED_SCAN_FULL = 2;

  gated_register_t gated_registers [$];
  int              clock_gates = 0;

  function automatic int add_gated_register(string name);
    gated_register_t entry;

    entry.name = name;
    entry.holds = 0;
    entry.scan_empty = 0;
    entry.scan_full = 0;
    gated_registers.push_back(entry);
    return gated_registers.size() - 1;
  endfunction

  function automatic void add_clock_gate();
    clock_gates++;
  endfunction

  function automatic void count_gated_edge(int id, int kind);
    case (kind)
      GATED_HOLD: gated_registers[id].holds++;
      GATED_SCAN_EMPTY: gated_registers[id].scan_empty++;
      default: gated_registers[id].scan_full++;
    endcase
  endfunction

  function automatic void judge_gating();
    longint holds;
    longint scan_empty;
    longint scan_full;
    int     incomplete;

    if (gated_registers.size() == 0 && clock_gates == 0) begin
      if (test_name == "clock_gating")
        report_error("this build has no clock gating checks, so tb/pum_gating_checks.sv must be compiled with the bench");
      return;
    end

    holds = 0;
    scan_empty = 0;
    scan_full = 0;
    incomplete = 0;
    foreach (gated_registers[i]) begin
      holds += gated_registers[i].holds;
      scan_empty += gated_registers[i].scan_empty;
      scan_full += gated_registers[i].scan_full;
      if (test_name == "clock_gating" && (gated_registers[i].holds == 0 || gated_registers[i].scan_empty == 0
                                          || gated_registers[i].scan_full == 0)) begin
        incomplete++;
        report_error($sformatf("%s: %0d holds, %0d loads of an empty slot and %0d of a full one with scan_en high",
                               gated_registers[i].name, gated_registers[i].holds, gated_registers[i].scan_empty,
                               gated_registers[i].scan_full));
      end
    end
    if (gated_registers.size() != clock_gates)
      report_error($sformatf("%0d gated registers checked behind %0d clock gates", gated_registers.size(), clock_gates));
    $display("clock gating: %0d registers behind %0d gates, %0d clk edges with scan_en high, %0d holds, %0d loads of an empty slot and %0d of a full one with scan_en high, %0d registers without one of each",
             gated_registers.size(), clock_gates, scan_edges, holds, scan_empty, scan_full, incomplete);
  endfunction

  // random numbers, one sequence for the stream, one for the test and one for idle inputs
  bit [63:0] random_state [3];

  function automatic int unsigned random_word(int source);
    bit [63:0] x;

    x = random_state[source];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[source] = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(int source, int limit);
    return int'(random_word(source) % 32'(limit));
  endfunction

  function automatic int random_range(int source, int low, int high);
    return low + random_below(source, high - low + 1);
  endfunction

  // time in picoseconds; $realtime goes through a real variable, because inside an expression it was seen
  // rounded to whole nanoseconds
  function automatic longint now_ps();
    real now;

    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit on_clock_edge(longint t);
    return (t % (period_ps / 2) == 0) || ((t - pclk_offset_ps) % (pclk_period_ps / 2) == 0);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0)
      #(real'(delay) / 1000.0);
  endtask

  // waits at least delay and ends off every clock edge
  task automatic wait_quiet(longint delay);
    longint target;

    target = now_ps() + delay;
    while (on_clock_edge(target))
      target++;
    wait_ps(target - now_ps());
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  function automatic longint greatest_divisor(longint a, longint b);
    longint r;

    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // settings and clocks
  task automatic configure();
    longint common;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 5.0 * period_ns;

    // even periods in picoseconds, so that every edge lies on the time grid
    period_ps = 2 * longint'($rtoi(period_ns * 500.0 + 0.5));
    pclk_period_ps = 2 * longint'($rtoi(pclk_ns * 500.0 + 0.5));
    if (period_ps < 2 || pclk_period_ps < 3 * period_ps)
      report_error($sformatf("pclk period %0d ps must be over three clk periods of %0d ps", pclk_period_ps, period_ps));

    random_state[STREAM] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    random_state[SEQUENCE] = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    random_state[NOISE] = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    for (int i = 0; i < 8; i++) begin
      void'(random_word(STREAM));
      void'(random_word(SEQUENCE));
      void'(random_word(NOISE));
    end

    // a pclk phase at which no edge of one clock meets an edge of the other
    common = greatest_divisor(period_ps / 2, pclk_period_ps / 2);
    pclk_offset_ps = random_below(SEQUENCE, int'(pclk_period_ps));
    if (common > 1 && pclk_offset_ps % common == 0)
      pclk_offset_ps += common / 2;

    if (BINS != 32 && BINS != 16)
      report_error($sformatf("PHI_BINS is %0d, the scoreboard knows 32 and 16", BINS));

    $display("run %s, seed %0d, clk %0d ps, pclk %0d ps, pclk phase %0d ps, PHI_BINS %0d",
             test_name, seed, period_ps, pclk_period_ps, pclk_offset_ps, BINS);
  endtask

  // each run sets its own limit, counted from the edge at which it starts
  function automatic void set_watchdog(int edges);
    watchdog_edges = clk_edge + edges;
  endfunction

  task automatic run_clocks();
    fork
      forever begin
        wait_ps(period_ps / 2);
        clk = ~clk;
      end
      begin
        wait_ps(pclk_offset_ps);
        forever begin
          wait_ps(pclk_period_ps / 2);
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // reset pins and what each domain makes of them
  typedef struct {
    longint fall_ps;
    longint rise_ps;
  } episode_t;

  episode_t core_episodes [$];
  episode_t apb_episodes [$];

  function automatic void set_core_reset(bit level);
    episode_t episode;

    if (level === rst_n)
      return;
    rst_n = level;
    if (trace)
      $display("%0.3f ns: rst_n %b", $realtime, level);
    if (!level) begin
      episode.fall_ps = now_ps();
      episode.rise_ps = FOREVER_PS;
      core_episodes.push_back(episode);
      applied_resets++;
    end else
      core_episodes[core_episodes.size() - 1].rise_ps = now_ps();
  endfunction

  function automatic void set_apb_reset(bit level);
    episode_t episode;

    if (level === presetn)
      return;
    presetn = level;
    if (trace)
      $display("%0.3f ns: presetn %b", $realtime, level);
    if (!level) begin
      episode.fall_ps = now_ps();
      episode.rise_ps = FOREVER_PS;
      apb_episodes.push_back(episode);
      applied_resets++;
    end else
      apb_episodes[apb_episodes.size() - 1].rise_ps = now_ps();
  endfunction

  // A pin change in the aperture of a clk edge that the synchronizer's first flop resolves to the old level. The pin
  // changes 1 ps after the edge, and every model of the bench takes it as changed 1 ps before, so the domain acts at
  // the fourth edge after the change. A zero-delay simulation gives the third edge for any other change. The task
  // returns at the edge and tells its number.
  task automatic wait_clk_aperture(output int unsigned edge_number);
    do
      @(posedge clk);
    while (on_clock_edge(now_ps() + 1));
    wait_ps(1);
    edge_number = clk_edge;
  endtask

  task automatic fall_core_reset_late(output int unsigned edge_number);
    episode_t episode;

    wait_clk_aperture(edge_number);
    rst_n = 1'b0;
    if (trace)
      $display("%0.3f ns: rst_n 0 in the aperture of clk edge %0d", $realtime, edge_number);
    episode.fall_ps = now_ps() - 2;
    episode.rise_ps = FOREVER_PS;
    core_episodes.push_back(episode);
    applied_resets++;
  endtask

  task automatic wait_pclk_aperture();
    do
      @(posedge pclk);
    while (on_clock_edge(now_ps() + 1));
    wait_ps(1);
  endtask

  // presetn falls and rises in the aperture of a pclk edge, so the bridge's reset acts and releases at the fourth edge
  task automatic pulse_apb_reset_late(longint low_ps);
    episode_t episode;

    wait_pclk_aperture();
    presetn = 1'b0;
    if (trace)
      $display("%0.3f ns: presetn 0 in the aperture of a pclk edge", $realtime);
    episode.fall_ps = now_ps() - 2;
    episode.rise_ps = FOREVER_PS;
    apb_episodes.push_back(episode);
    applied_resets++;
    wait_quiet(low_ps);
    wait_pclk_aperture();
    presetn = 1'b1;
    if (trace)
      $display("%0.3f ns: presetn 1 in the aperture of a pclk edge", $realtime);
    apb_episodes[apb_episodes.size() - 1].rise_ps = now_ps() - 2;
  endtask

  task automatic rise_core_reset_late();
    int unsigned edge_number;

    wait_clk_aperture(edge_number);
    rst_n = 1'b1;
    if (trace)
      $display("%0.3f ns: rst_n 1 in the aperture of clk edge %0d", $realtime, edge_number);
    core_episodes[core_episodes.size() - 1].rise_ps = now_ps() - 2;
  endtask

  task automatic pulse_core_reset(longint low_ps);
    wait_quiet(0);
    set_core_reset(1'b0);
    wait_quiet(low_ps);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_apb_reset(longint low_ps);
    wait_quiet(0);
    set_apb_reset(1'b0);
    wait_quiet(low_ps);
    set_apb_reset(1'b1);
  endtask

  function automatic longint core_reset_minimum();
    return 4 * period_ps + 4 * pclk_period_ps + 1;
  endfunction

  function automatic longint apb_reset_minimum();
    return 4 * pclk_period_ps + 1;
  endfunction

  // register model: each change is a write or a core reset, seen somewhere from low_ps to high_ps
  typedef struct {
    int     id;
    int     address;
    longint low_ps;
    longint high_ps;
    int     value;
    bit     cut;
    longint taken_ps;
    longint perform_low_ps;
    longint perform_high_ps;
  } change_t;

  change_t changes [$];
  int      next_change_id = 1;
  longint  core_reset_edges [$];

  function automatic int reset_value(int address);
    if (address == PHI_MASK_ADDRESS)
      return PHI_MASK_RESET;
    return (address == RING_COUNT_ADDRESS) ? RING_COUNT_RESET : AREA_WEIGHT_RESET;
  endfunction

  function automatic int add_change(int address, longint low_ps, longint high_ps, int value);
    change_t change;

    change.id = next_change_id++;
    change.address = address;
    change.low_ps = low_ps;
    change.high_ps = high_ps;
    change.value = value;
    change.cut = 1'b0;
    change.taken_ps = FOREVER_PS;
    change.perform_low_ps = -1;
    change.perform_high_ps = FOREVER_PS;
    changes.push_back(change);
    return change.id;
  endfunction

  function automatic int change_position(int id);
    foreach (changes[i])
      if (changes[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic void remove_change(int id);
    int i;

    i = change_position(id);
    if (i >= 0) begin
      if (changes[i].address == PHI_MASK_ADDRESS)
        mask_change_never(id);
      changes.delete(i);
    end
  endfunction

  function automatic void close_change(int id, longint high_ps);
    int i;

    i = change_position(id);
    if (i >= 0)
      changes[i].high_ps = high_ps;
  endfunction

  // values that a register can hold at some time from low_ps to high_ps
  function automatic int_queue_t register_candidates(int address, longint low_ps, longint high_ps);
    int_queue_t values;
    int     settled;
    longint settled_high;
    longint settled_low;
    int     value;
    bit     known;

    settled = reset_value(address);
    settled_high = -1;
    settled_low = -1;
    foreach (changes[i]) begin
      if (changes[i].address != address && changes[i].address != ALL_REGISTERS)
        continue;
      value = (changes[i].address == ALL_REGISTERS) ? reset_value(address) : changes[i].value;
      if (changes[i].high_ps < low_ps) begin
        if (changes[i].high_ps > settled_high || (changes[i].high_ps == settled_high && changes[i].low_ps >= settled_low)) begin
          settled = value;
          settled_high = changes[i].high_ps;
          settled_low = changes[i].low_ps;
        end
      end else if (changes[i].low_ps <= high_ps) begin
        known = 1'b0;
        foreach (values[j])
          if (values[j] == value)
            known = 1'b1;
        if (!known)
          values.push_back(value);
      end
    end
    known = 1'b0;
    foreach (values[j])
      if (values[j] == settled)
        known = 1'b1;
    if (!known)
      values.push_front(settled);
    return values;
  endfunction

  function automatic int weight_address(int index);
    return AREA_WEIGHT_ADDRESS + 4 * index;
  endfunction

  // counter model: what each accepted or dropped beat adds, since the last core reset
  // saturated_extra is the count that a PHI_MASK write in flight may add to saturated, until the ring's mask is known
  typedef struct {
    longint sample_ps;
    int     events;
    int     saturated;
    int     saturated_extra;
    int     errors;
    int     state;
  } count_step_t;

  localparam int STEP_COUNTED = 0;
  localparam int STEP_UNSURE = 1;
  localparam int STEP_KEPT = 2;
  localparam int STEP_LOST = 3;

  count_step_t count_steps [$];
  longint      count_reset_ps = 0;
  int unsigned count_reset_edge = 0;
  longint      counts_before_reset [3];

  function automatic int step_amount(count_step_t step, int which);
    if (which == 0)
      return step.events;
    if (which == 1)
      return step.saturated;
    return step.errors;
  endfunction

  function automatic void counter_bounds(int which, longint access_ps, longint end_ps, output longint low, output longint high);
    low = 0;
    high = 0;
    foreach (count_steps[i]) begin
      if (count_steps[i].state != STEP_LOST && count_steps[i].sample_ps <= end_ps)
        high += step_amount(count_steps[i], which) + ((which == 1) ? count_steps[i].saturated_extra : 0);
      if ((count_steps[i].state == STEP_COUNTED || count_steps[i].state == STEP_KEPT)
          && count_steps[i].sample_ps + COUNT_EDGES * period_ps <= access_ps)
        low += step_amount(count_steps[i], which);
    end

    // a core reset near the read may have come before or after it
    if (count_reset_ps >= access_ps - (COUNT_EDGES + 2) * period_ps) begin
      low = 0;
      if (counts_before_reset[which] > high)
        high = counts_before_reset[which];
    end
  endfunction

  // a counter read returns the count at one edge, so it must be one of the running sums
  function automatic bit counter_reachable(int which, longint access_ps, longint end_ps, bit [31:0] value);
    longint sum;
    bit     reachable;

    if (count_reset_ps >= access_ps - (COUNT_EDGES + 2) * period_ps)
      return 1'b1;
    sum = 0;
    reachable = 1'b0;
    foreach (count_steps[i]) begin
      if (count_steps[i].state == STEP_UNSURE && count_steps[i].sample_ps <= end_ps)
        return 1'b1;
      if (which == 1 && count_steps[i].saturated_extra != 0 && count_steps[i].sample_ps <= end_ps)
        return 1'b1;
      if (count_steps[i].sample_ps + COUNT_EDGES * period_ps > access_ps && sum == longint'(value))
        reachable = 1'b1;
      if (count_steps[i].sample_ps > end_ps)
        break;
      if (count_steps[i].state != STEP_LOST)
        sum += step_amount(count_steps[i], which);
    end
    return reachable || sum == longint'(value);
  endfunction

  // scoreboard of the tower stream
  typedef struct {
    int unsigned  sample_edge;
    longint       sample_ps;
    logic [287:0] data;
    bit           first;
    bit           last;
    bit           linked;
    bit           finished;
    bit           optional;
    bit           sustained;
    int           index;
    int           median;
    int           previous_median;
    int           next_median;
    int           count_position;
    logic [287:0] data_new;
    int           median_new;
    int           saturated;
    int           saturated_new;
    int           mask_change;
    int           previous_median_new;
    longint       previous_ps;
    int           previous_change;
    int           next_median_new;
    longint       next_ps;
    int           next_change;
    bit           mask_sustained;
  } beat_t;

  beat_t expected [$];

  bit model_gate_open = 1'b0;
  bit model_event_open = 1'b0;
  bit model_event_clean = 1'b0;
  bit model_previous_accepted = 1'b0;
  bit model_previous_last = 1'b0;
  int model_previous_index = 0;
  int model_previous_median = 0;
  int     model_previous_median_new = 0;
  longint model_previous_ps = 0;
  int     model_previous_change = 0;

  logic [287:0] held_data;
  logic [11:0]  held_density;
  bit           held_known = 1'b0;

  function automatic void settle_optional(beat_t beat, bit kept);
    if (beat.count_position >= 0 && beat.count_position < count_steps.size())
      count_steps[beat.count_position].state = kept ? STEP_KEPT : STEP_LOST;
  endfunction

  function automatic int beat_density(beat_t beat);
    return ring_density(beat.previous_median, beat.median, beat.next_median);
  endfunction

  // PHI_MASK write windows. A write lands at its perform edge, the fourth or fifth clk edge after the pclk edge at which
  // the bridge starts it, so every ring sampled up to that edge takes the old mask and every later one the new. Each
  // hypothesis names the first ring that takes the new mask, or FOREVER_PS for none sampled yet. A ring becomes one only
  // where some edge of that span falls between it and the ring before, and the output beats strike out the
  // hypotheses that they contradict.
  typedef struct {
    int     change_id;
    longint first_ps;
  } mask_hypothesis_t;

  mask_hypothesis_t mask_hypotheses [$];
  longint           mask_last_ring [int];
  int               mask_window_rings = 0;

  // rings whose output showed which mask of a write in flight they took: the first to take only the new one, and the
  // last to take only the old one
  longint           mask_new_seen [int];
  longint           mask_old_seen [int];

  function automatic bit mask_hypothesis_live(int id, longint first_ps);
    foreach (mask_hypotheses[i])
      if (mask_hypotheses[i].change_id == id && mask_hypotheses[i].first_ps == first_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_mask_hypothesis(int id, longint first_ps);
    mask_hypothesis_t hypothesis;

    hypothesis.change_id = id;
    hypothesis.first_ps = first_ps;
    mask_hypotheses.push_back(hypothesis);
  endfunction

  function automatic void mask_ring_sampled(int id, longint sample_ps);
    bit     known;
    int     i;
    longint previous_ps;

    known = 1'b0;
    foreach (mask_hypotheses[j])
      if (mask_hypotheses[j].change_id == id)
        known = 1'b1;
    if (!known)
      add_mask_hypothesis(id, FOREVER_PS);
    previous_ps = mask_last_ring.exists(id) ? mask_last_ring[id] : -1;
    mask_last_ring[id] = sample_ps;
    i = change_position(id);
    if (mask_hypothesis_live(id, FOREVER_PS) && i >= 0 && sample_ps > changes[i].perform_low_ps
        && previous_ps <= changes[i].perform_high_ps)
      add_mask_hypothesis(id, sample_ps);
    mask_window_rings++;
  endfunction

  function automatic void set_perform_window(int id, longint access_ps);
    longint refuse_ps;
    longint refuse_late_ps;
    longint start_ps;
    longint start_late_ps;
    int     i;

    i = change_position(id);
    if (i < 0)
      return;
    bridge_start(access_ps, refuse_ps, refuse_late_ps, start_ps, start_late_ps);
    changes[i].perform_low_ps = clk_edge_after(start_ps, 4);
    changes[i].perform_high_ps = clk_edge_after(start_late_ps, 5);
  endfunction

  // a write that ended okay: a ring sampled after its last possible perform edge took the new mask
  function automatic void mask_change_performed(int id);
    int i;

    i = change_position(id);
    if (i < 0 || !mask_last_ring.exists(id) || mask_last_ring[id] <= changes[i].perform_high_ps
        || !mask_hypothesis_live(id, FOREVER_PS))
      return;
    for (int j = mask_hypotheses.size() - 1; j >= 0; j--)
      if (mask_hypotheses[j].change_id == id && mask_hypotheses[j].first_ps == FOREVER_PS)
        mask_hypotheses.delete(j);
    foreach (mask_hypotheses[j])
      if (mask_hypotheses[j].change_id == id)
        return;
    report_error($sformatf("PHI_MASK write performed from %0.3f to %0.3f ns: rings sampled after the last perform edge took the old mask",
                           real'(changes[i].perform_low_ps) / 1000.0, real'(changes[i].perform_high_ps) / 1000.0));
  endfunction

  // a write that was refused, cut before it reached the register file or undone by a core reset before it began
  function automatic void mask_change_never(int id);
    bit known;

    known = 1'b0;
    foreach (mask_hypotheses[i])
      if (mask_hypotheses[i].change_id == id)
        known = 1'b1;
    if (known && !mask_hypothesis_live(id, FOREVER_PS))
      report_error($sformatf("rings took the PHI_MASK of a write that was never performed (change %0d)", id));
    for (int i = mask_hypotheses.size() - 1; i >= 0; i--)
      if (mask_hypotheses[i].change_id == id && mask_hypotheses[i].first_ps != FOREVER_PS)
        mask_hypotheses.delete(i);
  endfunction

  function automatic bit mask_change_needed(int id);
    int i;

    foreach (expected[j])
      if (expected[j].mask_change == id || expected[j].previous_change == id || expected[j].next_change == id)
        return 1'b1;
    i = change_position(id);
    return i >= 0 && changes[i].high_ps >= clk_edge_ps;
  endfunction

  function automatic void forget_mask_change(int id);
    if (id == 0 || mask_change_needed(id))
      return;
    for (int i = mask_hypotheses.size() - 1; i >= 0; i--)
      if (mask_hypotheses[i].change_id == id)
        mask_hypotheses.delete(i);
  endfunction

  // the towers that the input register takes at this edge, under the mask before and after a write in flight
  function automatic void ring_masks(longint sample_ps, logic [287:0] ring, output logic [287:0] old_ring,
                                     output logic [287:0] new_ring, output int change);
    int_queue_t masks;
    int         open [$];

    masks = register_candidates(PHI_MASK_ADDRESS, sample_ps, sample_ps);
    old_ring = masked_ring(ring, 32'(masks[0]));
    new_ring = old_ring;
    change = 0;
    if (masks.size() < 2)
      return;

    foreach (changes[i])
      if ((changes[i].address == PHI_MASK_ADDRESS || changes[i].address == ALL_REGISTERS)
          && changes[i].low_ps <= sample_ps && changes[i].high_ps >= sample_ps)
        open.push_back(changes[i].id);
    if (masks.size() > 2 || open.size() != 1) begin
      report_error($sformatf("testbench: the ring sampled at clk edge %0d meets %0d PHI_MASK changes in flight",
                             clk_edge, open.size()));
      return;
    end
    new_ring = masked_ring(ring, 32'(masks[1]));
    if (new_ring === old_ring)
      return;
    change = open[0];
    mask_ring_sampled(change, sample_ps);
  endfunction

  // Does the output at the ports match this beat, with one of the weights it may have read and one of the PHI_MASK
  // hypotheses of a write in flight. The hypotheses give at most four choices of old and new mask for the ring and its
  // two neighbors, and each choice is judged once.
  function automatic bit output_matches(beat_t beat, bit record);
    int_queue_t weights;
    int         density;
    longint     read_ps;
    bit         matched [$];
    bit         any;
    bit         uses_new;
    int         address;
    int         id;
    longint     firsts [$];
    bit         judged [8];
    bit         fits [8];
    int         choice;
    int         choices [$];
    bit         own_new;
    bit         own_old;
    logic [287:0] ring;

    id = (beat.mask_change != 0) ? beat.mask_change : (beat.previous_change != 0) ? beat.previous_change : beat.next_change;
    if ((beat.mask_change != 0 && beat.mask_change != id) || (beat.previous_change != 0 && beat.previous_change != id)
        || (beat.next_change != 0 && beat.next_change != id))
      report_error($sformatf("testbench: the beat sampled at clk edge %0d and its neighbors meet two PHI_MASK writes",
                             beat.sample_edge));
    if (id == 0)
      firsts.push_back(FOREVER_PS);
    else
      foreach (mask_hypotheses[i])
        if (mask_hypotheses[i].change_id == id)
          firsts.push_back(mask_hypotheses[i].first_ps);

    address = weight_address(beat.index);
    read_ps = beat.sample_ps + WEIGHT_EDGE * period_ps;
    weights = register_candidates(address, read_ps, read_ps);
    foreach (weights[i])
      matched.push_back(1'b0);
    any = 1'b0;
    foreach (firsts[h]) begin
      choice = ((beat.previous_change != 0 && beat.previous_ps >= firsts[h]) ? 4 : 0)
             + ((beat.mask_change != 0 && beat.sample_ps >= firsts[h]) ? 2 : 0)
             + ((beat.next_change != 0 && beat.next_ps >= firsts[h]) ? 1 : 0);
      choices.push_back(choice);
      if (judged[choice])
        continue;
      judged[choice] = 1'b1;
      fits[choice] = 1'b0;
      density = ring_density(choice[2] ? beat.previous_median_new : beat.previous_median,
                             choice[1] ? beat.median_new : beat.median, choice[0] ? beat.next_median_new : beat.next_median);
      if (tower_out_first !== beat.first || tower_out_last !== beat.last || tower_out_density !== 12'(density))
        continue;
      ring = choice[1] ? beat.data_new : beat.data;
      foreach (weights[i])
        if (tower_out_data === subtracted_ring(ring, ring_pileup(density, weights[i]))) begin
          matched[i] = 1'b1;
          fits[choice] = 1'b1;
        end
      any |= fits[choice];
    end
    if (!record)
      return any;

    // strike out the hypotheses that this beat contradicts, and settle its saturation count once its mask is known
    if (id != 0 && any) begin
      own_new = 1'b0;
      own_old = 1'b0;
      for (int h = firsts.size() - 1; h >= 0; h--)
        if (!fits[choices[h]]) begin
          for (int i = mask_hypotheses.size() - 1; i >= 0; i--)
            if (mask_hypotheses[i].change_id == id && mask_hypotheses[i].first_ps == firsts[h])
              mask_hypotheses.delete(i);
        end else if (choices[h] / 2 % 2 == 1)
          own_new = 1'b1;
        else
          own_old = 1'b1;
      if (beat.mask_change != 0 && own_new && !own_old
          && (!mask_new_seen.exists(id) || mask_new_seen[id] > beat.sample_ps))
        mask_new_seen[id] = beat.sample_ps;
      if (beat.mask_change != 0 && own_old && !own_new
          && (!mask_old_seen.exists(id) || mask_old_seen[id] < beat.sample_ps))
        mask_old_seen[id] = beat.sample_ps;
      if (beat.mask_change != 0 && own_new != own_old && beat.count_position >= 0 && beat.count_position < count_steps.size()
          && count_steps[beat.count_position].sample_ps == beat.sample_ps) begin
        count_steps[beat.count_position].saturated = own_new ? beat.saturated_new : beat.saturated;
        count_steps[beat.count_position].saturated_extra = 0;
      end
    end
    if (weights.size() < 2)
      return any;

    // inside a write window the new weight, once used, stays
    rings_in_window++;
    foreach (changes[i])
      if (changes[i].address == address && changes[i].low_ps <= read_ps && read_ps <= changes[i].high_ps
          && changes[i].value != weights[0]) begin
        uses_new = 1'b0;
        foreach (weights[j])
          if (weights[j] == changes[i].value)
            uses_new = matched[j];
        if (uses_new && !matched[0] && read_ps < changes[i].taken_ps)
          changes[i].taken_ps = read_ps;
        if (matched[0] && !uses_new && changes[i].taken_ps < read_ps)
          report_error($sformatf("ring sampled at clk edge %0d read the old AREA_WEIGHT[%0d] after an earlier ring read the new one",
                                 beat.sample_edge, beat.index));
      end
    return any;
  endfunction

  function automatic void explain_mismatch(beat_t beat);
    int_queue_t weights;
    int density;
    int pileup;
    logic [287:0] want;
    int tower;

    density = beat_density(beat);
    if (beat.mask_change != 0 || beat.previous_change != 0 || beat.next_change != 0)
      report_error($sformatf("the beat sampled at clk edge %0d meets a PHI_MASK write, and no edge of the write explains its output; the old mask gives:",
                             beat.sample_edge));
    weights = register_candidates(weight_address(beat.index), beat.sample_ps + WEIGHT_EDGE * period_ps,
                                  beat.sample_ps + WEIGHT_EDGE * period_ps);
    pileup = ring_pileup(density, weights[0]);
    want = subtracted_ring(beat.data, pileup);
    tower = first_difference(want, tower_out_data);
    report_error({$sformatf("output of the beat sampled at clk edge %0d: first %b last %b density %0d, ", beat.sample_edge,
                            tower_out_first, tower_out_last, tower_out_density),
                  $sformatf("expected first %b last %b density %0d (medians %0d %0d %0d), ", beat.first, beat.last, density,
                            beat.previous_median, beat.median, beat.next_median),
                  $sformatf("index %0d, weight 0x%02h of %0d candidates, pileup %0d, ", beat.index, weights[0],
                            weights.size(), pileup),
                  $sformatf("tower %0d is %0d, expected %0d from %0d", tower,
                            (tower >= 0) ? tower_of(tower_out_data, tower) : 0, (tower >= 0) ? tower_of(want, tower) : 0,
                            (tower >= 0) ? tower_of(beat.data, tower) : 0)});
  endfunction

  function automatic void note_latency(int latency);
    if (latency < latency_low)
      latency_low = latency;
    if (latency > latency_high)
      latency_high = latency;
  endfunction

  // output launched at the previous clk edge, as the receiver samples it at this one
  function automatic void receive_beat();
    bit    found;
    beat_t popped;

    if ($isunknown({tower_out_valid, tower_out_first, tower_out_last}))
      report_error($sformatf("output valid %b first %b last %b unknown after reset", tower_out_valid, tower_out_first,
                             tower_out_last));

    while (expected.size() > 0 && expected[0].sample_edge + LATENCY < clk_edge) begin
      if (expected[0].optional)
        settle_optional(expected[0], 1'b0);
      else
        report_error($sformatf("no output for the beat sampled at clk edge %0d", expected[0].sample_edge));
      expected.pop_front();
    end

    if (tower_out_valid === 1'b1) begin
      if ($isunknown(tower_out_data) || $isunknown(tower_out_density))
        report_error("output beat with unknown towers or density");
      if (expected.size() > 0 && expected[0].sample_edge + LATENCY == clk_edge) begin
        if (!expected[0].finished)
          report_error("testbench: ring left the scoreboard before its next neighbor was known");
        if (!output_matches(expected[0], 1'b1))
          explain_mismatch(expected[0]);
        if (expected[0].optional)
          settle_optional(expected[0], 1'b1);
        note_latency(LATENCY);
        if (expected[0].mask_sustained) begin
          if (mask_sustained_outputs == 0)
            mask_sustained_first_edge = clk_edge;
          mask_sustained_last_edge = clk_edge;
          mask_sustained_outputs++;
        end
        if (expected[0].sustained) begin
          if (sustained_outputs == 0) begin
            sustained_first_edge = clk_edge;
            sustained_from_ns = $realtime;
          end
          sustained_last_edge = clk_edge;
          sustained_to_ns = $realtime;
          sustained_outputs++;
        end
        checked_beats++;
        popped = expected.pop_front();
        forget_mask_change(popped.mask_change);
        forget_mask_change(popped.previous_change);
        forget_mask_change(popped.next_change);
        if (all_masked_check && (tower_out_data !== '0 || tower_out_density !== '0)) begin
          if (all_masked_errors++ < 4)
            report_error($sformatf("output beat at clk edge %0d with every column masked: density %0d, towers not all 0",
                                   clk_edge, tower_out_density));
        end else if (all_masked_check)
          all_masked_beats++;
      end else begin
        found = 1'b0;
        foreach (expected[i])
          if (!found && output_matches(expected[i], 1'b0)) begin
            note_latency(int'(clk_edge - expected[i].sample_edge));
            found = 1'b1;
          end
        report_error($sformatf("output beat at clk edge %0d that no beat sampled %0d edges before explains%s", clk_edge,
                               LATENCY, found ? $sformatf(", it matches a beat %0d edges before", latency_low) : ""));
      end
      held_data = tower_out_data;
      held_density = tower_out_density;
      held_known = 1'b1;
    end else begin
      if (expected.size() > 0 && expected[0].sample_edge + LATENCY == clk_edge) begin
        if (expected[0].optional)
          settle_optional(expected[0], 1'b0);
        else
          report_error($sformatf("no output for the beat sampled at clk edge %0d", expected[0].sample_edge));
        expected.pop_front();
      end
      if (tower_out_first !== 1'b0 || tower_out_last !== 1'b0)
        report_error($sformatf("first %b last %b while valid is low", tower_out_first, tower_out_last));

      // with scan_en high the output register loaded the empty slot, and holds that from here
      if (scan_previous) begin
        held_data = tower_out_data;
        held_density = tower_out_density;
      end else if (held_known && (tower_out_data !== held_data || tower_out_density !== held_density)) begin
        report_error("towers or density changed while valid is low");
        held_data = tower_out_data;
        held_density = tower_out_density;
      end
    end
  endfunction

  // each edge at which the synchronized core reset acts
  function automatic void apply_core_reset(bit first_edge);
    beat_t      kept [$];
    int_queue_t mask_ids;

    // the reset may act one edge later, so the ring launched at this edge may still come out
    if (first_edge && !reset_bypass)
      foreach (expected[i])
        if (expected[i].sample_edge + LATENCY - 1 == clk_edge) begin
          kept.push_back(expected[i]);
          kept[0].optional = 1'b1;
          kept[0].count_position = -1;
        end
    expected = kept;
    if (first_edge)
      held_known = 1'b0;

    model_gate_open = 1'b0;
    model_event_open = 1'b0;
    model_event_clean = 1'b0;
    model_previous_accepted = 1'b0;
    model_previous_last = 1'b0;
    model_previous_index = 0;
    model_previous_median = 0;
    model_previous_median_new = 0;
    model_previous_ps = 0;
    model_previous_change = 0;

    if (first_edge) begin
      for (int which = 0; which < 3; which++) begin
        longint low;
        longint high;

        counter_bounds(which, FOREVER_PS, FOREVER_PS, low, high);
        counts_before_reset[which] = high;
      end
      count_steps.delete();
      count_reset_ps = clk_edge_ps;
      count_reset_edge = clk_edge;
      core_reset_edges.push_back(clk_edge_ps);

      // a request raised before the reset can only have taken effect before it
      foreach (changes[i])
        if (changes[i].high_ps == FOREVER_PS && changes[i].low_ps < clk_edge_ps) begin
          changes[i].high_ps = clk_edge_ps - 1;
          changes[i].cut = 1'b0;
        end
      void'(add_change(ALL_REGISTERS, clk_edge_ps, clk_edge_ps + period_ps, 0));
    end

    // the hypotheses of writes whose rings the reset dropped
    foreach (mask_hypotheses[i])
      mask_ids.push_back(mask_hypotheses[i].change_id);
    foreach (mask_ids[i])
      forget_mask_change(mask_ids[i]);
  endfunction

  // input beat sampled at this edge
  function automatic void model_beat(bit reset_here, bit reset_before);
    bit           accepted;
    bit           linked;
    bit           error;
    int           median;
    int           median_new;
    int           change;
    logic [287:0] data;
    logic [287:0] data_new;
    int           saturated;
    int           saturated_new;
    int           index;
    int           following;
    int_queue_t   ring_counts;
    beat_t        beat;
    count_step_t  step;

    accepted = 1'b0;
    linked = 1'b0;
    median = 0;
    median_new = 0;
    change = 0;

    if (tower_in_valid === 1'b1 && !reset_here) begin
      if (reset_before && !(tower_in_first && tower_in_last))
        report_error("testbench: the beat at the edge that may release the core reset is not a one-ring event");

      step.sample_ps = clk_edge_ps;
      step.events = 0;
      step.saturated = 0;
      step.saturated_extra = 0;
      step.errors = 0;
      step.state = reset_before ? STEP_UNSURE : STEP_COUNTED;

      if (!model_gate_open && !tower_in_first) begin
        step.errors = 1;
        count_steps.push_back(step);
      end else begin
        accepted = 1'b1;
        linked = model_previous_accepted && !model_previous_last && !tower_in_first;
        ring_masks(clk_edge_ps, tower_in_data, data, data_new, change);
        median = ring_median(data);
        median_new = ring_median(data_new);
        saturated = saturated_towers(data);
        saturated_new = saturated_towers(data_new);

        ring_counts = register_candidates(RING_COUNT_ADDRESS, clk_edge_ps + INDEX_EDGE * period_ps,
                                          clk_edge_ps + INDEX_EDGE * period_ps);
        following = model_previous_index + 1;
        if (tower_in_first) begin
          index = 0;
          error = model_event_open;
        end else begin
          index = (following < ring_counts[0]) ? following : ring_counts[0] - 1;
          error = !linked || following >= ring_counts[0];
          foreach (ring_counts[i])
            if (i > 0 && (following >= ring_counts[i] || following >= ring_counts[0]))
              report_error("testbench: a RING_COUNT write in flight reached a ring whose index depends on it");
        end

        // an event counts at its last ring when no beat of it from its first ring on broke a rule
        model_event_clean = tower_in_first || (model_event_clean && !error);
        step.events = tower_in_last && model_event_clean;
        step.saturated = (saturated < saturated_new) ? saturated : saturated_new;
        step.saturated_extra = (saturated < saturated_new) ? saturated_new - saturated : saturated - saturated_new;
        step.errors = error;

        beat.sample_edge = clk_edge;
        beat.sample_ps = clk_edge_ps;
        beat.data = data;
        beat.data_new = data_new;
        beat.median_new = median_new;
        beat.saturated = saturated;
        beat.saturated_new = saturated_new;
        beat.mask_change = change;
        beat.mask_sustained = drive_mask_sustained;
        beat.previous_median_new = linked ? model_previous_median_new : median_new;
        beat.previous_ps = linked ? model_previous_ps : clk_edge_ps;
        beat.previous_change = linked ? model_previous_change : change;
        beat.next_median_new = median_new;
        beat.next_ps = clk_edge_ps;
        beat.next_change = change;
        beat.first = tower_in_first;
        beat.last = tower_in_last;
        beat.linked = linked;
        beat.finished = 1'b0;
        beat.optional = reset_before;
        beat.sustained = drive_sustained;
        beat.index = index;
        beat.median = median;
        beat.previous_median = linked ? model_previous_median : median;
        beat.next_median = median;
        beat.count_position = count_steps.size();
        count_steps.push_back(step);

        if (tower_in_first) begin
          model_gate_open = 1'b1;
          model_event_open = !tower_in_last;
        end else if (tower_in_last)
          model_event_open = 1'b0;
      end
    end

    // the ring before learns its next neighbor
    if (expected.size() > 0 && !expected[expected.size() - 1].finished) begin
      expected[expected.size() - 1].next_median = linked ? median : expected[expected.size() - 1].median;
      if (linked) begin
        expected[expected.size() - 1].next_median_new = median_new;
        expected[expected.size() - 1].next_ps = clk_edge_ps;
        expected[expected.size() - 1].next_change = change;
      end
      expected[expected.size() - 1].finished = 1'b1;
    end

    if (accepted) begin
      expected.push_back(beat);
      model_previous_last = tower_in_last;
      model_previous_index = index;
      model_previous_median = median;
      model_previous_median_new = median_new;
      model_previous_ps = clk_edge_ps;
      model_previous_change = change;
    end
    model_previous_accepted = accepted;
  endfunction

  // reference vectors from the model
  typedef struct {
    int unsigned  due_edge;
    logic [303:0] line;
  } vector_check_t;

  vector_check_t vector_checks [$];
  logic [291:0]  vector_in [0:4095];
  logic [303:0]  vector_out [0:4095];
  int            vector_out_offset = 0;
  int            vector_count = 0;
  int            vector_position = 0;
  int            vector_mismatches = 0;

  function automatic void check_vector_output();
    logic [303:0] line;
    bit           valid;

    while (vector_checks.size() > 0 && vector_checks[0].due_edge < clk_edge)
      void'(vector_checks.pop_front());
    if (vector_checks.size() == 0 || vector_checks[0].due_edge != clk_edge)
      return;
    line = vector_checks[0].line;
    void'(vector_checks.pop_front());

    valid = line[302];
    if (tower_out_valid !== valid || tower_out_first !== line[301] || tower_out_last !== line[300]
        || (valid && (tower_out_density !== line[299:288] || tower_out_data !== line[287:0]))) begin
      vector_mismatches++;
      report_error($sformatf("reference model vector at clk edge %0d: valid %b first %b last %b density %0d, the model gives %b %b %b %0d",
                             clk_edge, tower_out_valid, tower_out_first, tower_out_last, tower_out_density, valid,
                             line[301], line[300], line[299:288]));
    end
  endfunction

  // clk domain: receive, reset, model
  always @(posedge clk) begin
    bit reset_known;
    bit reset_here;
    vector_check_t check;

    clk_edge++;
    clk_edge_ps = now_ps();
    reset_known = reset_bypass || core_pins_seen >= 2;
    reset_here = reset_bypass ? !rst_n : reset_known && !core_pin_two_back;

    if (core_judging && flush_watch)
      record_flush_edge();
    else if (core_judging) begin
      receive_beat();
      check_vector_output();
    end
    // the rings that the reset stops take the mask of before it, and the last beat, sampled after it, none
    if (flush_sampling && tower_in_valid === 1'b1) begin
      flush_samples[clk_edge] = masked_ring(tower_in_data, flush_mask);
      flush_last_sample = tower_in_data;
    end
    if (reset_here)
      apply_core_reset(!core_reset_previous);
    if (reset_known)
      model_beat(reset_here, core_reset_previous && !reset_bypass);
    if (drive_vector_line >= 0) begin
      check.due_edge = clk_edge + LATENCY;
      check.line = vector_out[vector_out_offset + drive_vector_line];
      vector_checks.push_back(check);
    end

    core_judging |= reset_here;
    if (reset_here && flush_watch && clk_edge > flush_start_edge)
      flush_watch = 1'b0;
    core_reset_previous = reset_here;
    scan_previous = scan_en;
    if (scan_en)
      scan_edges++;
    core_pin_two_back = core_pin_one_back;
    core_pin_one_back = rst_n;
    if (core_pins_seen < 2)
      core_pins_seen++;

    if (clk_edge > watchdog_edges) begin
      report_error($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_edges));
      finish_run();
    end
  end

  // pclk domain: reset and idle response
  int unsigned pclk_edge = 0;
  int          apb_pins_seen = 0;
  bit          apb_pin_one_back = 1'b0;
  bit          apb_pin_two_back = 1'b0;
  bit          apb_reset_previous = 1'b0;
  bit          apb_reset_before_previous = 1'b0;
  bit          apb_judging = 1'b0;
  int          apb_high_edges = 0;

  always @(posedge pclk) begin
    bit reset_known;
    bit reset_here;

    pclk_edge++;
    reset_known = reset_bypass || apb_pins_seen >= 2;
    reset_here = reset_bypass ? !presetn : reset_known && !apb_pin_two_back;

    if (apb_judging && flush_apb_watch) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        flush_apb_outputs++;
    end else if (apb_judging) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        report_error($sformatf("pready %b pslverr %b unknown after reset", apb_pready, apb_pslverr));
      // the bridge's reset acts at the third or fourth edge after the pin falls, or at the first with test_mode high
      if (apb_reset_previous && (apb_reset_before_previous || reset_bypass) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report_error($sformatf("pready %b pslverr %b while the APB reset is asserted", apb_pready, apb_pslverr));
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        report_error("pslverr high while pready is low");
      // an APB reset lets the master drop a transfer that the bridge may still answer
      if (presetn === 1'b1 && apb_high_edges >= 4 && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
        report_error("pready high outside an access phase");
    end

    apb_judging |= reset_here;
    if (reset_here && flush_apb_watch && flush_watch_ended)
      flush_apb_watch = 1'b0;
    apb_reset_before_previous = apb_reset_previous;
    apb_reset_previous = reset_here;
    apb_pin_two_back = apb_pin_one_back;
    apb_pin_one_back = presetn;
    apb_high_edges = (presetn === 1'b1) ? apb_high_edges + 1 : 0;
    if (apb_pins_seen < 2)
      apb_pins_seen++;
  end

  // stream generator
  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_EVENTS,
    TRAFFIC_RANDOM,
    TRAFFIC_SINGLES,
    TRAFFIC_STRAYS,
    TRAFFIC_DISTINCT,
    TRAFFIC_VECTORS,
    TRAFFIC_PLANNED
  } traffic_t;

  typedef enum int {
    PROFILE_TYPICAL,
    PROFILE_UNIFORM,
    PROFILE_HOT,
    PROFILE_FULL,
    PROFILE_FLAT,
    PROFILE_MIXED
  } profile_t;

  traffic_t traffic = TRAFFIC_IDLE;
  profile_t profile = PROFILE_TYPICAL;
  bit       stop_requested = 1'b0;
  bit       sustained = 1'b0;
  int       event_length = 40;
  int       random_length_limit = 44;
  int       idle_percent = 0;
  int       flat_value = 0;
  int       event_position = 0;
  int       event_target = 0;
  bit       generator_open = 1'b0;
  bit       must_start_event = 1'b0;
  bit       new_idle_data = 1'b0;
  int       driven_beats = 0;
  logic [2:0] planned_beats [$];
  int       planned_slots = 0;

  function automatic logic [287:0] random_ring();
    logic [287:0] ring;
    int           level;
    int           roll;
    int           value;
    int           pairs [16];
    int           swap;
    int           j;

    ring = '0;
    level = random_below(STREAM, 48);
    for (int i = 0; i < 16; i++)
      pairs[i] = i;
    for (int i = 15; i > 0; i--) begin
      j = random_below(STREAM, i + 1);
      swap = pairs[i];
      pairs[i] = pairs[j];
      pairs[j] = swap;
    end

    for (int i = 0; i < TOWERS; i++) begin
      roll = random_below(STREAM, 100);
      case (profile)
        PROFILE_TYPICAL:
          if (roll < 80)
            value = level + random_below(STREAM, level / 2 + 3) - level / 4;
          else if (roll < 96)
            value = random_below(STREAM, 121);
          else if (roll < 99)
            value = random_range(STREAM, 121, 510);
          else
            value = SATURATED;
        PROFILE_UNIFORM:
          value = random_below(STREAM, 512);
        PROFILE_HOT:
          value = (roll < 20) ? 510 : (roll < 30) ? 0 : random_below(STREAM, 511);
        PROFILE_FULL:
          value = SATURATED;
        PROFILE_FLAT:
          value = flat_value;
        default:
          value = (roll < 50) ? SATURATED : random_below(STREAM, 511);
      endcase
      ring = ring_with_tower(ring, i, (value < 0) ? 0 : value);
    end

    // nine saturated pairs set the median to 1022 for either bin count
    if (profile == PROFILE_HOT)
      for (int i = 0; i < 9; i++) begin
        ring = ring_with_tower(ring, 2 * pairs[i], SATURATED);
        ring = ring_with_tower(ring, 2 * pairs[i] + 1, SATURATED);
      end
    return ring;
  endfunction

  function automatic void plan_random_beat(output bit valid, output bit first, output bit last);
    int roll;

    valid = 1'b0;
    first = 1'b0;
    last = 1'b0;
    if (random_below(STREAM, 100) < idle_percent)
      return;
    valid = 1'b1;
    roll = random_below(STREAM, 100);
    if (!generator_open && roll < 10) begin
      last = random_below(STREAM, 4) == 0;
    end else if (!generator_open || roll < 4) begin
      first = 1'b1;
      event_target = (random_below(STREAM, 100) < 15) ? 1 : random_range(STREAM, 1, random_length_limit);
      event_position = 1;
      last = event_target == 1;
      generator_open = !last;
    end else if (roll < 6) begin
      valid = 1'b0;
      generator_open = 1'b0;
    end else begin
      event_position++;
      last = event_position >= event_target;
      generator_open = !last;
    end
  endfunction

  // the generator starts a new event with this beat
  function automatic void restart_event(bit last);
    event_position = last ? 0 : 1;
    event_target = last ? 1 : random_range(STREAM, 2, random_length_limit);
    generator_open = !last;
  endfunction

  // a RING_COUNT write may land near this beat, so only beats whose index does not depend on it are sent
  function automatic bit ring_count_unsettled(longint sample_ps, output int lowest);
    int_queue_t counts;

    counts = register_candidates(RING_COUNT_ADDRESS, sample_ps + INDEX_EDGE * period_ps, sample_ps + INDEX_EDGE * period_ps);
    lowest = counts[0];
    foreach (counts[i])
      if (counts[i] < lowest)
        lowest = counts[i];
    return counts.size() > 1;
  endfunction

  // the core reset may release at the coming edge or the next
  function automatic bit release_unsure();
    return !reset_bypass && core_pins_seen >= 2 && core_reset_previous && core_pin_two_back;
  endfunction

  always @(negedge clk) begin
    bit           valid;
    bit           first;
    bit           last;
    logic [287:0] data;
    int           lowest;
    longint       sample_ps;
    bit           planned;

    valid = 1'b0;
    first = 1'b0;
    last = 1'b0;
    planned = 1'b0;
    data = tower_in_data;
    drive_vector_line = -1;
    sample_ps = now_ps() + period_ps / 2;

    case (traffic)
      TRAFFIC_EVENTS:
        if (stop_requested && event_position == 0)
          traffic = TRAFFIC_IDLE;
        else if (random_below(STREAM, 100) >= idle_percent) begin
          valid = 1'b1;
          first = event_position == 0;
          last = event_position >= event_length - 1;
          event_position = last ? 0 : event_position + 1;
        end
      TRAFFIC_RANDOM:
        if (stop_requested)
          traffic = TRAFFIC_IDLE;
        else
          plan_random_beat(valid, first, last);
      TRAFFIC_SINGLES:
        if (stop_requested)
          traffic = TRAFFIC_IDLE;
        else begin
          valid = 1'b1;
          first = 1'b1;
          last = 1'b1;
        end
      TRAFFIC_STRAYS:
        if (stop_requested)
          traffic = TRAFFIC_IDLE;
        else begin
          valid = 1'b1;
          last = 1'b1;
        end
      TRAFFIC_DISTINCT:
        if (stop_requested)
          traffic = TRAFFIC_IDLE;
        else begin
          valid = 1'b1;
          first = 1'b1;
          last = 1'b1;
        end
      TRAFFIC_VECTORS:
        if (vector_position >= vector_count)
          traffic = TRAFFIC_IDLE;
        else begin
          valid = vector_in[vector_position][290];
          first = vector_in[vector_position][289];
          last = vector_in[vector_position][288];
          data = vector_in[vector_position][287:0];
          drive_vector_line = vector_position;
          vector_position++;
        end
      TRAFFIC_PLANNED:
        if (planned_beats.size() == 0)
          traffic = TRAFFIC_IDLE;
        else begin
          {valid, first, last} = planned_beats.pop_front();
          planned = 1'b1;
          planned_slots++;
        end
      default: ;
    endcase

    if (valid && traffic != TRAFFIC_VECTORS) begin
      data = (traffic == TRAFFIC_DISTINCT) ? distinct_ring() : random_ring();

      // the core reset may release at this edge or the next, so the beat must stand alone
      // A planned beat keeps its flags, and the scoreboard fails one that a reset or a write in flight leaves unsure.
      if (release_unsure() && !planned) begin
        first = 1'b1;
        last = 1'b1;
        restart_event(1'b1);
      end else if (must_start_event && !first && !planned) begin
        first = 1'b1;
        restart_event(last);
      end else if (!first && !planned && ring_count_unsettled(sample_ps, lowest) && model_previous_index + 1 >= lowest) begin
        first = 1'b1;
        restart_event(last);
      end
      must_start_event = release_unsure();
    end

    // flags and towers are read only with valid, so an empty slot carries noise
    if (!valid && traffic != TRAFFIC_VECTORS) begin
      first = random_below(STREAM, 2);
      last = random_below(STREAM, 2);
      if (random_below(STREAM, 4) == 0 || new_idle_data)
        data = random_ring();
      if (hold_idle_data)
        data = flush_idle_ring();
    end

    if (valid)
      driven_beats++;
    tower_in_valid = valid;
    tower_in_first = first;
    tower_in_last = last;
    tower_in_data = data;
    drive_sustained = sustained && valid;
    drive_mask_sustained = mask_sustained && valid;
  end

  task automatic start_traffic(traffic_t kind);
    stop_requested = 1'b0;
    event_position = 0;
    generator_open = 1'b0;
    traffic = kind;
  endtask

  task automatic stop_traffic();
    if (traffic != TRAFFIC_IDLE) begin
      stop_requested = 1'b1;
      wait (traffic == TRAFFIC_IDLE);
      stop_requested = 1'b0;
    end
  endtask

  task automatic wait_beats(int count);
    int target;

    target = driven_beats + count;
    wait (driven_beats >= target);
  endtask

  task automatic drain();
    stop_traffic();
    wait_clk(LATENCY + 3);
    wait (expected.size() == 0);
    wait_clk(2);
  endtask

  // one ring of distinct towers above a base that differs from the bases of the two rings before
  function automatic logic [287:0] distinct_ring();
    logic [287:0] ring;
    int           base;
    int           turn;

    ring = '0;
    base = distinct_bases[0];
    while (base == distinct_bases[0] || base == distinct_bases[1])
      base = 32 * random_below(STREAM, 15);
    distinct_bases[1] = distinct_bases[0];
    distinct_bases[0] = base;
    turn = random_below(STREAM, 32);
    for (int i = 0; i < TOWERS; i++)
      ring = ring_with_tower(ring, i, base + (7 * i + turn) % 32);
    return ring;
  endfunction

  function automatic logic [287:0] flush_idle_ring();
    logic [287:0] ring;

    ring = '0;
    for (int i = 0; i < TOWERS; i++)
      ring = ring_with_tower(ring, i, 40 + 13 * i);
    return ring;
  endfunction

  function automatic void record_flush_edge();
    flush_edge_t entry;

    if (clk_edge <= flush_start_edge)
      return;
    entry.edge_number = clk_edge;
    entry.valid = tower_out_valid;
    entry.first = tower_out_first;
    entry.last = tower_out_last;
    entry.data = tower_out_data;
    entry.density = tower_out_density;
    entry.scan_out = scan_out;
    flush_edges.push_back(entry);
  endfunction

  // Ring at a position of the flush, counted from the input register: the held idle towers behind it, and ahead of
  // it the rings sampled before the edge at which the core reset acted, one stage each.
  function automatic logic [287:0] flush_ring(int unsigned reset_edge, int position);
    int unsigned sample_edge;

    if (position > 0)
      return flush_idle_ring();
    if (position == 0)
      return flush_last_sample;
    sample_edge = int'(reset_edge) + position;
    if (!flush_samples.exists(sample_edge)) begin
      report_error($sformatf("testbench: no beat sampled at clk edge %0d for the flush", sample_edge));
      return '0;
    end
    return flush_samples[sample_edge];
  endfunction

  // Output launched at the n-th flush edge. The delay line's last stage held the ring 12 positions ahead of the input
  // register and moves one position per edge. The ungated median to broadcast stages carry the median of the
  // network's last stage, N7, 7 positions ahead, to the output in 6 edges, and every slot is empty, so the
  // density is four times that median.
  function automatic void flush_output(int unsigned reset_edge, int n, output logic [287:0] data, output logic [11:0] density);
    int median;

    median = ring_median(flush_ring(reset_edge, ((n > 6) ? n : 6) - 13));
    density = 12'(ring_density(median, median, median));
    data = subtracted_ring(flush_ring(reset_edge, n - 13), ring_pileup(int'(density), FLUSH_WEIGHT));
  endfunction

  function automatic void judge_flush();
    bit           moved;
    bit           matched [2];
    int           missed [2];
    int           flags;
    int           n;
    logic [287:0] data;
    logic [11:0]  density;

    if (flush_edges.size() < FLUSH_EDGES + LATENCY) begin
      report_error($sformatf("flush: %0d clk edges watched, expected at least %0d", flush_edges.size(), FLUSH_EDGES + LATENCY));
      return;
    end

    // the RTL ties scan_out low, and a stitched netlist shifts its chains with scan_en high
    moved = 1'b0;
    foreach (flush_edges[i])
      if (flush_edges[i].scan_out !== 9'h000)
        moved = 1'b1;
    if (moved) begin
      $display("flush: scan_out moved with scan_en high, so the scan chains shifted and %0d clk edges are not judged",
               flush_edges.size());
      return;
    end

    if (flush_apb_outputs > 0)
      report_error($sformatf("flush: apb_pready or apb_pslverr high at %0d pclk edges without a transfer", flush_apb_outputs));
    flags = 0;
    foreach (flush_edges[i])
      if (flush_edges[i].valid !== 1'b0 || flush_edges[i].first !== 1'b0 || flush_edges[i].last !== 1'b0) begin
        flags++;
        if (flags <= 4)
          report_error($sformatf("flush: valid %b first %b last %b at clk edge %0d", flush_edges[i].valid,
                                 flush_edges[i].first, flush_edges[i].last, flush_edges[i].edge_number));
      end

    // the synchronized core reset acted at the third or fourth clk edge after rst_n fell
    for (int c = 0; c < 2; c++) begin
      matched[c] = 1'b1;
      missed[c] = -1;
      foreach (flush_edges[i]) begin
        n = int'(flush_edges[i].edge_number - flush_start_edge);
        if (n > FLUSH_EDGES)
          n = FLUSH_EDGES;
        flush_output(flush_fall_edge + 3 + c, n, data, density);
        if (matched[c] && (flush_edges[i].data !== data || flush_edges[i].density !== density)) begin
          matched[c] = 1'b0;
          missed[c] = i;
        end
      end
    end

    if (matched[0]) begin
      $display("flush: %0d clk edges judged, with the core reset acting at the third clk edge after rst_n fell",
               flush_edges.size());
      flush_edge_seen = 3;
      return;
    end
    if (matched[1]) begin
      $display("flush: %0d clk edges judged, with the core reset acting at the fourth clk edge after rst_n fell",
               flush_edges.size());
      flush_edge_seen = 4;
      return;
    end
    for (int c = 0; c < 2; c++) begin
      n = int'(flush_edges[missed[c]].edge_number - flush_start_edge);
      if (n > FLUSH_EDGES)
        n = FLUSH_EDGES;
      flush_output(flush_fall_edge + 3 + c, n, data, density);
      report_error($sformatf("flush with the core reset at clk edge %0d after rst_n fell: after flush edge %0d density %0d, expected %0d, tower %0d is %0d, expected %0d",
                             3 + c, n, flush_edges[missed[c]].density, density,
                             first_difference(data, flush_edges[missed[c]].data),
                             (first_difference(data, flush_edges[missed[c]].data) >= 0)
                               ? tower_of(flush_edges[missed[c]].data, first_difference(data, flush_edges[missed[c]].data)) : 0,
                             (first_difference(data, flush_edges[missed[c]].data) >= 0)
                               ? tower_of(data, first_difference(data, flush_edges[missed[c]].data)) : 0));
    end
  endfunction

  // APB master
  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_CUT,
    RESPONSE_HUNG
  } response_t;

  typedef struct {
    int          ticket;
    bit          write;
    int          address;
    bit [31:0]   wdata;
    bit [31:0]   rdata;
    bit          fails;
    response_t   response;
    int          waits;
    int          change_id;
    longint      drive_ps;
    longint      setup_ps;
    longint      access_ps;
    longint      end_ps;
  } transfer_t;

  bit apb_transfer_pending = 1'b0;

  // The master keeps the access phase until presetn has been low at four rising edges, when the bridge's reset has
  // asserted at its latest edge, so that a response returned before that edge is seen. Otherwise it drops the transfer
  // at the first falling edge that sees presetn low.
  bit apb_hold_in_reset = 1'b0;
  int apb_setups = 0;

  // between transfers the address, data and direction carry noise
  always @(negedge pclk)
    if (!apb_transfer_pending) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = random_below(NOISE, 2);
      apb_paddr = 12'(random_word(NOISE));
      apb_pwdata = random_word(NOISE);
    end

  function automatic bit access_fails(bit write, int address, bit [31:0] data);
    if (address[1:0] != 2'b00)
      return 1'b1;
    if (address == PHI_MASK_ADDRESS)
      return 1'b0;
    if (address == RING_COUNT_ADDRESS)
      return write && (data < 1 || data > RING_MAX);
    if (address == EVENT_COUNT_ADDRESS || address == SATURATION_COUNT_ADDRESS || address == FRAME_ERRORS_ADDRESS
        || address == REVISION_ADDRESS)
      return write;
    if (address >= AREA_WEIGHT_ADDRESS && address < AREA_WEIGHT_ADDRESS + 4 * RING_MAX)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit stored_register(int address);
    return address == RING_COUNT_ADDRESS || address == PHI_MASK_ADDRESS
           || (address >= AREA_WEIGHT_ADDRESS && address < AREA_WEIGHT_ADDRESS + 4 * RING_MAX);
  endfunction

  function automatic int stored_value(int address, bit [31:0] data);
    return (address == RING_COUNT_ADDRESS || address == PHI_MASK_ADDRESS) ? int'(data) : int'(data[7:0]);
  endfunction

  // one APB3 transfer; inputs change at falling pclk edges, outputs are sampled at rising ones
  task automatic apb_transfer(inout transfer_t t);
    int low_edges;

    t.response = RESPONSE_CUT;
    t.waits = 0;
    t.change_id = 0;
    t.rdata = '0;
    wait (presetn === 1'b1);
    apb_transfer_pending = 1'b1;
    @(negedge pclk);

    t.drive_ps = now_ps();
    t.setup_ps = t.drive_ps + pclk_period_ps / 2;
    t.access_ps = t.setup_ps + pclk_period_ps;
    t.end_ps = t.drive_ps;
    if (presetn !== 1'b1) begin
      apb_transfer_pending = 1'b0;
      return;
    end

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_setups++;
    apb_pwrite = t.write;
    apb_paddr = 12'(t.address);
    apb_pwdata = t.write ? t.wdata : random_word(NOISE);
    if (t.write && !t.fails && stored_register(t.address))
      t.change_id = add_change(t.address, t.access_ps, FOREVER_PS, stored_value(t.address, t.wdata));
    if (t.change_id != 0 && t.address == PHI_MASK_ADDRESS)
      set_perform_window(t.change_id, t.access_ps);

    low_edges = 0;
    @(posedge pclk);
    if (presetn !== 1'b1)
      low_edges++;
    @(negedge pclk);
    if (presetn === 1'b1 || apb_hold_in_reset) begin
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          t.end_ps = now_ps();
          t.rdata = apb_prdata;
          t.response = (apb_pslverr === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
          if ($isunknown(apb_pslverr) || (!t.write && $isunknown(apb_prdata)))
            report_error($sformatf("transfer at 0x%03h ends with pslverr %b prdata %h", t.address, apb_pslverr, apb_prdata));
          break;
        end
        if (presetn !== 1'b1)
          low_edges++;
        t.waits++;
        if (t.waits > 200) begin
          t.response = RESPONSE_HUNG;
          t.end_ps = now_ps();
          report_error($sformatf("transfer at 0x%03h got no pready in 200 pclk cycles", t.address));
          break;
        end
        @(negedge pclk);
        if (apb_hold_in_reset ? low_edges >= reset_edge_late() : presetn !== 1'b1)
          break;
      end
    end

    if (t.response == RESPONSE_CUT || t.response == RESPONSE_HUNG) begin
      t.end_ps = now_ps();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_transfer_pending = 1'b0;
  endtask

  typedef enum int {
    CORE_READY,
    CORE_IN_RESET,
    CORE_UNSURE
  } core_view_t;

  // n-th rising edge of each clock after time t
  function automatic longint clk_edge_after(longint t, int n);
    longint k;

    k = (t < period_ps / 2) ? 0 : (t - period_ps / 2) / period_ps + 1;
    return period_ps / 2 + (k + n - 1) * period_ps;
  endfunction

  function automatic longint pclk_edge_after(longint t, int n);
    longint first;
    longint k;

    first = pclk_offset_ps + pclk_period_ps / 2;
    k = (t < first) ? 0 : (t - first) / pclk_period_ps + 1;
    return first + (k + n - 1) * pclk_period_ps;
  endfunction

  // after an APB reset the bridge performs an access three edges after the release of its reset, at the sixth
  // or seventh edge, and refuses one from the release itself, at the third or fourth, since a refusal raises no request
  function automatic void bridge_start(longint access_ps, output longint refuse_ps, output longint refuse_late_ps,
                                       output longint perform_ps, output longint late_ps);
    longint released;
    longint released_late;
    longint started;
    longint started_late;

    refuse_ps = access_ps;
    refuse_late_ps = access_ps;
    perform_ps = access_ps;
    late_ps = access_ps;
    foreach (apb_episodes[i]) begin
      if (apb_episodes[i].rise_ps == FOREVER_PS || access_ps < apb_episodes[i].fall_ps)
        continue;
      released = pclk_edge_after(apb_episodes[i].rise_ps, reset_edge_early());
      released_late = pclk_edge_after(apb_episodes[i].rise_ps, reset_edge_late());
      started = pclk_edge_after(apb_episodes[i].rise_ps, reset_edge_early() + 3);
      started_late = pclk_edge_after(apb_episodes[i].rise_ps, reset_edge_late() + 3);
      if (access_ps < started_late) begin
        refuse_ps = (access_ps > released) ? access_ps : released;
        refuse_late_ps = (access_ps > released_late) ? access_ps : released_late;
        perform_ps = (access_ps > started) ? access_ps : started;
        late_ps = started_late;
      end
    end
  endfunction

  // how the bridge saw the core when it started the access
  function automatic core_view_t core_view(longint early_ps, longint late_ps, longint end_ps);
    core_view_t view;
    longint     refuse_from;
    longint     refuse_until;
    longint     perform_from;

    view = CORE_READY;
    foreach (core_episodes[i]) begin
      refuse_from = pclk_edge_after(clk_edge_after(core_episodes[i].fall_ps, reset_edge_late() + 1), 4);
      refuse_until = FOREVER_PS;
      perform_from = FOREVER_PS;
      if (core_episodes[i].rise_ps != FOREVER_PS) begin
        refuse_until = pclk_edge_after(clk_edge_after(core_episodes[i].rise_ps, reset_edge_early()), 3);
        perform_from = pclk_edge_after(clk_edge_after(core_episodes[i].rise_ps, reset_edge_late() + 1), 4);
      end
      if (early_ps >= refuse_from && late_ps < refuse_until)
        return CORE_IN_RESET;
      if (end_ps > core_episodes[i].fall_ps && early_ps < perform_from)
        view = CORE_UNSURE;
    end
    return view;
  endfunction

  function automatic longint core_reset_within(longint from_ps, longint to_ps);
    foreach (core_reset_edges[i])
      if (core_reset_edges[i] > from_ps && core_reset_edges[i] <= to_ps)
        return core_reset_edges[i];
    return -1;
  endfunction

  function automatic string response_name(response_t response);
    case (response)
      RESPONSE_OKAY: return "okay";
      RESPONSE_ERROR: return "pslverr";
      RESPONSE_CUT: return "cut by presetn";
      default: return "no response";
    endcase
  endfunction

  // read data of a transfer that ended without error
  function automatic void check_read_data(transfer_t t);
    int_queue_t values;
    longint     low;
    longint     high;
    bit         found;
    int         which;

    if (t.address == REVISION_ADDRESS) begin
      if (t.rdata !== REVISION)
        report_error($sformatf("read of REVISION returned 0x%08h, expected 0x%08h", t.rdata, REVISION));
      return;
    end

    if (t.address == EVENT_COUNT_ADDRESS || t.address == SATURATION_COUNT_ADDRESS || t.address == FRAME_ERRORS_ADDRESS) begin
      which = (t.address == EVENT_COUNT_ADDRESS) ? 0 : (t.address == SATURATION_COUNT_ADDRESS) ? 1 : 2;
      counter_bounds(which, t.access_ps, t.end_ps, low, high);
      if (longint'(t.rdata) < low || longint'(t.rdata) > high)
        report_error($sformatf("read of 0x%03h returned %0d, expected %0d to %0d", t.address, t.rdata, low, high));
      else if (!counter_reachable(which, t.access_ps, t.end_ps, t.rdata))
        report_error($sformatf("read of 0x%03h returned %0d, which the counter never held between %0d and %0d", t.address,
                               t.rdata, low, high));
      return;
    end

    values = register_candidates(t.address, t.access_ps, t.end_ps);
    found = 1'b0;
    foreach (values[i])
      if (t.rdata == 32'(values[i]))
        found = 1'b1;
    if (!found)
      report_error($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h%s", t.address, t.rdata, values[0],
                             (values.size() > 1) ? string'(" or another value of a write in flight") : string'("")));

    // a write cut by presetn was performed once or not at all
    foreach (changes[i])
      if (changes[i].cut && changes[i].address == t.address && changes[i].high_ps == FOREVER_PS) begin
        if (t.rdata == 32'(changes[i].value)) begin
          changes[i].high_ps = t.end_ps;
          changes[i].cut = 1'b0;
          if (changes[i].address == PHI_MASK_ADDRESS)
            mask_change_performed(changes[i].id);
        end else begin
          changes[i].low_ps = FOREVER_PS - 1;
          changes[i].cut = 1'b0;
          if (changes[i].address == PHI_MASK_ADDRESS)
            mask_change_never(changes[i].id);
        end
      end
  endfunction

  function automatic void judge_transfer(transfer_t t);
    core_view_t view;
    longint     reset_ps;
    longint     early_ps;
    longint     refuse_late_ps;
    longint     perform_ps;
    longint     late_ps;
    int         fewest_waits;
    int         most_waits;
    string      timing;
    int         i;

    checked_transfers++;
    if (trace)
      $display("%0.3f ns: %s 0x%03h data 0x%08h: %s, %0d wait states, prdata 0x%08h", $realtime,
               t.write ? string'("write") : string'("read"), t.address, t.wdata, response_name(t.response), t.waits, t.rdata);
    bridge_start(t.access_ps, early_ps, refuse_late_ps, perform_ps, late_ps);
    view = core_view(early_ps, late_ps, t.end_ps);
    fewest_waits = int'((t.end_ps - ((view == CORE_IN_RESET) ? refuse_late_ps : late_ps)) / pclk_period_ps);
    most_waits = int'((t.end_ps - ((view == CORE_IN_RESET) ? early_ps : perform_ps)) / pclk_period_ps);

    if (t.response == RESPONSE_CUT) begin
      i = change_position(t.change_id);
      if (i >= 0 && changes[i].high_ps == FOREVER_PS)
        changes[i].cut = 1'b1;
      return;
    end
    if (t.response == RESPONSE_HUNG) begin
      remove_change(t.change_id);
      return;
    end

    timing = $sformatf(" (S %0.3f ns, E %0.3f ns, started %0.3f to %0.3f ns)", real'(t.access_ps) / 1000.0,
                       real'(t.end_ps) / 1000.0, real'(early_ps) / 1000.0, real'(late_ps) / 1000.0);
    if (view == CORE_IN_RESET && (t.response != RESPONSE_ERROR || fewest_waits > 1 || most_waits < 1))
      report_error($sformatf("access to 0x%03h while the core is in reset: %s after %0d wait states, expected pslverr after one%s",
                             t.address, response_name(t.response), t.waits, timing));
    if (view == CORE_READY && t.response != (t.fails ? RESPONSE_ERROR : RESPONSE_OKAY))
      report_error($sformatf("%s of 0x%08h at 0x%03h: %s, expected %s%s", t.write ? string'("write") : string'("read"), t.wdata,
                             t.address, response_name(t.response), t.fails ? string'("pslverr") : string'("okay"), timing));
    if (view == CORE_READY && (fewest_waits > 11 || most_waits < 7))
      report_error($sformatf("access to 0x%03h took %0d wait states, expected 7 to 11%s", t.address, t.waits, timing));
    if (view == CORE_UNSURE && t.fails && t.response != RESPONSE_ERROR)
      report_error($sformatf("access to 0x%03h near a core reset: okay, expected pslverr", t.address));
    if (t.waits < 1)
      report_error($sformatf("access to 0x%03h without a wait state", t.address));

    if (!t.write && t.response == RESPONSE_ERROR && t.rdata !== 32'h0)
      report_error($sformatf("erroring read of 0x%03h returned 0x%08h, expected 0", t.address, t.rdata));
    if (!t.write && t.response == RESPONSE_OKAY && !t.fails)
      check_read_data(t);

    // the write takes effect inside the transfer, unless a core reset came first
    if (t.change_id != 0) begin
      reset_ps = core_reset_within(t.setup_ps - pclk_period_ps, t.end_ps);
      if (reset_ps >= 0) begin
        if (t.access_ps < reset_ps)
          close_change(t.change_id, reset_ps - 1);
        else
          remove_change(t.change_id);
      end else if (t.response == RESPONSE_OKAY) begin
        close_change(t.change_id, t.end_ps);
        if (t.address == PHI_MASK_ADDRESS)
          mask_change_performed(t.change_id);
      end else
        remove_change(t.change_id);
    end
  endfunction

  // one process runs every transfer, in the order asked
  transfer_t apb_requests [$];
  transfer_t apb_results [int];
  int        apb_tickets_issued = 0;
  int        apb_tickets_done = 0;

  initial
    forever begin
      transfer_t t;

      wait (apb_requests.size() > 0);
      t = apb_requests.pop_front();
      apb_transfer(t);
      judge_transfer(t);
      apb_results[t.ticket] = t;
      apb_tickets_done++;
    end

  task automatic access(bit write, int address, bit [31:0] data, output transfer_t t);
    transfer_t request;
    int        ticket;

    ticket = apb_tickets_issued++;
    request.ticket = ticket;
    request.write = write;
    request.address = address;
    request.wdata = data;
    request.fails = access_fails(write, address, data);
    apb_requests.push_back(request);
    wait (apb_tickets_done > ticket);
    t = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  task automatic write_register(int address, bit [31:0] data);
    transfer_t t;

    access(1'b1, address, data, t);
  endtask

  task automatic read_register(int address);
    transfer_t t;

    access(1'b0, address, '0, t);
  endtask

  task automatic read_counters();
    read_register(EVENT_COUNT_ADDRESS);
    read_register(SATURATION_COUNT_ADDRESS);
    read_register(FRAME_ERRORS_ADDRESS);
  endtask

  task automatic read_all_registers();
    read_register(RING_COUNT_ADDRESS);
    read_counters();
    for (int i = 0; i < RING_MAX; i++)
      read_register(weight_address(i));
  endtask

  // a cut write is read back, so its outcome is known
  task automatic settle_cut_writes();
    int addresses [$];

    foreach (changes[i])
      if (changes[i].cut && changes[i].high_ps == FOREVER_PS)
        addresses.push_back(changes[i].address);
    foreach (addresses[i])
      read_register(addresses[i]);
  endtask

  task automatic random_access();
    int        roll;
    int        address;
    bit [31:0] data;
    transfer_t t;

    roll = random_below(SEQUENCE, 100);
    if (roll < 30)
      address = weight_address(random_below(SEQUENCE, RING_MAX));
    else if (roll < 45)
      address = RING_COUNT_ADDRESS;
    else if (roll < 80)
      address = 4 * random_range(SEQUENCE, 1, 3);
    else
      address = random_below(SEQUENCE, 4096);
    data = random_word(SEQUENCE);
    if (address == RING_COUNT_ADDRESS && random_below(SEQUENCE, 4) != 0)
      data = random_range(SEQUENCE, 1, RING_MAX);
    access(random_below(SEQUENCE, 2) == 0, address, data, t);
  endtask

  // both resets from power-up, then a settled bridge
  task automatic start_run();
    episode_t episode;

    if (run_started) begin
      restart_run();
      return;
    end
    run_started = 1'b1;
    episode.fall_ps = 0;
    episode.rise_ps = FOREVER_PS;
    core_episodes.push_back(episode);
    apb_episodes.push_back(episode);
    wait_quiet(8 * pclk_period_ps);
    set_apb_reset(1'b1);
    wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
    set_core_reset(1'b1);
    wait_quiet(4 * period_ps + 8 * pclk_period_ps);
  endtask

  // A run named by +then follows the first in the same simulation. It starts from both resets together in the idle
  // stream, with the generator at its defaults.
  task automatic restart_run();
    drain();
    profile = PROFILE_TYPICAL;
    event_length = 40;
    random_length_limit = 44;
    idle_percent = 0;
    flat_value = 0;
    new_idle_data = 1'b0;
    fork
      pulse_core_reset(core_reset_minimum() + pclk_period_ps);
      begin
        wait_quiet(random_below(SEQUENCE, int'(period_ps)));
        pulse_apb_reset(apb_reset_minimum() + 2 * pclk_period_ps);
      end
    join
    wait_quiet(4 * period_ps + 8 * pclk_period_ps);
  endtask

  // vector files
  function automatic bit readable(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_vectors(string stimulus, string response);
    string input_path;
    string output_path;

    input_path = {cases_folder, "/", stimulus};
    output_path = {cases_folder, "/", response};
    if (!readable(input_path) || !readable(output_path))
      return 1'b0;
    // a top bit marks the lines that the files did not fill
    for (int i = 0; i < 4096; i++) begin
      vector_in[i] = {4'hF, 288'h0};
      vector_out[i] = {4'h8, 300'h0};
    end
    $readmemh(input_path, vector_in);
    $readmemh(output_path, vector_out);
    vector_count = 0;
    while (vector_count < 4096 && vector_in[vector_count][291:288] != 4'hF)
      vector_count++;
    if (vector_count == 0)
      report_error($sformatf("%s holds no beats", input_path));
    return vector_count > 0;
  endfunction

  // part selects the block of response lines that follows part blocks of the length of the stimulus
  task automatic play_vectors(string stimulus, string response, int part = 0);
    if (!load_vectors(stimulus, response))
      return;
    vector_out_offset = part * vector_count;
    if (vector_out_offset + vector_count > 4096 || vector_out[vector_out_offset + vector_count - 1][303] !== 1'b0) begin
      report_error($sformatf("%s has no part %0d of %0d lines", response, part, vector_count));
      return;
    end
    vector_position = 0;
    vector_mismatches = 0;
    @(posedge clk);
    traffic = TRAFFIC_VECTORS;
    wait (traffic == TRAFFIC_IDLE);
    wait_clk(LATENCY + 3);
    $display("reference vectors %s: %0d cycles, %0d mismatches", stimulus, vector_count, vector_mismatches);
  endtask

  // a spare top bit marks lines that the file did not fill
  task automatic check_count_file(string name, int part = 0);
    logic [32:0] counts [0:11];
    transfer_t   t;
    int          address [3];
    int          line;

    address[0] = EVENT_COUNT_ADDRESS;
    address[1] = SATURATION_COUNT_ADDRESS;
    address[2] = FRAME_ERRORS_ADDRESS;
    if (!readable({cases_folder, "/", name}))
      return;
    for (int i = 0; i < 12; i++)
      counts[i] = {1'b1, 32'h0};
    $readmemh({cases_folder, "/", name}, counts);
    for (int i = 0; i < 3; i++) begin
      line = 3 * part + i;
      if (line >= 12 || counts[line][32]) begin
        report_error($sformatf("%s has no line %0d", name, line + 1));
        continue;
      end
      access(1'b0, address[i], '0, t);
      if (t.rdata !== counts[line][31:0])
        report_error($sformatf("counter 0x%03h reads %0d, the reference model gives %0d", address[i], t.rdata, counts[line][31:0]));
    end
  endtask

  task automatic load_weight_file(string name);
    logic [8:0] weights [0:RING_MAX-1];

    if (!readable({cases_folder, "/", name}))
      return;
    for (int i = 0; i < RING_MAX; i++)
      weights[i] = 9'h100;
    $readmemh({cases_folder, "/", name}, weights);
    for (int i = 0; i < RING_MAX; i++) begin
      if (weights[i][8])
        report_error($sformatf("%s has no weight %0d", name, i));
      write_register(weight_address(i), 32'(weights[i][7:0]));
    end
  endtask

  // workload: reference vectors, then sustained back-to-back 40-ring events
  task automatic run_workload();
    set_watchdog(30000);
    start_run();

    play_vectors("workload_in.hex", $sformatf("workload_out_%0d.hex", BINS));
    check_count_file("workload_counts.hex");
    load_weight_file("weighted_weights.hex");
    play_vectors("workload_in.hex", $sformatf("weighted_out_%0d.hex", BINS));

    profile = PROFILE_TYPICAL;
    event_length = 40;
    idle_percent = 0;
    sustained = 1'b1;
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(600);
    read_counters();
    wait_beats(1400);
    sustained = 1'b0;
    drain();
    read_counters();

    if (latency_low != LATENCY || latency_high != LATENCY)
      report_error($sformatf("latency from %0d to %0d cycles, expected %0d", latency_low, latency_high, LATENCY));
    if (sustained_outputs < 2000 || cycles_per_ring() != 1.0)
      report_error($sformatf("%0d sustained rings at %0.3f cycles per ring", sustained_outputs, cycles_per_ring()));
    print_figures = 1'b1;
  endtask

  // framing: reference cases, random framing, short ring counts, drops after a core reset
  task automatic run_framing();
    set_watchdog(30000);
    start_run();

    pulse_core_reset(core_reset_minimum());
    wait_clk(6);
    play_vectors("framing_in.hex", $sformatf("framing_out_%0d.hex", BINS));
    check_count_file("framing_counts.hex");

    profile = PROFILE_TYPICAL;
    idle_percent = 8;
    random_length_limit = 44;
    start_traffic(TRAFFIC_RANDOM);
    wait_beats(400);
    read_counters();
    wait_beats(400);

    write_register(RING_COUNT_ADDRESS, 6);
    random_length_limit = 9;
    wait_beats(300);
    read_counters();
    write_register(RING_COUNT_ADDRESS, 1);
    random_length_limit = 3;
    wait_beats(150);
    write_register(RING_COUNT_ADDRESS, 40);
    random_length_limit = 44;
    idle_percent = 3;
    wait_beats(500);
    drain();
    read_counters();

    // beats without a first-ring flag after a core reset are dropped and counted
    idle_percent = 20;
    start_traffic(TRAFFIC_RANDOM);
    wait_beats(100);
    pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    wait_beats(200);
    drain();
    read_counters();
  endtask

  // saturation, largest values and rounding
  typedef struct {
    int flat;
    int weight;
  } rounding_case_t;

  task automatic run_saturation();
    rounding_case_t cases [$];
    rounding_case_t one;

    set_watchdog(30000);
    start_run();

    write_register(weight_address(0), 'hFF);
    write_register(weight_address(1), 'hFF);
    write_register(weight_address(2), 'hFF);
    write_register(weight_address(3), 'hFF);
    write_register(weight_address(4), 'h00);
    write_register(weight_address(5), 'h01);
    write_register(weight_address(39), 'hFF);

    // density 4088 and pileup 1018, saturated towers kept, others clamped
    event_length = 4;
    profile = PROFILE_FULL;
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(12);
    profile = PROFILE_HOT;
    wait_beats(60);
    event_length = 6;
    profile = PROFILE_MIXED;
    wait_beats(120);
    event_length = 40;
    profile = PROFILE_UNIFORM;
    wait_beats(200);
    profile = PROFILE_HOT;
    wait_beats(80);
    drain();
    read_counters();

    // one-ring events of equal towers: density 8 * tower, pileup at the rounding steps
    cases = '{'{1, 64}, '{1, 63}, '{2, 32}, '{2, 31}, '{3, 21}, '{3, 22}, '{4, 16}, '{7, 9}, '{8, 8}, '{9, 7},
              '{100, 128}, '{127, 129}, '{128, 128}, '{255, 255}, '{510, 255}, '{509, 254}, '{0, 255}, '{511, 255},
              '{63, 1}, '{64, 1}};
    profile = PROFILE_FLAT;
    foreach (cases[i]) begin
      one = cases[i];
      write_register(weight_address(0), one.weight);
      flat_value = one.flat;
      start_traffic(TRAFFIC_SINGLES);
      wait_beats(3);
      stop_traffic();
    end
    drain();
    read_all_registers();
  endtask

  // register map, reset values, errors
  task automatic run_registers();
    int addresses [$];

    set_watchdog(40000);
    start_run();

    read_all_registers();

    // ring count, legal and illegal
    write_register(RING_COUNT_ADDRESS, 1);
    read_register(RING_COUNT_ADDRESS);
    write_register(RING_COUNT_ADDRESS, 0);
    read_register(RING_COUNT_ADDRESS);
    write_register(RING_COUNT_ADDRESS, 41);
    write_register(RING_COUNT_ADDRESS, 'hFFFF_FFFF);
    write_register(RING_COUNT_ADDRESS, 'h0000_0101);
    write_register(RING_COUNT_ADDRESS, 'h8000_0028);
    read_register(RING_COUNT_ADDRESS);
    write_register(RING_COUNT_ADDRESS, 40);
    read_register(RING_COUNT_ADDRESS);
    write_register(RING_COUNT_ADDRESS, 23);
    read_register(RING_COUNT_ADDRESS);

    // area table, upper bits ignored
    for (int i = 0; i < RING_MAX; i++)
      write_register(weight_address(i), {random_word(SEQUENCE)} ^ 32'(i * 37));
    for (int i = 0; i < RING_MAX; i++)
      read_register(weight_address(i));
    write_register(weight_address(7), 'hFFFF_FFFF);
    write_register(weight_address(8), 'h0000_0000);
    write_register(weight_address(9), 'hAAAA_AA55);
    read_register(weight_address(7));
    read_register(weight_address(8));
    read_register(weight_address(9));

    // counters move with traffic and ignore writes
    profile = PROFILE_MIXED;
    idle_percent = 5;
    random_length_limit = 30;
    start_traffic(TRAFFIC_RANDOM);
    wait_beats(150);
    write_register(EVENT_COUNT_ADDRESS, 'h1234_5678);
    read_counters();
    write_register(SATURATION_COUNT_ADDRESS, 0);
    write_register(FRAME_ERRORS_ADDRESS, 0);
    drain();
    read_counters();
    write_register(EVENT_COUNT_ADDRESS, 0);
    write_register(SATURATION_COUNT_ADDRESS, 'hFFFF_FFFF);
    write_register(FRAME_ERRORS_ADDRESS, 'h5555_5555);
    read_counters();

    // revision reads its constant and refuses writes
    read_register(REVISION_ADDRESS);
    write_register(REVISION_ADDRESS, ~REVISION);
    read_register(REVISION_ADDRESS);
    write_register(REVISION_ADDRESS, 'h0000_0000);
    write_register(REVISION_ADDRESS, 'hFFFF_FFFF);
    read_register(REVISION_ADDRESS);

    // unaligned and unmapped addresses
    addresses = '{'h001, 'h002, 'h003, 'h005, 'h00E, 'h101, 'h102, 'h103, 'h19F, 'h010, 'h014, 'h0FC, 'h0F0,
                  'h1A0, 'h1A4, 'h1FC, 'h200, 'h400, 'h800, 'hFFC, 'hFFF, 'h900, 'h104 | 'h800, 'h0C0};
    foreach (addresses[i]) begin
      read_register(addresses[i]);
      write_register(addresses[i], random_word(SEQUENCE));
    end
    for (int i = 0; i < 8; i++) begin
      read_register(random_range(SEQUENCE, 'h1A0, 'hFFF));
      write_register(random_range(SEQUENCE, 'h010, 'h0FF), random_word(SEQUENCE));
    end

    read_all_registers();
  endtask

  // weight and ring count writes during traffic
  task automatic run_weights();
    set_watchdog(40000);
    start_run();

    // every ring reads entry 0, so every cycle tests the window
    profile = PROFILE_TYPICAL;
    start_traffic(TRAFFIC_SINGLES);
    for (int i = 0; i < 10; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 12));
      write_register(weight_address(0), random_word(SEQUENCE));
    end
    read_register(weight_address(0));
    stop_traffic();

    // short events revisit each entry every few cycles
    write_register(RING_COUNT_ADDRESS, 4);
    event_length = 4;
    start_traffic(TRAFFIC_EVENTS);
    for (int i = 0; i < 12; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 8));
      write_register(weight_address(random_below(SEQUENCE, 4)), random_word(SEQUENCE));
    end
    stop_traffic();

    // full events, any entry
    write_register(RING_COUNT_ADDRESS, 40);
    event_length = 40;
    start_traffic(TRAFFIC_EVENTS);
    for (int i = 0; i < 16; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 30));
      write_register(weight_address(random_below(SEQUENCE, RING_MAX)), random_word(SEQUENCE));
    end

    // ring count lowered and raised in the middle of events
    write_register(RING_COUNT_ADDRESS, 10);
    wait_beats(60);
    read_register(FRAME_ERRORS_ADDRESS);
    write_register(RING_COUNT_ADDRESS, 25);
    wait_beats(45);
    write_register(RING_COUNT_ADDRESS, 1);
    wait_beats(45);
    write_register(RING_COUNT_ADDRESS, 40);
    wait_beats(80);
    drain();
    read_counters();
    for (int i = 0; i < RING_MAX; i += 3)
      read_register(weight_address(i));
  endtask

  // each reset alone and together, in mid-traffic
  task automatic run_resets();
    transfer_t t;

    set_watchdog(40000);
    start_run();

    for (int i = 0; i < RING_MAX; i++)
      write_register(weight_address(i), random_word(SEQUENCE));
    write_register(RING_COUNT_ADDRESS, 30);
    profile = PROFILE_TYPICAL;
    event_length = 30;
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(50);

    // core reset alone, accesses during it and in the first cycle after it
    @(negedge clk);
    wait_quiet(random_below(SEQUENCE, int'(period_ps)));
    set_core_reset(1'b0);
    wait_ps(5 * period_ps + 5 * pclk_period_ps);
    read_register(weight_address(3));
    write_register(weight_address(4), 'h11);
    read_register(RING_COUNT_ADDRESS);
    @(negedge pclk);
    wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
    set_core_reset(1'b1);
    read_register(weight_address(4));
    wait_beats(40);
    read_all_registers();
    read_counters();

    // APB reset alone, with a write cut in flight, then an access in the first cycle after it
    write_register(RING_COUNT_ADDRESS, 30);
    write_register(weight_address(7), 'h20);
    fork
      access(1'b1, weight_address(7), 'hC3, t);
      begin
        wait_pclk(3);
        wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
        set_apb_reset(1'b0);
      end
    join
    wait_quiet(6 * pclk_period_ps);
    set_apb_reset(1'b1);
    read_register(weight_address(7));
    read_register(RING_COUNT_ADDRESS);
    for (int i = 0; i < RING_MAX; i++)
      read_register(weight_address(i));
    wait_beats(30);

    // APB reset alone between accesses
    pulse_apb_reset(apb_reset_minimum() + 3 * pclk_period_ps);
    read_register(RING_COUNT_ADDRESS);
    read_counters();

    // core reset while AREA_WEIGHT[5] = 0x90 is in flight: it falls in the setup cycle, so the reset
    // acts before the register file can see the request, and the write must never land
    fork
      access(1'b1, weight_address(5), 'h90, t);
      begin
        @(negedge pclk);
        @(posedge pclk);
        wait_quiet(pclk_period_ps / 10 + random_below(SEQUENCE, int'(pclk_period_ps / 2)));
        set_core_reset(1'b0);
        wait_quiet(core_reset_minimum());
        set_core_reset(1'b1);
      end
    join
    if (t.response != RESPONSE_ERROR)
      report_error($sformatf("write of AREA_WEIGHT[5] cut by a core reset ended %s, expected pslverr", response_name(t.response)));
    read_register(weight_address(5));
    wait_beats(60);
    read_register(weight_address(5));
    write_register(weight_address(6), 'h42);
    read_register(weight_address(5));
    read_register(weight_address(6));

    // both resets together
    write_register(weight_address(9), 'h33);
    fork
      pulse_core_reset(core_reset_minimum() + pclk_period_ps);
      begin
        wait_quiet(random_below(SEQUENCE, int'(period_ps)));
        pulse_apb_reset(apb_reset_minimum() + 2 * pclk_period_ps);
      end
    join
    read_register(weight_address(9));
    wait_beats(40);
    drain();
    read_all_registers();

    flush_after_core_reset();
  endtask

  // A core reset leaves every gated stage holding a ring of its own, and scan_en then flushes them to the output
  // with the stream idle. A stitched netlist shifts its chains instead, so both domains are reset after the flush.
  task automatic flush_after_core_reset(bit late = 1'b0);
    int_queue_t masks;

    drain();
    masks = register_candidates(PHI_MASK_ADDRESS, now_ps(), now_ps());
    flush_mask = 32'(masks[0]);
    flush_samples.delete();
    flush_sampling = 1'b1;
    start_traffic(TRAFFIC_DISTINCT);
    wait_beats(30);

    // beats go on until the reset has acted at either edge, so that no two stages hold the same ring
    if (late) begin
      fall_core_reset_late(flush_fall_edge);
      flush_fall_edge--;
    end else begin
      @(negedge clk);
      wait_quiet(random_below(SEQUENCE, int'(period_ps / 2)));
      set_core_reset(1'b0);
      flush_fall_edge = clk_edge;
    end
    wait (clk_edge >= flush_fall_edge + 6);
    hold_idle_data = 1'b1;
    stop_traffic();
    flush_sampling = 1'b0;
    wait_quiet(core_reset_minimum());
    set_core_reset(1'b1);
    wait_clk(12);

    // flush with the idle towers held
    @(negedge clk);
    flush_edges.delete();
    flush_apb_outputs = 0;
    flush_start_edge = clk_edge + 1;
    flush_watch_ended = 1'b0;
    flush_watch = 1'b1;
    flush_apb_watch = 1'b1;
    scan_en = 1'b1;
    if (trace)
      $display("%0.3f ns: scan_en 1 for %0d clk cycles", $realtime, FLUSH_EDGES);
    repeat (FLUSH_EDGES) begin
      scan_in = ~scan_in;
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_clk(2 * LATENCY);
    hold_idle_data = 1'b0;
    flush_watch_ended = 1'b1;

    fork
      pulse_core_reset(core_reset_minimum() + pclk_period_ps);
      begin
        wait_quiet(random_below(SEQUENCE, int'(period_ps)));
        pulse_apb_reset(apb_reset_minimum() + 2 * pclk_period_ps);
      end
    join
    wait (!flush_watch && !flush_apb_watch);
    judge_flush();
    read_all_registers();
    read_counters();
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(40);
    drain();
  endtask

  // resets at their minimum length from random states, and in each pclk cycle of a transfer
  task automatic reset_during_access(int kind, int cycle, bit write);
    transfer_t t;
    int        entry;

    entry = random_below(SEQUENCE, RING_MAX);
    fork
      access(write, weight_address(entry), random_word(SEQUENCE), t);
      begin
        @(negedge pclk);
        wait_pclk(cycle);
        wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
        if (kind == 0)
          pulse_core_reset(core_reset_minimum());
        else if (kind == 1)
          pulse_apb_reset(apb_reset_minimum());
        else
          fork
            pulse_core_reset(core_reset_minimum());
            begin
              wait_quiet(random_below(SEQUENCE, int'(2 * pclk_period_ps)));
              pulse_apb_reset(apb_reset_minimum());
            end
          join
      end
    join

    // noise on the bus until the bridge can start again, then every entry holds its value, or the cut write's
    // entry the written one
    if (kind != 0 && t.response == RESPONSE_CUT) begin
      wait_pclk(random_range(SEQUENCE, 0, 9));
      read_register(RING_COUNT_ADDRESS);
      for (int i = 0; i < RING_MAX; i++)
        read_register(weight_address(i));
    end
    read_register(weight_address(entry));
    read_register(weight_address((entry + 1) % RING_MAX));
    settle_cut_writes();
    read_register(RING_COUNT_ADDRESS);
    read_register(weight_address(entry));
  endtask

  task automatic run_reset_min();
    transfer_t t;
    int        span;

    set_watchdog(90000);
    start_run();

    // length of an undisturbed transfer
    access(1'b1, weight_address(0), random_word(SEQUENCE), t);
    span = t.waits + 2;

    profile = PROFILE_TYPICAL;
    idle_percent = 10;
    random_length_limit = 44;
    start_traffic(TRAFFIC_RANDOM);

    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle <= span; cycle++) begin
        repeat (random_range(SEQUENCE, 1, 3))
          random_access();
        wait_clk(random_range(SEQUENCE, 0, 30));
        reset_during_access(kind, cycle, 1'b1);
      end

    // a read that the core reset meets after the bridge took its acknowledge ends with its own data
    for (int cycle = 0; cycle <= span; cycle++) begin
      repeat (random_range(SEQUENCE, 1, 3))
        random_access();
      wait_clk(random_range(SEQUENCE, 0, 30));
      reset_during_access(0, cycle, 1'b0);
    end

    // resets at a random phase of random activity
    for (int i = 0; i < 6; i++) begin
      fork
        repeat (6)
          random_access();
        begin
          wait_quiet(random_range(SEQUENCE, 1, 20) * period_ps + random_below(SEQUENCE, int'(period_ps)));
          case (i % 3)
            0: pulse_core_reset(core_reset_minimum());
            1: pulse_apb_reset(apb_reset_minimum());
            default:
              fork
                pulse_core_reset(core_reset_minimum());
                pulse_apb_reset(apb_reset_minimum());
              join
          endcase
        end
      join
      settle_cut_writes();
      read_counters();
    end

    drain();
    read_all_registers();
  endtask

  // test_mode high: each reset acts from its pin at the next edge of its clock, and the stream, the registers
  // and the accesses work as in functional mode
  task automatic run_test_mode();
    transfer_t t;

    set_watchdog(40000);
    reset_bypass = 1'b1;
    test_mode = 1'b1;
    start_run();

    for (int i = 0; i < RING_MAX; i++)
      write_register(weight_address(i), random_word(SEQUENCE));
    write_register(RING_COUNT_ADDRESS, 30);
    read_all_registers();

    // traffic, weight writes and counter reads
    profile = PROFILE_TYPICAL;
    idle_percent = 5;
    random_length_limit = 34;
    start_traffic(TRAFFIC_RANDOM);
    for (int i = 0; i < 8; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 20));
      write_register(weight_address(random_below(SEQUENCE, RING_MAX)), random_word(SEQUENCE));
    end
    read_counters();

    // core reset in mid-traffic, and one-ring events across its release
    @(negedge clk);
    wait_quiet(random_below(SEQUENCE, int'(period_ps)));
    set_core_reset(1'b0);
    read_register(weight_address(3));
    write_register(weight_address(4), 'h11);
    read_register(RING_COUNT_ADDRESS);
    start_traffic(TRAFFIC_SINGLES);
    wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
    set_core_reset(1'b1);
    read_register(weight_address(4));
    wait_beats(30);
    start_traffic(TRAFFIC_RANDOM);
    read_all_registers();

    // core reset with random framing across its release
    wait_beats(100);
    wait_quiet(random_below(SEQUENCE, int'(period_ps)));
    pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    wait_beats(100);
    read_counters();

    // APB reset alone, between accesses and with a write cut in flight
    pulse_apb_reset(apb_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    read_register(RING_COUNT_ADDRESS);
    write_register(weight_address(7), 'h20);
    fork
      access(1'b1, weight_address(7), 'hC3, t);
      begin
        wait_pclk(3);
        wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
        set_apb_reset(1'b0);
      end
    join
    wait_quiet(5 * pclk_period_ps);
    set_apb_reset(1'b1);
    read_register(weight_address(7));
    read_register(RING_COUNT_ADDRESS);
    for (int i = 0; i < RING_MAX; i++)
      read_register(weight_address(i));

    // with the core in reset a refusal answers at the edge after S, unless presetn fell before S
    wait_quiet(random_below(SEQUENCE, int'(period_ps)));
    set_core_reset(1'b0);
    read_register(weight_address(1));
    read_register(weight_address(2));
    fork
      access(1'b0, weight_address(1), '0, t);
      begin
        @(posedge apb_penable);
        wait_quiet(random_range(SEQUENCE, 1, int'(pclk_period_ps / 2) - 10));
        set_apb_reset(1'b0);
      end
    join
    if (t.response != RESPONSE_CUT)
      report_error($sformatf("refused read cut by presetn before S ended %s", response_name(t.response)));

    // and the bridge refuses from the first edge after presetn rises
    wait_quiet(apb_reset_minimum());
    @(posedge pclk);
    wait_quiet(random_range(SEQUENCE, 1, int'(pclk_period_ps / 4)));
    set_apb_reset(1'b1);
    access(1'b1, weight_address(2), 'h5A, t);
    if (t.end_ps != pclk_edge_after(apb_episodes[apb_episodes.size() - 1].rise_ps, 3))
      report_error($sformatf("refusal started right after presetn rose ended at %0.3f ns, expected the third pclk edge",
                             real'(t.end_ps) / 1000.0));
    wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
    set_core_reset(1'b1);
    read_register(weight_address(2));

    // both resets together
    write_register(weight_address(9), 'h33);
    fork
      pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
      begin
        wait_quiet(random_below(SEQUENCE, int'(2 * pclk_period_ps)));
        pulse_apb_reset(apb_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
      end
    join
    read_register(weight_address(9));

    // random accesses during traffic, then an idle stream with noise
    wait_beats(50);
    repeat (12)
      random_access();
    drain();
    read_all_registers();
  endtask

  // counters past bit 12: back-to-back one-ring events, then back-to-back stray beats, all towers saturated
  task automatic run_counters();
    set_watchdog(20000);
    start_run();

    profile = PROFILE_FULL;
    start_traffic(TRAFFIC_SINGLES);
    wait_beats(2000);
    read_counters();
    wait_beats(2200);
    stop_traffic();
    start_traffic(TRAFFIC_STRAYS);
    wait_beats(2000);
    read_counters();
    wait_beats(2200);
    drain();
    read_counters();
  endtask

  // EVENT_COUNT: one directed case for each row of the rule's table, each judged by the scoreboard and ended by an
  // exact count
  int events_expected = 0;

  // one slot a letter: F first ring, O one-ring event, x ring inside an event, L last ring, - empty slot
  function automatic void plan_beats(string text);
    foreach (text[i])
      planned_beats.push_back({text[i] != "-", text[i] == "F" || text[i] == "O", text[i] == "L" || text[i] == "O"});
  endfunction

  task automatic play_beats(string text);
    plan_beats(text);
    @(posedge clk);
    traffic = TRAFFIC_PLANNED;
    wait (traffic == TRAFFIC_IDLE);
  endtask

  function automatic string event_beats(int rings, string middle = "x");
    string text;

    if (rings == 1)
      return "O";
    text = "F";
    for (int i = 2; i < rings; i++)
      text = {text, middle};
    return {text, "L"};
  endfunction

  task automatic expect_events(int added, string name);
    transfer_t t;

    drain();
    events_expected += added;
    access(1'b0, EVENT_COUNT_ADDRESS, '0, t);
    if (t.response != RESPONSE_OKAY || t.rdata != events_expected)
      report_error($sformatf("EVENT_COUNT after %s reads %0d, expected %0d", name, t.rdata, events_expected));
    read_register(FRAME_ERRORS_ADDRESS);
  endtask

  // A 40-ring event starts within two clk edges of the access phase of a RING_COUNT write, which is performed at
  // the fourth clk edge after it or later, so the write lands inside the event. The write must have ended before
  // the last ring reads RING_COUNT, or the scoreboard fails the ring.
  task automatic event_across_ring_count_write(int value);
    transfer_t t;

    fork
      access(1'b1, RING_COUNT_ADDRESS, value, t);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel === 1'b1 && apb_penable === 1'b1));
        play_beats(event_beats(40));
      end
    join
    if (t.response != RESPONSE_OKAY)
      report_error($sformatf("RING_COUNT write of %0d inside an event ended with %s", value, response_name(t.response)));
  endtask

  // The synchronized core reset acts at edge n + offset, where edge n samples the slot at position. The pin falls
  // just after the slot at position + offset - 2 is driven, since the reset acts at the third edge after the fall,
  // and rises after the minimum length at a random point of a pclk cycle. An access follows in the first pclk cycle
  // after the rise, and then an exact count.
  task automatic play_into_core_reset(string text, int position, int offset, string name);
    int          fall_slot;
    int          slots_before;
    int unsigned sample_edge;
    longint      fall_ps;
    transfer_t   t;

    fall_slot = position + offset - 2;
    while (text.len() <= fall_slot)
      text = {text, "-"};
    plan_beats(text);
    @(posedge clk);
    slots_before = planned_slots;
    traffic = TRAFFIC_PLANNED;
    fork
      begin
        wait (planned_slots > slots_before + position);
        sample_edge = clk_edge + 1;
      end
      begin
        wait (planned_slots > slots_before + fall_slot);
        wait_quiet(1);
        fall_ps = now_ps();
        set_core_reset(1'b0);
      end
    join
    wait (traffic == TRAFFIC_IDLE);
    wait_quiet(fall_ps + core_reset_minimum() - now_ps());
    @(negedge pclk);
    wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
    set_core_reset(1'b1);
    access(1'b0, EVENT_COUNT_ADDRESS, '0, t);
    if (t.response == RESPONSE_OKAY && t.rdata != 0)
      report_error($sformatf("EVENT_COUNT read in the first cycle after %s reads %0d, expected 0", name, t.rdata));
    if (count_reset_edge != sample_edge + offset)
      report_error($sformatf("testbench: %s acted at clk edge %0d, planned %0d", name, count_reset_edge,
                             sample_edge + offset));
    events_expected = 0;
    expect_events(0, name);
    play_beats("L-FxL");
    expect_events(1, {name, " and an event after it"});
  endtask

  task automatic run_events();
    int        beats_before;
    transfer_t t;

    set_watchdog(20000);
    start_run();
    events_expected = 0;

    // one-ring events
    play_beats("O-OO");
    expect_events(3, "one-ring events");

    // a first ring inside an open event begins a clean event
    play_beats("FxxFxL");
    expect_events(1, "a first ring inside an open event");
    play_beats("Fx-FxL-FxO");
    expect_events(2, "a first ring after a gap and a one-ring event inside open events");

    // a gap, and last rings outside an event
    play_beats("Fx-xL-Fxx-L");
    expect_events(0, "events with a gap");
    play_beats("FxL-OL-L");
    expect_events(2, "stray last rings after closed events");

    // a ring past RING_COUNT
    play_beats({event_beats(40), event_beats(41)});
    expect_events(1, "events of 40 and 41 rings");
    write_register(RING_COUNT_ADDRESS, 5);
    play_beats({event_beats(5), event_beats(6), "-", event_beats(5)});
    expect_events(2, "events of 5, 6 and 5 rings at RING_COUNT 5");

    // RING_COUNT changed within an event
    write_register(RING_COUNT_ADDRESS, 40);
    event_across_ring_count_write(39);
    expect_events(0, "a 40-ring event with RING_COUNT lowered to 39 inside it");
    event_across_ring_count_write(40);
    expect_events(1, "a 40-ring event with RING_COUNT raised from 39 to 40 inside it");

    // beats dropped after a core reset: the open event is lost, and its last ring after the reset counts nothing
    play_beats("Fxxxxxx");
    pulse_core_reset(core_reset_minimum());
    events_expected = 0;
    wait_clk(8);
    play_beats("xxL-xL-FxL");
    expect_events(1, "beats dropped after a core reset");

    // a core reset at the last ring's edge, at each edge up to the add and at the edge after it, and after a beat
    // that broke a rule: the counter is cleared, and the cut event is never counted
    play_into_core_reset("FxxxL", 4, 0, "a core reset at the edge of a last ring");
    play_into_core_reset("FxxxL", 4, 1, "a core reset at the edge that forms the event's step");
    play_into_core_reset("FxxxL", 4, 2, "a core reset at the edge that adds the event");
    play_into_core_reset("FxxxL", 4, 3, "a core reset at the edge after the add");
    play_into_core_reset("Fx-xxL", 3, 1, "a core reset at the edge after a beat that broke a rule");
    play_into_core_reset("Fx-xxL", 3, 2, "a core reset two edges after a beat that broke a rule");

    // The count steps at edge 2 of the last ring: first rings alone never move it, and reads among back-to-back
    // events are judged by the read window.
    fork
      play_beats(event_beats(300, "F"));
      for (int i = 0; i < 4; i++) begin
        access(1'b0, EVENT_COUNT_ADDRESS, '0, t);
        if (t.rdata != events_expected)
          report_error($sformatf("EVENT_COUNT reads %0d among first rings alone, expected %0d", t.rdata, events_expected));
      end
    join
    expect_events(1, "a run of first rings");
    beats_before = driven_beats;
    start_traffic(TRAFFIC_SINGLES);
    repeat (4)
      read_register(EVENT_COUNT_ADDRESS);
    stop_traffic();
    expect_events(driven_beats - beats_before, "back-to-back one-ring events");
    beats_before = driven_beats;
    event_length = 40;
    start_traffic(TRAFFIC_EVENTS);
    repeat (6)
      read_register(EVENT_COUNT_ADDRESS);
    stop_traffic();
    expect_events((driven_beats - beats_before) / 40, "back-to-back 40-ring events");
  endtask

  task automatic pulse_scan_enable(int cycles);
    @(negedge clk);
    scan_en = 1'b1;
    if (trace)
      $display("%0.3f ns: scan_en 1 for %0d clk cycles", $realtime, cycles);
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
  endtask

  // clock gating: scan_en high for a few cycles at a time during rings with gaps, after a core reset in mid-traffic
  // and with the stream idle, with new noise in every empty slot
  task automatic run_clock_gating();
    set_watchdog(20000);
    start_run();

    // rings with gaps
    profile = PROFILE_UNIFORM;
    idle_percent = 35;
    random_length_limit = 44;
    new_idle_data = 1'b1;
    start_traffic(TRAFFIC_RANDOM);
    for (int i = 0; i < 40; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 30));
      pulse_scan_enable(random_range(SEQUENCE, 1, 20));
    end
    read_counters();

    // stages left holding rings that the reset cut
    wait_quiet(random_below(SEQUENCE, int'(period_ps)));
    pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    for (int i = 0; i < 10; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 30));
      pulse_scan_enable(random_range(SEQUENCE, 1, 20));
    end
    read_counters();

    // idle stream, for long enough that the noise reaches the output register
    drain();
    for (int i = 0; i < 4; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 30));
      pulse_scan_enable(random_range(SEQUENCE, LATENCY, 2 * LATENCY));
    end
    wait_clk(2 * LATENCY);
    new_idle_data = 1'b0;
    read_all_registers();
  endtask

  // phi-column mask
  function automatic bit [31:0] random_mask();
    int        roll;
    int        width;
    int        start;
    bit [31:0] mask;

    roll = random_below(SEQUENCE, 100);
    if (roll < 15)
      mask = random_word(SEQUENCE) & random_word(SEQUENCE) & random_word(SEQUENCE);
    else if (roll < 35) begin
      // a run of columns, as of a dead link
      width = random_range(SEQUENCE, 1, 16);
      start = random_below(SEQUENCE, 32);
      mask = (32'h1 << width) - 1;
      mask = (mask << start) | ((start == 0) ? 32'h0 : (mask >> (32 - start)));
    end else if (roll < 50)
      mask = random_word(SEQUENCE) | random_word(SEQUENCE);
    else if (roll < 58)
      mask = random_below(SEQUENCE, 2) ? 32'hAAAA_AAAA : 32'h5555_5555;
    else if (roll < 68)
      mask = 32'h1 << random_below(SEQUENCE, 32);
    else if (roll < 78)
      mask = ~(32'h1 << random_below(SEQUENCE, 32));
    else if (roll < 92)
      mask = random_word(SEQUENCE);
    else if (roll < 96)
      mask = 32'hFFFF_FFFF;
    else
      mask = 32'h0;
    return mask;
  endfunction

  task automatic write_mask(bit [31:0] mask);
    write_register(PHI_MASK_ADDRESS, mask);
  endtask

  task automatic read_mask();
    read_register(PHI_MASK_ADDRESS);
  endtask

  // a read whose outcome the step before settles, checked against that value as well as by the register model
  task automatic expect_mask(bit [31:0] value, string when);
    transfer_t t;

    access(1'b0, PHI_MASK_ADDRESS, '0, t);
    if (t.response != RESPONSE_OKAY || t.rdata !== value)
      report_error($sformatf("PHI_MASK %s: %s 0x%08h, expected okay 0x%08h", when, response_name(t.response), t.rdata, value));
  endtask

  // every address but 0x010 and 0x014 keeps the response of release 1.0, and none of them moves the mask
  task automatic check_other_addresses();
    int addresses [$];

    addresses = '{'h000, 'h004, 'h008, 'h00C, 'h011, 'h012, 'h013, 'h014, 'h018, 'h01C, 'h020, 'h030, 'h050, 'h090,
                  'h0F0, 'h0FC, 'h110, 'h19C, 'h1A0, 'h210, 'h410, 'h810, 'h001, 'h00E, 'h0C0, 'hFFC, 'hFFF};
    foreach (addresses[i]) begin
      read_register(addresses[i]);
      write_register(addresses[i], random_word(SEQUENCE));
      read_mask();
    end
  endtask

  // the model's masked vectors, each mask of masked_masks.hex after a core reset, with its counters
  task automatic play_masked_vectors();
    logic [32:0] masks [0:3];

    if (!readable({cases_folder, "/masked_masks.hex"}))
      return;
    for (int i = 0; i < 4; i++)
      masks[i] = {1'b1, 32'h0};
    $readmemh({cases_folder, "/masked_masks.hex"}, masks);
    for (int part = 0; part < 4; part++) begin
      if (masks[part][32]) begin
        report_error($sformatf("masked_masks.hex has no line %0d", part + 1));
        return;
      end
      pulse_core_reset(core_reset_minimum());
      wait_quiet(4 * period_ps + 8 * pclk_period_ps);
      write_mask(masks[part][31:0]);
      expect_mask(masks[part][31:0], "before the masked vectors");
      play_vectors("masked_in.hex", $sformatf("masked_out_%0d.hex", BINS), part);
      check_count_file("masked_counts.hex", part);
    end
  endtask

  // mask_window: writes and read-back with the stream idle, the other addresses, and writes while rings pass
  task automatic run_mask_window();
    bit [31:0] masks [$];

    set_watchdog(60000);
    start_run();
    expect_mask(PHI_MASK_RESET, "after reset");

    masks = '{32'h0000_0001, 32'h8000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFFF, 32'h00FF_0000, 32'h0000_0000,
              32'h7FFF_FFFE};
    foreach (masks[i]) begin
      write_mask(masks[i]);
      expect_mask(masks[i], "read back");
    end
    check_other_addresses();
    expect_mask(32'h7FFF_FFFE, "after the other addresses");

    // 40-ring events of uniform towers, a write every few cycles
    profile = PROFILE_UNIFORM;
    idle_percent = 0;
    event_length = 40;
    start_traffic(TRAFFIC_EVENTS);
    for (int i = 0; i < 16; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 24));
      write_mask(random_mask());
      if (i % 4 == 3)
        read_mask();
    end
    stop_traffic();

    // short and one-ring events with gaps, so that windows meet the edges of events
    profile = PROFILE_TYPICAL;
    idle_percent = 10;
    random_length_limit = 6;
    start_traffic(TRAFFIC_RANDOM);
    for (int i = 0; i < 16; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 24));
      write_mask(random_mask());
      if (i % 4 == 1)
        read_counters();
    end
    drain();
    read_mask();
    read_counters();
    read_all_registers();
  endtask

  // mask_saturation: masks over saturated towers, with large weights, and SATURATION_COUNT
  task automatic run_mask_saturation();
    bit [31:0] masks [$];

    set_watchdog(60000);
    start_run();
    play_masked_vectors();

    for (int i = 0; i < 4; i++)
      write_register(weight_address(i), 'hFF);
    write_register(weight_address(4), 'h00);
    write_register(weight_address(5), 'h01);

    // saturated rings under masks written with the stream idle
    masks = '{32'h0000_FFFF, 32'hAAAA_AAAA, 32'h0000_0001, 32'hFFFF_FFFE, 32'h0003_FFFF, 32'h0001_5555, 32'hFFFF_0000,
              32'h5555_5555};
    event_length = 4;
    foreach (masks[i]) begin
      write_mask(masks[i]);
      read_mask();
      profile = (i % 2 == 0) ? PROFILE_FULL : PROFILE_HOT;
      start_traffic(TRAFFIC_EVENTS);
      wait_beats(24);
      stop_traffic();
      read_register(SATURATION_COUNT_ADDRESS);
    end

    // masks written while saturated rings pass
    profile = PROFILE_MIXED;
    event_length = 6;
    start_traffic(TRAFFIC_EVENTS);
    for (int i = 0; i < 10; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 20));
      write_mask(random_mask());
      if (i % 3 == 0)
        read_register(SATURATION_COUNT_ADDRESS);
    end
    profile = PROFILE_HOT;
    event_length = 40;
    for (int i = 0; i < 6; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 20));
      write_mask(random_mask());
    end
    drain();
    read_counters();
    read_mask();
  endtask

  // mask_all: every column masked while events of every profile pass, then one column open at a time
  task automatic run_mask_all();
    set_watchdog(40000);
    start_run();

    write_register(weight_address(0), 'hFF);
    write_register(weight_address(1), 'hFF);
    write_mask(32'hFFFF_FFFF);
    expect_mask(32'hFFFF_FFFF, "read back");
    all_masked_check = 1'b1;

    event_length = 40;
    profile = PROFILE_FULL;
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(80);
    read_counters();
    profile = PROFILE_HOT;
    wait_beats(80);
    stop_traffic();

    // framing is kept: gaps, strays and a short ring count
    profile = PROFILE_MIXED;
    idle_percent = 10;
    random_length_limit = 44;
    start_traffic(TRAFFIC_RANDOM);
    wait_beats(200);
    read_counters();
    write_register(RING_COUNT_ADDRESS, 6);
    random_length_limit = 9;
    wait_beats(120);
    write_register(RING_COUNT_ADDRESS, 40);
    drain();
    all_masked_check = 1'b0;
    read_counters();
    if (all_masked_beats < 400)
      report_error($sformatf("%0d output beats with every column masked, expected at least 400", all_masked_beats));

    // one column open at a time, and all masked again, while rings pass
    profile = PROFILE_UNIFORM;
    idle_percent = 0;
    random_length_limit = 44;
    start_traffic(TRAFFIC_EVENTS);
    for (int i = 0; i < 6; i++) begin
      wait_clk(random_range(SEQUENCE, 1, 20));
      write_mask(~(32'h1 << random_below(SEQUENCE, 32)));
      wait_clk(random_range(SEQUENCE, 1, 20));
      write_mask(32'hFFFF_FFFF);
    end
    write_mask(32'h0);
    drain();
    read_all_registers();
    read_mask();
  endtask

  // mask_workload: back-to-back events with the mask rewritten as fast as APB allows
  task automatic run_mask_workload();
    int start;
    int writes;

    set_watchdog(30000);
    start_run();

    profile = PROFILE_TYPICAL;
    event_length = 40;
    idle_percent = 0;
    mask_sustained = 1'b1;
    start_traffic(TRAFFIC_EVENTS);
    start = driven_beats;
    writes = 0;
    while (driven_beats < start + 2000) begin
      if (driven_beats >= start + 1200)
        event_length = 5;
      write_mask(random_mask());
      writes++;
      if (writes % 5 == 0)
        read_mask();
      if (writes % 7 == 0)
        read_counters();
    end
    mask_sustained = 1'b0;
    drain();
    read_counters();
    read_mask();

    if (latency_low != LATENCY || latency_high != LATENCY)
      report_error($sformatf("latency from %0d to %0d cycles, expected %0d", latency_low, latency_high, LATENCY));
    if (mask_sustained_outputs < 2000 || mask_sustained_last_edge - mask_sustained_first_edge + 1 != mask_sustained_outputs)
      report_error($sformatf("%0d sustained rings out in %0d cycles", mask_sustained_outputs,
                             mask_sustained_last_edge - mask_sustained_first_edge + 1));
    $display("mask_workload: %0d rings out in %0d cycles with %0d PHI_MASK writes, latency %0d to %0d cycles",
             mask_sustained_outputs, mask_sustained_last_edge - mask_sustained_first_edge + 1, writes, latency_low,
             latency_high);
  endtask

  // PHI_MASK writes cut by a reset in each clk cycle of the transfer. Every cut is judged by the windows of the
  // interface, and a table gives, for each run of cut cycles with the same result, what was seen and what those
  // windows allow.
  typedef struct {
    int    first_cycle;
    int    last_cycle;
    string seen;
    string allowed;
  } cut_row_t;

  cut_row_t cut_rows [$];
  int       cut_outcomes [string];
  int       cut_end_low = 0;
  int       cut_end_high = 0;

  function automatic string outcome_set(bit first, bit second, string first_name, string second_name);
    if (first && second)
      return {first_name, " or ", second_name};
    if (first)
      return first_name;
    return second ? second_name : "nothing";
  endfunction

  function automatic void add_cut_row(int cycle, string seen, string allowed);
    cut_row_t row;
    int       last;

    if (cut_outcomes.exists(seen))
      cut_outcomes[seen]++;
    else
      cut_outcomes[seen] = 1;
    last = cut_rows.size() - 1;
    if (last >= 0 && cut_rows[last].seen == seen && cut_rows[last].allowed == allowed && cut_rows[last].last_cycle == cycle - 1) begin
      cut_rows[last].last_cycle = cycle;
      return;
    end
    row.first_cycle = cycle;
    row.last_cycle = cycle;
    row.seen = seen;
    row.allowed = allowed;
    cut_rows.push_back(row);
  endfunction

  function automatic string padded(string text, int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void print_cut_table(string title);
    $display("%s", title);
    $display("  cycles    %s allowed", padded("seen", 32));
    foreach (cut_rows[i])
      $display("  %2d to %2d  %s %s", cut_rows[i].first_cycle, cut_rows[i].last_cycle, padded(cut_rows[i].seen, 32),
               cut_rows[i].allowed);
    foreach (cut_outcomes[outcome])
      $display("  %0d cuts: %s", cut_outcomes[outcome], outcome);
    cut_rows.delete();
    cut_outcomes.delete();
  endfunction

  // One write, cut by rst_n or by presetn falling cycle clk periods and a random part of one after the master drives
  // its setup phase. With hold low the master drops the transfer at the first falling pclk edge that sees presetn low.
  task automatic cut_mask_write(bit core, bit hold, int cycle);
    transfer_t t;
    transfer_t base;
    transfer_t back;
    bit [31:0] old_mask;
    bit [31:0] new_mask;
    longint    fall_ps;
    longint    perform_early;
    longint    perform_late;
    longint    reset_early;
    longint    reset_late;
    bit        may_okay;
    bit        may_end_other;
    bit        may_perform;
    bit        may_skip;
    bit        performed;
    bit        skipped;
    bit        judged;
    int        end_cycle;
    int        setups;
    string     seen;
    string     allowed;

    old_mask = random_mask();
    new_mask = random_mask();
    while (new_mask == old_mask)
      new_mask = random_mask();
    access(1'b1, PHI_MASK_ADDRESS, old_mask, base);
    end_cycle = int'((base.end_ps - base.drive_ps) / period_ps);
    if (end_cycle < cut_end_low)
      cut_end_low = end_cycle;
    if (end_cycle > cut_end_high)
      cut_end_high = end_cycle;
    expect_mask(old_mask, "before a write cut by a reset");
    wait_pclk(random_range(SEQUENCE, 2, 4));

    apb_hold_in_reset = hold;
    setups = apb_setups;
    fork
      access(1'b1, PHI_MASK_ADDRESS, new_mask, t);
      begin
        wait (apb_setups > setups);
        wait_quiet(cycle * period_ps + 1 + random_below(SEQUENCE, int'(period_ps) - 2));
        if (core)
          pulse_core_reset(core_reset_minimum());
        else
          pulse_apb_reset(apb_reset_minimum());
      end
    join
    apb_hold_in_reset = 1'b0;

    perform_early = clk_edge_after(t.access_ps, 4);
    perform_late = clk_edge_after(t.access_ps, 5);
    if (core) begin
      // The reset acts at R. A write whose perform edge comes before R is performed and then undone, and the
      // bridge, which sees the acknowledge and core-ready each at the third or fourth pclk edge, ends it okay if it
      // saw the acknowledge first.
      fall_ps = core_episodes[core_episodes.size() - 1].fall_ps;
      reset_early = clk_edge_after(fall_ps, reset_edge_early());
      reset_late = clk_edge_after(fall_ps, reset_edge_late());
      may_perform = perform_early < reset_late;
      may_skip = reset_early <= perform_late;
      may_okay = may_perform && pclk_edge_after(perform_early, 3) < pclk_edge_after(reset_late, 4);
      may_end_other = may_skip || pclk_edge_after(perform_late, 4) >= pclk_edge_after(reset_early, 3);
      performed = t.response == RESPONSE_OKAY || mask_new_seen.exists(t.change_id);
      skipped = mask_old_seen.exists(t.change_id) && mask_old_seen[t.change_id] > perform_late;
      judged = (t.response == RESPONSE_OKAY && may_okay) || (t.response == RESPONSE_ERROR && may_end_other);
      if (mask_new_seen.exists(t.change_id))
        seen = {response_name(t.response), ", performed (rings)"};
      else if (performed)
        seen = {response_name(t.response), ", performed (response)"};
      else if (skipped)
        seen = {response_name(t.response), ", not performed (rings)"};
      else
        seen = {response_name(t.response), ", perform not seen"};
      allowed = {outcome_set(may_okay, may_end_other, "okay", "pslverr"), ", ",
                 outcome_set(may_perform, may_skip, "performed", "not performed")};
      wait_quiet(4 * period_ps + 8 * pclk_period_ps);
      expect_mask(32'h0, "after a core reset cut a write");
    end else begin
      // The bridge's reset asserts at the third or fourth pclk edge after presetn falls, and a response returned
      // before it ends the access. A write whose perform edge comes before it has been performed.
      fall_ps = apb_episodes[apb_episodes.size() - 1].fall_ps;
      reset_early = pclk_edge_after(fall_ps, reset_edge_early());
      reset_late = pclk_edge_after(fall_ps, reset_edge_late());
      if (hold) begin
        may_okay = t.access_ps + 7 * pclk_period_ps <= reset_late;
        may_end_other = t.access_ps + 11 * pclk_period_ps > reset_early;
        may_perform = 1'b1;
        may_skip = t.response != RESPONSE_OKAY && reset_early <= perform_late;
      end else begin
        // presetn low before the access phase: the master never drives it, so the bridge raises no request
        may_okay = 1'b0;
        may_end_other = 1'b1;
        may_perform = 1'b0;
        may_skip = 1'b1;
      end
      access(1'b0, PHI_MASK_ADDRESS, '0, back);
      performed = back.response == RESPONSE_OKAY && back.rdata == new_mask;
      skipped = back.response == RESPONSE_OKAY && back.rdata == old_mask;
      judged = (t.response == RESPONSE_OKAY && may_okay) || (t.response == RESPONSE_CUT && may_end_other);
      seen = {(t.response == RESPONSE_CUT) ? string'("no pready") : response_name(t.response), ", reads ",
              performed ? string'("new") : skipped ? string'("old") : $sformatf("0x%08h", back.rdata)};
      allowed = {outcome_set(may_okay, may_end_other, "okay", "no pready"), ", reads ", outcome_set(may_perform, may_skip, "new", "old")};
    end

    if (!judged || (!performed && !skipped && !core) || (performed && !may_perform) || (skipped && !may_skip)
        || (performed && skipped))
      report_error($sformatf("PHI_MASK write of 0x%08h over 0x%08h cut by %s in cycle %0d: %s, where the interface allows %s",
                             new_mask, old_mask, core ? string'("rst_n") : string'("presetn"), cycle, seen, allowed));
    if (trace)
      $display("%0.3f ns: cut by %s in cycle %0d: %s (allowed %s)", $realtime, core ? string'("rst_n") : string'("presetn"), cycle, seen, allowed);
    add_cut_row(cycle, seen, allowed);
    mask_new_seen.delete(t.change_id);
    mask_old_seen.delete(t.change_id);
  endtask

  // Each reset cuts a write at every clk cycle from the drive of the setup phase until after the latest end that the
  // interface allows (11 wait states), with the master holding the access phase. Then presetn falls in each clk cycle
  // of the setup phase with the master dropping the transfer.
  task automatic cut_mask_writes();
    int    span;
    int    access_cycle;
    string title;

    span = int'((3 * pclk_period_ps / 2 + 11 * pclk_period_ps) / period_ps) + 1;
    access_cycle = int'(3 * pclk_period_ps / 2 / period_ps);
    set_watchdog(int'((2 * span + 8) * 150 * pclk_period_ps / period_ps));
    for (int kind = 0; kind < 2; kind++) begin
      cut_end_low = 1000;
      cut_end_high = 0;
      for (int cycle = 0; cycle <= span; cycle++)
        cut_mask_write(kind == 0, 1'b1, cycle);
      title = $sformatf("PHI_MASK write cut by %s in clk cycles 0 to %0d after the setup phase is driven, the master holding the access phase: S in cycle %0d, undisturbed writes ended in cycles %0d to %0d",
                        (kind == 0) ? string'("rst_n") : string'("presetn"), span, access_cycle, cut_end_low, cut_end_high);
      print_cut_table(title);
    end
    for (int cycle = 0; (cycle + 1) * period_ps <= pclk_period_ps; cycle++)
      cut_mask_write(1'b0, 1'b0, cycle);
    print_cut_table("PHI_MASK write cut by presetn in the setup phase, the master dropping the transfer");
  endtask

  // mask_resets: writes around both resets, each reset alone and together, and a flush after a core reset that
  // acts at the fourth edge
  task automatic run_mask_resets();
    transfer_t   t;
    int unsigned edge_number;

    set_watchdog(60000);
    start_run();

    // a write during an event
    write_register(RING_COUNT_ADDRESS, 30);
    profile = PROFILE_TYPICAL;
    event_length = 30;
    start_traffic(TRAFFIC_EVENTS);
    wait_beats(20);
    write_mask(32'h0F0F_00FF);
    expect_mask(32'h0F0F_00FF, "written during an event");
    wait_beats(20);

    // core reset alone in mid-traffic, falling at a clk edge: a write refused during it, then a write in the
    // first cycle after it, released at a clk edge
    fall_core_reset_late(edge_number);
    wait_ps(5 * period_ps + 5 * pclk_period_ps);
    access(1'b1, PHI_MASK_ADDRESS, 32'h1234_5678, t);
    if (t.response != RESPONSE_ERROR)
      report_error($sformatf("PHI_MASK write during a core reset ended %s, expected pslverr", response_name(t.response)));
    read_mask();
    @(negedge pclk);
    wait_clk(random_range(SEQUENCE, 0, 3));
    rise_core_reset_late();
    write_mask(32'h00F0_F000);
    read_mask();
    wait_beats(40);
    read_all_registers();

    // writes at each pclk cycle after a core reset ends, refused or performed by the stated window
    for (int cycle = 0; cycle < 8; cycle++) begin
      write_mask(32'h0000_0300 << cycle);
      wait_beats(10);
      pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
      wait_pclk(cycle);
      wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
      write_mask(32'hC000_0000 >> cycle);
      read_mask();
      wait_beats(20);
    end

    // a core reset alone clears the mask
    write_mask(32'hFFFF_0000);
    wait_beats(30);
    pulse_core_reset(core_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    wait_quiet(4 * period_ps + 8 * pclk_period_ps);
    expect_mask(32'h0, "after a core reset alone");
    wait_beats(40);

    // an APB reset alone keeps it, and a write in the first cycle after one, also with presetn changing in the
    // aperture of a pclk edge
    write_mask(32'h00FF_FF00);
    wait_beats(10);
    pulse_apb_reset(apb_reset_minimum() + random_below(SEQUENCE, int'(pclk_period_ps)));
    expect_mask(32'h00FF_FF00, "after an APB reset alone");
    wait_beats(20);
    pulse_apb_reset(apb_reset_minimum());
    write_mask(32'h8000_0001);
    expect_mask(32'h8000_0001, "written in the first cycle after an APB reset");
    pulse_apb_reset_late(apb_reset_minimum());
    write_mask(32'h0180_0180);
    expect_mask(32'h0180_0180, "written in the first cycle after a late APB reset");

    // an APB reset that cuts a write in flight: performed once or not at all
    fork
      access(1'b1, PHI_MASK_ADDRESS, 32'h3C3C_3C3C, t);
      begin
        wait_pclk(3);
        wait_quiet(random_below(SEQUENCE, int'(pclk_period_ps)));
        set_apb_reset(1'b0);
      end
    join
    wait_quiet(6 * pclk_period_ps);
    set_apb_reset(1'b1);
    read_mask();
    wait_beats(30);

    // a core reset in the setup cycle of a write: pslverr, and the write never lands
    fork
      access(1'b1, PHI_MASK_ADDRESS, 32'hC3C3_C3C3, t);
      begin
        @(negedge pclk);
        @(posedge pclk);
        wait_quiet(pclk_period_ps / 10 + random_below(SEQUENCE, int'(pclk_period_ps / 2)));
        set_core_reset(1'b0);
        wait_quiet(core_reset_minimum());
        set_core_reset(1'b1);
      end
    join
    if (t.response != RESPONSE_ERROR)
      report_error($sformatf("PHI_MASK write cut by a core reset ended %s, expected pslverr", response_name(t.response)));
    wait_quiet(4 * period_ps + 8 * pclk_period_ps);
    expect_mask(32'h0, "after a core reset cut a write");
    wait_beats(40);

    // each reset in each cycle of a write
    cut_mask_writes();
    set_watchdog(30000);

    // both resets together
    write_mask(32'h0000_FFFF);
    fork
      pulse_core_reset(core_reset_minimum() + pclk_period_ps);
      begin
        wait_quiet(random_below(SEQUENCE, int'(period_ps)));
        pulse_apb_reset(apb_reset_minimum() + 2 * pclk_period_ps);
      end
    join
    wait_quiet(4 * period_ps + 8 * pclk_period_ps);
    expect_mask(32'h0, "after both resets");
    wait_beats(40);
    drain();

    // masked rings in every stage when the core reset acts, which falls at a clk edge and so acts at the fourth
    write_register(RING_COUNT_ADDRESS, 40);
    write_mask(32'h0000_0F0F);
    flush_after_core_reset(1'b1);
    if (flush_edge_seen == 3)
      report_error("flush: the core reset that fell at a clk edge acted at the third edge, expected the fourth");
    expect_mask(32'h0, "after the flush");
  endtask

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "framing": run_framing();
      "saturation": run_saturation();
      "registers": run_registers();
      "weights": run_weights();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "test_mode": run_test_mode();
      "counters": run_counters();
      "events": run_events();
      "clock_gating": run_clock_gating();
      "mask_window": run_mask_window();
      "mask_saturation": run_mask_saturation();
      "mask_all": run_mask_all();
      "mask_workload": run_mask_workload();
      "mask_resets": run_mask_resets();
      default: report_error($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    configure();
    run_clocks();

    run_named(test_name);

    // test_mode holds the reset bypass and clock_gating its own checks, so neither is chained
    if (then_name != "") begin
      if (then_name == "test_mode" || then_name == "clock_gating" || test_name == "test_mode")
        report_error($sformatf("%s cannot be chained with %s", then_name, test_name));
      else begin
        drain();
        $display("run %s: %0d output beats and %0d transfers checked, %0d resets, %0d errors, then %s",
                 test_name, checked_beats, checked_transfers, applied_resets, error_count, then_name);
        test_name = then_name;
        run_named(then_name);
      end
    end

    drain();
    judge_gating();
    finish_run();
  end

endmodule
