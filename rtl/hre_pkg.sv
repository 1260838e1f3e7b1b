package hre_pkg;

  // sizing
  localparam int STRIPS = 48;
  localparam int LANES = 4;
  localparam int STRIP_BITS = 7;
  localparam int MASK_WORDS = (STRIPS + 31) / 32;

  // crossing numbering
  localparam int BCID_BITS = 12;
  localparam int BCID_LAST = 3563;
  localparam int PHASES = 3;

  // lane ring and windows
  localparam int RING_CROSSINGS = 170;
  localparam int RING_SLOTS = RING_CROSSINGS * PHASES;
  localparam int RING_READ_DELAY = RING_SLOTS - 1;
  localparam int WINDOWS = 8;
  localparam int WINDOW_CROSSINGS_MAX = 8;
  localparam int HITS_PER_CROSSING = 3;
  localparam int FRAGMENT_WORDS_MAX = WINDOW_CROSSINGS_MAX * HITS_PER_CROSSING;
  localparam int BUFFER_WORDS = 256;

  // top
  localparam int COIN_ENTRIES = 256;
  localparam int DERAND_WORDS = 1024;
  localparam int FRAME_FIXED_WORDS = 5;
  localparam int FRAME_WORDS_MAX = FRAME_FIXED_WORDS + LANES * FRAGMENT_WORDS_MAX;

  // scan
  localparam int LANE_CHAINS = 2;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;

  // hit record
  typedef struct packed {
    logic                  valid;
    logic                  overflow;
    logic [BCID_BITS-1:0]  bcid;
    logic [STRIP_BITS-1:0] strip;
    logic [2:0]            fine;
    logic [2:0]            width;
    logic [4:0]            reserved;
  } record_t;

endpackage
