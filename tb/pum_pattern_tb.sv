module pum_pattern_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BITS = 353;
  localparam int OUTPUT_BITS = 346;
  localparam int CHAINS = 9;
  localparam int SHOWN = 10;

  // port order of the vector file
  localparam string INPUT_NAMES [16] = '{"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in",
                                         "tower_in_valid", "tower_in_data", "tower_in_first", "tower_in_last",
                                         "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"};
  localparam int INPUT_WIDTHS [16] = '{1, 1, 1, 1, 1, 1, 9, 1, 288, 1, 1, 1, 1, 1, 12, 32};
  localparam string OUTPUT_NAMES [9] = '{"scan_out", "tower_out_valid", "tower_out_data", "tower_out_first",
                                         "tower_out_last", "tower_out_density", "apb_prdata", "apb_pready",
                                         "apb_pslverr"};
  localparam int OUTPUT_WIDTHS [9] = '{9, 1, 288, 1, 1, 12, 32, 1, 1};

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

  almere_pum dut (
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

  real   shift_ns = 10.0;
  bit    embedded = 1'b0;
  int    vectors;
  string input_names [$];
  string output_names [$];
  bit    functional_input [INPUT_BITS];
  string cell_names [int];
  int    chain_length [CHAINS];

  // expectation of each output: compare where compare_mask is set, against expect_value
  logic [OUTPUT_BITS-1:0] compare_mask = '0;
  logic [OUTPUT_BITS-1:0] expect_value = '0;

  longint cycles = 0;
  longint compared = 0;
  longint masked = 0;
  int     patterns = 0;
  int     mismatches = 0;
  int     unknown = 0;

  function automatic void fail(string message);
    $display("pattern sim FAIL: %s", message);
    $fatal(1);
  endfunction

  function automatic string bit_name(string name, int width, int bit_index);
    return width == 1 ? name : $sformatf("%s[%0d]", name, bit_index);
  endfunction

  // the vector file must list the ports in this bench's order
  task automatic read_header();
    string word;
    string name;
    int    count;

    void'($fscanf(vectors, "%s %d", word, count));
    if (word != "inputs" || count != INPUT_BITS)
      fail($sformatf("the vector file starts with %s %0d, not inputs %0d", word, count, INPUT_BITS));
    for (int index = 0; index < INPUT_BITS; index++) begin
      void'($fscanf(vectors, "%s", name));
      if (name != input_names[index])
        fail($sformatf("input %0d of the vector file is %s, not %s", index, name, input_names[index]));
    end
    void'($fscanf(vectors, "%s %d", word, count));
    if (word != "outputs" || count != OUTPUT_BITS)
      fail($sformatf("the vector file gives %s %0d, not outputs %0d", word, count, OUTPUT_BITS));
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      void'($fscanf(vectors, "%s", name));
      if (name != output_names[index])
        fail($sformatf("output %0d of the vector file is %s, not %s", index, name, output_names[index]));
    end
    if ($fscanf(vectors, "%s %d %s %d", word, count, name, patterns) != 4 || word != "cycles")
      fail("the vector file gives no cycle and pattern count");
  endtask

  task automatic read_cells(string path);
    int    file;
    int    chain;
    int    position;
    string name;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open the cell names %s", path));
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      cell_names[chain * 100000 + position] = name;
      chain_length[chain] = position + 1;
    end
    $fclose(file);
  endtask

  function automatic logic value_of(string text);
    case (text)
      "0", "P": return 1'b0;
      "1":      return 1'b1;
      "X":      return 1'bx;
      default:  fail($sformatf("unknown input value %s", text));
    endcase
  endfunction

  function automatic string where(string kind, int label, int shift_index, int output_index);
    string pattern;
    int    position;

    pattern = label < 0 ? "chain test" : $sformatf("pattern %0d", label);
    if (kind == "s" && output_index < CHAINS) begin
      position = chain_length[output_index] - 1 - shift_index;
      return $sformatf("%s, chain %0d, shift cycle %0d, cell %0d %s", pattern, output_index, shift_index, position,
                       cell_names.exists(output_index * 100000 + position)
                         ? cell_names[output_index * 100000 + position] : "(none)");
    end
    return $sformatf("%s, %s cycle, %s", pattern, kind == "c" ? "capture" : "other", output_names[output_index]);
  endfunction

  // one tester cycle: inputs at 0, strobe at 0.4 T, clk up at 0.5 T, pclk up at 0.75 T,
  // both down at the next cycle's 0
  task automatic cycle(string kind, int label, int shift_index, string clocks);
    logic [OUTPUT_BITS-1:0] wrong;

    clk = 1'b0;
    pclk = 1'b0;
    #(0.4 * shift_ns);
    compared += $countones(compare_mask);
    wrong = (seen ^ expect_value) & compare_mask;
    if (wrong !== '0)
      for (int index = 0; index < OUTPUT_BITS; index++)
        if (compare_mask[index] && seen[index] !== expect_value[index]) begin
          mismatches++;
          if ($isunknown(seen[index]))
            unknown++;
          if (mismatches <= SHOWN)
            $display("mismatch in cycle %0d, %s: %b expected, %b seen", cycles, where(kind, label, shift_index, index),
                     expect_value[index], seen[index]);
        end
    #(0.1 * shift_ns);
    if (clocks[0] == "1")
      clk = 1'b1;
    #(0.25 * shift_ns);
    if (clocks[1] == "1")
      pclk = 1'b1;
    #(0.25 * shift_ns);
    cycles++;
  endtask

  initial begin
    string path;
    string cells;
    string kind;
    string clocks;
    string value;
    int    label;
    int    shift_index;
    int    masked_here;
    int    changes;
    int    bit_index;
    int    code;

    void'($value$plusargs("shift_ns=%f", shift_ns));
    embedded = $test$plusargs("embedded");
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cells=%s", cells))
      fail("give +vectors=FILE and +cells=FILE");
    foreach (INPUT_NAMES[port])
      for (int bit_index = 0; bit_index < INPUT_WIDTHS[port]; bit_index++)
        input_names.push_back(bit_name(INPUT_NAMES[port], INPUT_WIDTHS[port], bit_index));
    foreach (OUTPUT_NAMES[port])
      for (int bit_index = 0; bit_index < OUTPUT_WIDTHS[port]; bit_index++)
        output_names.push_back(bit_name(OUTPUT_NAMES[port], OUTPUT_WIDTHS[port], bit_index));
    foreach (functional_input[index])
      functional_input[index] = index >= 15;
    read_cells(cells);
    vectors = $fopen(path, "r");
    if (vectors == 0)
      fail($sformatf("cannot open the vector file %s", path));
    read_header();

    // records: kind, pattern, shift index, clocks, masked bits, input changes, output changes
    forever begin
      code = $fscanf(vectors, "%s %d %d %s %d %d", kind, label, shift_index, clocks, masked_here, changes);
      if (code <= 0)
        break;
      if (code != 6)
        fail($sformatf("unreadable record after cycle %0d", cycles));
      for (int change = 0; change < changes; change++) begin
        if ($fscanf(vectors, "%d %s", bit_index, value) != 2)
          fail($sformatf("unreadable input change in cycle %0d", cycles));
        drive[bit_index] = embedded && functional_input[bit_index] ? 1'bx : value_of(value);
      end
      if ($fscanf(vectors, "%d", changes) != 1)
        fail($sformatf("unreadable record in cycle %0d", cycles));
      for (int change = 0; change < changes; change++) begin
        if ($fscanf(vectors, "%d %s", bit_index, value) != 2)
          fail($sformatf("unreadable output change in cycle %0d", cycles));
        compare_mask[bit_index] = value != "X";
        expect_value[bit_index] = value == "H";
      end
      masked += masked_here;
      cycle(kind, label, shift_index, clocks);
    end
    $fclose(vectors);

    if (cycles == 0)
      fail("the vector file holds no cycle");
    if (mismatches == 0) begin
      $display("pattern sim PASS: %0d patterns, %0d bits compared, %0d masked", patterns, compared, masked);
      $finish;
    end
    fail($sformatf("%0d of %0d bits compared differ (%0d of them x or z) in %0d patterns, %0d masked", mismatches,
                   compared, unknown, patterns, masked));
  end

endmodule
