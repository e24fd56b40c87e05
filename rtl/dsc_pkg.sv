// Moldavite-DSC shared definitions

package dsc_pkg;

  // slice geometry
  localparam int SLICE_WIDTH = 360;
  localparam int SLICE_HEIGHT = 16;
  localparam int GROUPS_PER_LINE = SLICE_WIDTH / 3;
  localparam int BEATS_PER_LINE = SLICE_WIDTH / 4;

  // frame limits
  localparam int MAX_SLICE_COLUMNS = 8;
  localparam int MAX_SLICE_ROWS = 255;
  localparam int RECTANGLES = 16;

  // encoder
  localparam int SLICES = 2;
  localparam int BPP_MIN = 6;
  localparam int BPP_MAX = 12;
  localparam int QLEVEL_MAX = 10;
  localparam int RC_INIT_FULLNESS = 256;
  localparam int RC_FULLNESS_FLOOR = 0;
  localparam int RC_QLEVEL_SHIFT = 5;
  localparam int RC_GROUP_MARGIN = 4;
  localparam int WORST_GROUP_BITS = 143;
  localparam int SKIP_RESERVE_BITS = 3 * WORST_GROUP_BITS;

  // fetch and lanes
  localparam int LANES = 4;
  localparam int RING_WORDS = 64;
  localparam int BURST_BEATS = 16;

  // AXI4 read master
  localparam int AXI_ADDR_WIDTH = 40;
  localparam int AXI_DATA_WIDTH = 128;

  // AXI4-Lite register port
  localparam int AXIL_ADDR_WIDTH = 12;

  // configuration bus addresses
  localparam logic [7:0] CFG_RECT_X0 = 8'h00;
  localparam logic [7:0] CFG_RECT_ENABLE = 8'h20;
  localparam logic [7:0] CFG_BASE_LO = 8'h21;
  localparam logic [7:0] CFG_BASE_HI = 8'h22;
  localparam logic [7:0] CFG_STRIDE = 8'h23;
  localparam logic [7:0] CFG_GEOMETRY = 8'h24;
  localparam logic [7:0] CFG_BPP = 8'h25;
  localparam logic [7:0] CFG_START = 8'h3f;

  // stream word tags
  localparam logic [1:0] TAG_PIXEL = 2'b00;
  localparam logic [1:0] TAG_DESCRIPTOR = 2'b11;
  localparam logic [7:0] PACKET_MARKER = 8'hd5;

  // scan chains per level
  localparam int ENC_CHAINS = 6;
  localparam int FETCH_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = 32;

  // SRAM numbers on mbist_fail
  localparam int SRAMS = 20;

endpackage
