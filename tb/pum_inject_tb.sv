module pum_inject_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BITS = 353;
  localparam int OUTPUT_BITS = 346;
  localparam int LOAD_PULSES = 3;
  localparam int SHOWN = 10;

  // number of scan cells
  `include "inject_cells.svh"

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic [INPUT_BITS-1:0]  drive = 'x;
  logic [OUTPUT_BITS-1:0] seen;
  logic [8:0]             scan_out;
  logic                   tower_out_valid;
  logic [287:0]           tower_out_data;
  logic                   tower_out_first;
  logic                   tower_out_last;
  logic [11:0]            tower_out_density;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic signed [31:0]     fault_select = -1;
  logic                   scan_load = 1'b0;
  logic [CELLS-1:0]       scan_input;
  logic [CELLS-1:0]       observed;

  almere_pum dut (
    .fault_select      (fault_select),
    .scan_load         (scan_load),
    .scan_load_value   (scan_input),
    .clk               (clk),
    .rst_n             (drive[2]),
    .tower_in_valid    (drive[15]),
    .tower_in_data     (drive[303:16]),
    .tower_in_first    (drive[304]),
    .tower_in_last     (drive[305]),
    .tower_out_valid   (tower_out_valid),
    .tower_out_data    (tower_out_data),
    .tower_out_first   (tower_out_first),
    .tower_out_last    (tower_out_last),
    .tower_out_density (tower_out_density),
    .pclk              (pclk),
    .presetn           (drive[3]),
    .apb_psel          (drive[306]),
    .apb_penable       (drive[307]),
    .apb_pwrite        (drive[308]),
    .apb_paddr         (drive[320:309]),
    .apb_pwdata        (drive[352:321]),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (drive[4]),
    .test_mode         (drive[5]),
    .scan_in           (drive[14:6]),
    .scan_out          (scan_out)
  );

  assign seen = {apb_pslverr, apb_pready, apb_prdata, tower_out_density, tower_out_last, tower_out_first,
                 tower_out_data, tower_out_valid, scan_out};

  // observed states
  `include "inject_points.svh"

  typedef struct {
    int                     number;
    string                  clocks;
    logic [INPUT_BITS-1:0]  inputs;
    logic [OUTPUT_BITS-1:0] expect_value;
    logic [OUTPUT_BITS-1:0] expect_mask;
    logic [CELLS-1:0]       load;
    logic [CELLS-1:0]       state_value;
    logic [CELLS-1:0]       state_mask;
  } pattern_t;

  typedef struct {
    logic [CELLS-1:0]       states;
    logic [OUTPUT_BITS-1:0] outputs;
  } response_t;

  real       shift_ns = 10.0;
  bit        embedded = 1'b0;
  bit        search = 1'b0;
  pattern_t  patterns [int];
  response_t good [int];
  int        job_fault [$];
  int        job_pattern [$];
  string     job_site [$];
  int        insane = 0;
  longint    sane = 0;

  function automatic void fail(string message);
    $display("detection check FAIL: %s", message);
    $fatal(1);
  endfunction

  function automatic logic value_of(byte character);
    case (character)
      "0", "L": return 1'b0;
      "1", "H": return 1'b1;
      "X":      return 1'bx;
      default:  fail($sformatf("unknown value %s in the pattern data", character));
    endcase
  endfunction

  // functional inputs start at tower_in_valid; an embedded pattern leaves them unknown
  function automatic logic [INPUT_BITS-1:0] shift_inputs();
    logic [INPUT_BITS-1:0] inputs;

    inputs = '0;
    inputs[2] = 1'b1;
    inputs[3] = 1'b1;
    inputs[4] = 1'b1;
    inputs[5] = 1'b1;
    if (embedded)
      inputs[INPUT_BITS-1:15] = 'x;
    return inputs;
  endfunction

  task automatic read_data(string path);
    int       file;
    int       cells;
    string    word;
    string    clocks;
    string    inputs;
    string    outputs;
    string    load;
    string    states;
    string    site;
    int       number;
    int       fault;
    int       value;
    pattern_t pattern;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open the pattern data %s", path));
    if ($fscanf(file, "%s %d", word, cells) != 2 || word != "cells" || cells != CELLS)
      fail($sformatf("%s is not pattern data of %0d scan cells", path, CELLS));
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "pattern") begin
        if ($fscanf(file, "%d %s %s %s %s %s", number, clocks, inputs, outputs, load, states) != 6)
          fail($sformatf("unreadable pattern after pattern %0d", number));
        if (inputs.len() != INPUT_BITS || outputs.len() != OUTPUT_BITS || load.len() != CELLS
            || states.len() != CELLS)
          fail($sformatf("pattern %0d has fields of the wrong length", number));
        pattern.number = number;
        pattern.clocks = clocks;
        for (int index = 0; index < INPUT_BITS; index++)
          pattern.inputs[index] = embedded && index >= 15 ? 1'bx : value_of(inputs[index]);
        for (int index = 0; index < OUTPUT_BITS; index++) begin
          pattern.expect_mask[index] = outputs[index] != "X";
          pattern.expect_value[index] = outputs[index] == "H";
        end
        for (int index = 0; index < CELLS; index++) begin
          pattern.load[index] = value_of(load[index]);
          pattern.state_mask[index] = states[index] != "X";
          pattern.state_value[index] = states[index] == "1";
        end
        patterns[number] = pattern;
      end
      else if (word == "job") begin
        if ($fscanf(file, "%d %d %s %d", fault, number, site, value) != 4)
          fail("unreadable job");
        if (!patterns.exists(number))
          fail($sformatf("job of fault %0d names pattern %0d, which the data does not hold", fault, number));
        job_fault.push_back(fault);
        job_pattern.push_back(number);
        job_site.push_back($sformatf("%s %0d", site, value));
      end
      else
        fail($sformatf("unknown record %s in the pattern data", word));
    end
    $fclose(file);
  endtask

  // parallel load through the scan input multiplexers with both clocks, the fault switched
  // on and the multiplexers let go while the clocks are high, then the capture cycle of the
  // pattern
  task automatic apply(int number, int fault, output response_t response);
    pattern_t pattern;

    pattern = patterns[number];
    fault_select = -1;
    drive = shift_inputs();
    scan_input = pattern.load;
    scan_load = 1'b1;
    repeat (LOAD_PULSES) begin
      clk = 1'b0;
      pclk = 1'b0;
      #(0.5 * shift_ns);
      clk = 1'b1;
      #(0.25 * shift_ns);
      pclk = 1'b1;
      #(0.25 * shift_ns);
    end
    fault_select = fault;
    scan_load = 1'b0;
    #(0.1 * shift_ns);

    clk = 1'b0;
    pclk = 1'b0;
    drive = pattern.inputs;
    #(0.4 * shift_ns);
    response.outputs = seen;
    #(0.1 * shift_ns);
    if (pattern.clocks[0] == "1")
      clk = 1'b1;
    #(0.25 * shift_ns);
    if (pattern.clocks[1] == "1")
      pclk = 1'b1;
    #(0.2 * shift_ns);
    response.states = observed;
    #(0.05 * shift_ns);
    clk = 1'b0;
    pclk = 1'b0;
    fault_select = -1;
    #(0.1 * shift_ns);
  endtask

  // the fault-free response against the states and outputs that the pattern file expects
  function automatic void sanity(int number, response_t response);
    pattern_t pattern;

    pattern = patterns[number];
    sane += $countones(pattern.state_mask) + $countones(pattern.expect_mask);
    for (int index = 0; index < CELLS; index++)
      if (pattern.state_mask[index] && response.states[index] !== pattern.state_value[index]) begin
        insane++;
        if (insane <= SHOWN)
          $display("pattern %0d: scan cell %0d is %b after the capture, the pattern file expects %b", number, index,
                   response.states[index], pattern.state_value[index]);
      end
    for (int index = 0; index < OUTPUT_BITS; index++)
      if (pattern.expect_mask[index] && response.outputs[index] !== pattern.expect_value[index]) begin
        insane++;
        if (insane <= SHOWN)
          $display("pattern %0d: output %0d is %b before the capture, the pattern file expects %b", number, index,
                   response.outputs[index], pattern.expect_value[index]);
      end
  endfunction

  // a bit counts only where one run gives 0 and the other 1
  function automatic int definite(response_t faulty, response_t free);
    int count;

    count = 0;
    for (int index = 0; index < CELLS; index++)
      if ((faulty.states[index] === 1'b0 && free.states[index] === 1'b1)
          || (faulty.states[index] === 1'b1 && free.states[index] === 1'b0))
        count++;
    if (!embedded)
      for (int index = 0; index < OUTPUT_BITS; index++)
        if ((faulty.outputs[index] === 1'b0 && free.outputs[index] === 1'b1)
            || (faulty.outputs[index] === 1'b1 && free.outputs[index] === 1'b0))
          count++;
    return count;
  endfunction

  initial begin
    string     path;
    response_t response;
    int        differing;
    int        missed;

    void'($value$plusargs("shift_ns=%f", shift_ns));
    embedded = $test$plusargs("embedded");
    search = $test$plusargs("search");
    if (!$value$plusargs("data=%s", path))
      fail("give +data=FILE");
    read_data(path);
    if (job_fault.size() == 0)
      fail("the pattern data holds no job");

    foreach (patterns[number]) begin
      apply(number, -1, response);
      good[number] = response;
      sanity(number, response);
    end
    $display("fault-free runs of %0d patterns: %0d expected bits compared, %0d differ", patterns.num(), sane, insane);

    missed = 0;
    foreach (job_fault[job]) begin
      apply(job_pattern[job], job_fault[job], response);
      differing = definite(response, good[job_pattern[job]]);
      if (search)
        $display("fault %0d %s under pattern %0d: %0d bits differ", job_fault[job], job_site[job], job_pattern[job],
                 differing);
      else if (differing == 0) begin
        missed++;
        $display("fault %0d %s: no observed bit differs under pattern %0d", job_fault[job], job_site[job],
                 job_pattern[job]);
      end
    end
    if (search) begin
      $display("detection search: %0d jobs run", job_fault.size());
      $finish;
    end
    if (missed == 0 && insane == 0) begin
      $display("detection check PASS: %0d of %0d drawn faults change an observed bit", job_fault.size(),
               job_fault.size());
      $finish;
    end
    fail($sformatf("%0d of %0d drawn faults change no observed bit, %0d bits of the fault-free runs differ %s",
                   missed, job_fault.size(), insane, "from the pattern file"));
  end

endmodule
