module pum_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_MAX = 40;
  localparam int SYNC_EDGES = 4;
  localparam int ACCESS_LIMIT = 200;

  // device under test; data inputs are x wherever the interface lets them be anything
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tower_in_valid = 1'b0;
  logic [287:0] tower_in_data = 'x;
  logic         tower_in_first = 1'bx;
  logic         tower_in_last = 1'bx;
  logic         tower_out_valid;
  logic [287:0] tower_out_data;
  logic         tower_out_first;
  logic         tower_out_last;
  logic [11:0]  tower_out_density;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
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

  // run settings
  real   clk_ns = 1.0;
  real   pclk_ns = 5.0;
  string traffic = "busy";
  int    cycles = 600;
  int    pclk_cycles = 100;

  // clock edges and the judging windows
  int clk_edges = 0;
  int pclk_edges = 0;
  bit core_judged = 1'b0;
  bit apb_judged = 1'b0;
  bit released = 1'b0;
  int judged_clk_cycles = 0;
  int judged_pclk_cycles = 0;

  // verdict
  int unknowns = 0;
  int output_beats = 0;
  int accesses = 0;
  int refused = 0;
  int stuck = 0;

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20)
      $display("ERROR at %0.3f ns: %s is %s", $realtime, name, value);
  endfunction

  // control outputs of each domain
  function automatic void judge_core();
    if (!core_judged)
      return;
    if ($isunknown(tower_out_valid))
      report_unknown("tower_out_valid", $sformatf("%b", tower_out_valid));
    if ($isunknown(tower_out_first))
      report_unknown("tower_out_first", $sformatf("%b", tower_out_first));
    if ($isunknown(tower_out_last))
      report_unknown("tower_out_last", $sformatf("%b", tower_out_last));
    if ($isunknown(scan_out[7:0]))
      report_unknown("scan_out[7:0]", $sformatf("%b", scan_out[7:0]));
  endfunction

  function automatic void judge_apb();
    if (!apb_judged)
      return;
    if ($isunknown(apb_pready))
      report_unknown("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr))
      report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    if ($isunknown(scan_out[8]))
      report_unknown("scan_out[8]", $sformatf("%b", scan_out[8]));
  endfunction

  always @(tower_out_valid, tower_out_first, tower_out_last, scan_out[7:0])
    judge_core();

  always @(apb_pready, apb_pslverr, scan_out[8])
    judge_apb();

  // The synchronized reset of a domain acts at its third or fourth edge, so each domain is
  // judged from the falling edge after its fourth rising edge on.
  always @(posedge clk) begin
    clk_edges++;
    if (released)
      judged_clk_cycles++;
    if (tower_out_valid === 1'b1)
      output_beats++;
  end

  always @(negedge clk) begin
    core_judged = clk_edges >= SYNC_EDGES;
    judge_core();
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (released)
      judged_pclk_cycles++;
  end

  always @(negedge pclk) begin
    apb_judged = pclk_edges >= SYNC_EDGES;
    judge_apb();
  end

  // tower stream: events of 1 to 40 rings with gaps, flags only with valid
  task automatic drive_stream();
    int rings;

    forever begin
      rings = $urandom_range(1, RING_MAX);
      for (int ring = 0; ring < rings; ring++) begin
        @(negedge clk);
        tower_in_valid = 1'b1;
        tower_in_first = ring == 0;
        tower_in_last = ring == rings - 1;
        if ($urandom_range(0, 7) == 0) begin
          @(negedge clk);
          tower_in_valid = 1'b0;
          tower_in_first = 1'bx;
          tower_in_last = 1'bx;
        end
      end
      repeat ($urandom_range(1, 6)) begin
        @(negedge clk);
        tower_in_valid = 1'b0;
        tower_in_first = 1'bx;
        tower_in_last = 1'bx;
      end
    end
  endtask

  // register accesses, legal and illegal, with write data only on writes
  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 5))
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h100 + 12'(4 * $urandom_range(0, RING_MAX - 1));
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic drive_apb();
    int waited;

    forever begin
      repeat ($urandom_range(0, 4))
        @(negedge pclk);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = random_address();
      apb_pwrite = 1'($urandom);
      apb_pwdata = apb_pwrite ? 32'($urandom_range(0, 48)) : 'x;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < ACCESS_LIMIT);
      if (apb_pready === 1'b1) begin
        accesses++;
        refused += apb_pslverr === 1'b1;
      end else
        stuck++;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 'x;
      apb_pwrite = 1'bx;
      apb_pwdata = 'x;
    end
  endtask

  // both clocks run from time 0, pclk at a random phase that meets no clk edge
  function automatic longint greatest_divisor(longint a, longint b);
    longint rest;

    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  initial begin
    longint clk_half_ps;
    longint pclk_half_ps;
    longint pclk_phase_ps;
    longint common_ps;
    real    core_low_ns;
    real    apb_low_ns;

    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("traffic=%s", traffic));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pclk_cycles=%d", pclk_cycles));
    if (traffic != "busy" && traffic != "idle") begin
      $display("xcheck FAIL: traffic %s is neither busy nor idle", traffic);
      $fatal(1);
    end

    clk_half_ps = longint'(clk_ns * 500.0);
    pclk_half_ps = longint'(pclk_ns * 500.0);
    common_ps = greatest_divisor(clk_half_ps, pclk_half_ps);
    pclk_phase_ps = $urandom_range(0, 32'(2 * pclk_half_ps - 1));
    if (pclk_phase_ps % common_ps == 0)
      pclk_phase_ps += common_ps / 2 > 0 ? common_ps / 2 : 1;
    $display("xcheck: clk %0.3f ns, pclk %0.3f ns at a phase of %0d ps, traffic %s", clk_ns, pclk_ns,
             pclk_phase_ps, traffic);

    fork
      forever #(clk_half_ps * 1ps) clk = ~clk;
      begin
        #(pclk_phase_ps * 1ps);
        forever #(pclk_half_ps * 1ps) pclk = ~pclk;
      end
    join_none

    // both resets from time 0 at their minimum lengths, released off the clock edges
    core_low_ns = 4.0 * clk_ns + 4.0 * pclk_ns + 0.001;
    apb_low_ns = 4.0 * pclk_ns + 0.001;
    if (traffic == "busy")
      fork
        drive_stream();
        drive_apb();
      join_none
    fork
      #(apb_low_ns * 1ns) presetn = 1'b1;
      #(core_low_ns * 1ns) rst_n = 1'b1;
    join

    released = 1'b1;
    wait (judged_clk_cycles >= cycles && judged_pclk_cycles >= pclk_cycles);
    @(negedge clk);

    $display("xcheck: %0d clk and %0d pclk cycles judged after the resets, %0d output beats, %0d accesses (%0d refused)",
             judged_clk_cycles, judged_pclk_cycles, output_beats, accesses, refused);
    if (traffic == "busy" && (output_beats == 0 || accesses == 0)) begin
      $display("xcheck FAIL: the busy run produced no output beat or no completed access");
      $fatal(1);
    end
    if (stuck > 0) begin
      $display("xcheck FAIL: %0d accesses got no apb_pready within %0d pclk cycles", stuck, ACCESS_LIMIT);
      $fatal(1);
    end
    if (unknowns > 0) begin
      $display("xcheck FAIL: %0d times a control output was x or z after the reset synchronizers", unknowns);
      $fatal(1);
    end
    $display("xcheck PASS: no control output x or z after the reset synchronizers");
    $finish;
  end

endmodule
