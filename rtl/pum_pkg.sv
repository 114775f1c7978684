package pum_pkg;

  // ranking size, 32 or 16
  localparam int unsigned PHI_BINS = 32;

  // towers and rings
  localparam int unsigned TOWERS = 32;
  localparam int unsigned TOWER_WIDTH = 9;
  localparam int unsigned RING_WIDTH = TOWERS * TOWER_WIDTH;
  localparam int unsigned HALF_TOWERS = TOWERS / 2;
  localparam int unsigned HALF_WIDTH = RING_WIDTH / 2;
  localparam logic [TOWER_WIDTH-1:0] TOWER_SATURATED = 9'd511;

  // sorting network
  localparam int unsigned BIN_WIDTH = (PHI_BINS == 32) ? TOWER_WIDTH : TOWER_WIDTH + 1;
  localparam int unsigned HALF_BINS = PHI_BINS / 2;
  localparam int unsigned HALF_LOG = (PHI_BINS == 32) ? 4 : 3;
  localparam int unsigned HALF_LEVELS = HALF_LOG * (HALF_LOG + 1) / 2;

  // density and pileup
  localparam int unsigned MEDIAN_WIDTH = 10;
  localparam int unsigned DENSITY_WIDTH = 12;
  localparam int unsigned WEIGHT_WIDTH = 8;
  localparam int unsigned PRODUCT_WIDTH = DENSITY_WIDTH + WEIGHT_WIDTH;
  localparam int unsigned PILEUP_SHIFT = 10;
  localparam int unsigned PILEUP_WIDTH = 10;
  localparam logic [PRODUCT_WIDTH-1:0] PILEUP_ROUNDING = 1 << (PILEUP_SHIFT - 1);

  // framing
  localparam int unsigned RING_MAX = 40;
  localparam int unsigned RING_INDEX_WIDTH = 6;
  localparam int unsigned SATURATION_STEP_WIDTH = 6;

  // pipeline; the delay line spans every stage but the input and output registers
  localparam int unsigned LATENCY = 14;
  localparam int unsigned DELAY_STAGES = LATENCY - 2;

  // register file
  localparam int unsigned ADDRESS_WIDTH = 12;
  localparam int unsigned DATA_WIDTH = 32;
  localparam int unsigned COUNTER_WIDTH = 32;
  localparam logic [ADDRESS_WIDTH-1:0] RING_COUNT_ADDRESS = 12'h000;
  localparam logic [ADDRESS_WIDTH-1:0] EVENT_COUNT_ADDRESS = 12'h004;
  localparam logic [ADDRESS_WIDTH-1:0] SATURATION_COUNT_ADDRESS = 12'h008;
  localparam logic [ADDRESS_WIDTH-1:0] FRAME_ERRORS_ADDRESS = 12'h00C;
  localparam logic [ADDRESS_WIDTH-1:0] PHI_MASK_ADDRESS = 12'h010;
  localparam logic [ADDRESS_WIDTH-1:0] REVISION_ADDRESS = 12'h014;
  localparam logic [ADDRESS_WIDTH-1:0] AREA_WEIGHT_ADDRESS = 12'h100;
  localparam logic [RING_INDEX_WIDTH-1:0] RING_COUNT_RESET = 6'd40;
  localparam logic [WEIGHT_WIDTH-1:0] AREA_WEIGHT_RESET = 8'h80;

  // revision: build, major release, minor release, metal revision
  // Each level's design description defines PUM_BUILD, so that its RTL and netlist agree.
  localparam logic [7:0] REVISION_BUILD = 8'(`PUM_BUILD);
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd6;
  localparam logic [7:0] REVISION_METAL = 8'd0;
  localparam logic [DATA_WIDTH-1:0] REVISION = {REVISION_BUILD, REVISION_MAJOR, REVISION_MINOR, REVISION_METAL};

  // control of a ring up to the look-ahead stage
  typedef struct packed {
    logic                        valid;
    logic                        first;
    logic                        last;
    logic                        link;
    logic [RING_INDEX_WIDTH-1:0] index;
  } ring_control_t;

  // flags of a ring after the look-ahead stage
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } ring_flags_t;

endpackage
