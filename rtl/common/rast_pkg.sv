package rast_pkg;

  // number formats
  localparam int COORD_W = 24;
  localparam int LENS_W = 16;
  localparam int LENS_FRAC = 14;
  localparam int EDGE_W = 49;
  localparam int EVAL_W = 63;
  localparam int DET_W = 74;

  // view geometry
  localparam int REGION_PX = 16;
  localparam int VIEW_REGIONS = 128;
  localparam int REGION_IDX_W = 7;
  localparam int EXT_W = 8;
  localparam int HALF_PX_SHIFT = 12;

  // packet and word fields
  localparam int BUS_W = 256;
  localparam int IN_W = 240;
  localparam int WORD_W = 64;
  localparam int TAG_W = 4;
  localparam int VIEW_W = 4;
  localparam int MASK_FIELD_W = 32;

  // array
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 20;

  // handshakes
  localparam int WAKE_CYCLES = 4;
  localparam int TILE_CREDITS = 8;
  localparam int CHANNEL_CREDITS = 16;
  localparam int BCAST_STAGES = 3;
  localparam int RETURN_STAGES = 2;
  localparam int IN_FIFO_DEPTH = 8;
  localparam int IN_READY_FREE = 7;

  // packet kinds, bits [255:252] of the triangle bus
  localparam logic [3:0] KIND_TRIANGLE = 4'h1;
  localparam logic [3:0] KIND_CONFIG = 4'h2;
  localparam logic [3:0] KIND_MARKER = 4'h3;

  // register numbers, bits [67:64] of a configuration packet
  localparam logic [3:0] REG_LENS = 4'd0;
  localparam logic [3:0] REG_EXTENT = 4'd1;
  localparam logic [3:0] REG_SCALE_INNER = 4'd2;
  localparam logic [3:0] REG_SCALE_OUTER = 4'd3;
  localparam logic [3:0] REG_VIEW = 4'd4;
  localparam logic [3:0] REG_BIND = 4'd8;

  // grid scale codes in the coverage word
  localparam logic [1:0] SCALE_1 = 2'd0;
  localparam logic [1:0] SCALE_2 = 2'd1;
  localparam logic [1:0] SCALE_4 = 2'd2;

  typedef struct packed {
    logic signed [COORD_W-1:0] w2;
    logic signed [COORD_W-1:0] y2;
    logic signed [COORD_W-1:0] x2;
    logic signed [COORD_W-1:0] w1;
    logic signed [COORD_W-1:0] y1;
    logic signed [COORD_W-1:0] x1;
    logic signed [COORD_W-1:0] w0;
    logic signed [COORD_W-1:0] y0;
    logic signed [COORD_W-1:0] x0;
  } tri_coords_t;

  typedef struct packed {
    logic [REGION_IDX_W-1:0] y1;
    logic [REGION_IDX_W-1:0] y0;
    logic [REGION_IDX_W-1:0] x1;
    logic [REGION_IDX_W-1:0] x0;
  } region_rect_t;

  // every register that setup, the walk and the coverage word read
  typedef struct packed {
    logic signed [LENS_W-1:0] lens_b;
    logic signed [LENS_W-1:0] lens_a;
    logic [EXT_W-1:0] ext_y;
    logic [EXT_W-1:0] ext_x;
    logic neg_y;
    logic neg_x;
    region_rect_t inner;
    region_rect_t outer;
    logic [VIEW_W-1:0] view;
    logic half;
  } tile_cfg_t;

  typedef struct packed {
    tri_coords_t coords;
    logic [TAG_W-1:0] tag;
    tile_cfg_t cfg;
  } setup_job_t;

  typedef struct packed {
    logic signed [EVAL_W-1:0] c;
    logic signed [EDGE_W-1:0] b;
    logic signed [EDGE_W-1:0] a;
  } edge_t;

  // half-open region ranges
  typedef struct packed {
    logic [EXT_W-1:0] y_high;
    logic [EXT_W-1:0] y_low;
    logic [EXT_W-1:0] x_high;
    logic [EXT_W-1:0] x_low;
  } region_window_t;

  typedef struct packed {
    region_window_t window;
    edge_t [2:0] edges;
    logic [TAG_W-1:0] tag;
    tile_cfg_t cfg;
  } setup_result_t;

  function automatic logic [WORD_W-1:0] make_word(
      input logic [MASK_FIELD_W-1:0] mask,
      input logic [10:0] px,
      input logic [10:0] py,
      input logic [VIEW_W-1:0] view,
      input logic [1:0] scale,
      input logic [TAG_W-1:0] tag);
    return {tag, scale, view, py, px, mask};
  endfunction

  // coverage word bits that a stamp of the given samples can set: the mask's
  // samples, the pixel bits from the stamp's width and height up, view, scale
  // and tag
  function automatic logic [WORD_W-1:0] word_live(input int samples);
    int x_low;
    int y_low;
    logic [WORD_W-1:0] live;
    x_low = (samples == 32) ? 3 : 2;
    y_low = (samples == 8) ? 1 : 2;
    live = '0;
    for (int b = 0; b < WORD_W; b++) begin
      if (b < samples || (b >= MASK_FIELD_W + x_low && b < MASK_FIELD_W + 11) ||
          b >= MASK_FIELD_W + 11 + y_low) begin
        live[b] = 1'b1;
      end
    end
    return live;
  endfunction

endpackage
