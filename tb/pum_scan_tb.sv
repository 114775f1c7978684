module pum_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int EXTRA_SHIFTS = 200;

  // device under test, in shift mode
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         tower_out_valid;
  logic [287:0] tower_out_data;
  logic         tower_out_first;
  logic         tower_out_last;
  logic [11:0]  tower_out_density;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  almere_pum dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .tower_in_valid    (1'b0),
    .tower_in_data     (288'd0),
    .tower_in_first    (1'b0),
    .tower_in_last     (1'b0),
    .tower_out_valid   (tower_out_valid),
    .tower_out_data    (tower_out_data),
    .tower_out_first   (tower_out_first),
    .tower_out_last    (tower_out_last),
    .tower_out_density (tower_out_density),
    .pclk              (pclk),
    .presetn           (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // chain lengths and inversions, as traced in the netlist
  int  chain_length [CHAINS];
  bit  chain_invert [CHAINS];
  real shift_ns = 10.0;
  int  shifts = 0;
  int  errors = 0;

  // bits driven into each chain and seen at its output, one per shift
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  bit   shifting = 1'b0;

  function automatic void shift(int first, int last);
    bit value;

    for (int chain = first; chain <= last; chain++) begin
      seen[chain].push_back(scan_out[chain]);
      value = 1'($urandom);
      sent[chain].push_back(value);
      scan_in[chain] = value;
    end
  endfunction

  // chains 0 to 7 shift on clk, chain 8 on pclk
  always @(negedge clk)
    if (shifting)
      shift(0, 7);

  always @(negedge pclk)
    if (shifting)
      shift(8, 8);

  // the delay and polarity at which the output repeats the input, if any
  function automatic string arrival(int chain);
    int count;
    bit matched;

    count = seen[chain].size();
    for (int delay = 0; delay < count - EXTRA_SHIFTS / 2; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int shift_index = delay; shift_index < count && matched; shift_index++)
          matched = seen[chain][shift_index] === (sent[chain][shift_index - delay] ^ 1'(polarity));
        if (matched)
          return $sformatf("arrives after %0d shifts, %s", delay, polarity ? "inverted" : "true");
      end
    return "never arrives whole";
  endfunction

  function automatic void judge(int chain);
    int wrong;
    int first_wrong;
    logic expected;

    wrong = 0;
    first_wrong = -1;
    for (int shift_index = chain_length[chain]; shift_index < seen[chain].size(); shift_index++) begin
      expected = sent[chain][shift_index - chain_length[chain]] ^ chain_invert[chain];
      if (seen[chain][shift_index] !== expected) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = shift_index;
      end
    end
    if (wrong == 0) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, chain_length[chain],
               seen[chain].size() - chain_length[chain]);
      return;
    end
    errors++;
    $display("chain %0d: %0d of %0d bits wrong from shift %0d on, expected after %0d shifts %s, the pattern %s",
             chain, wrong, seen[chain].size() - chain_length[chain], first_wrong, chain_length[chain],
             chain_invert[chain] ? "inverted" : "true", arrival(chain));
  endfunction

  initial begin
    int longest;
    int invert;
    int total;

    void'($value$plusargs("shift_ns=%f", shift_ns));
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert)) begin
        $display("scan shift FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      chain_invert[chain] = invert[0];
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      total += chain_length[chain];
    end
    shifts = longest + EXTRA_SHIFTS;

    // both clocks at the shift period, pclk a quarter period behind
    fork
      forever #(shift_ns / 2.0) clk = ~clk;
      begin
        #(shift_ns / 4.0);
        forever #(shift_ns / 2.0) pclk = ~pclk;
      end
    join_none

    shifting = 1'b1;
    wait (seen[0].size() >= shifts && seen[8].size() >= shifts);
    shifting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (errors == 0) begin
      $display("scan shift PASS: %0d chains, %0d flops, %0d shifts at %0.1f ns", CHAINS, total, shifts, shift_ns);
      $finish;
    end
    $display("scan shift FAIL: %0d of %0d chains do not shift as stitched", errors, CHAINS);
    $fatal(1);
  end

endmodule
