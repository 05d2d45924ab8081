// rast_region: descent walker of the raster tile.
// Function: takes the oriented edges of one triangle and finds its surviving
// 16x16 regions by the descent of the interface specification (section
// Descent test): levels 0 to 3 with 16, 16, 4 and 16 children, every child of
// a node tested in one cycle by the corner rule and by the tile's half of
// the extent within the triangle's vertex window,
// depth first and in raster order within a node. Each tested 64-pixel block
// with a surviving region becomes one entry of the region queue: the edge
// values at its max corner, its surviving regions, and the grid scale map of
// its regions. The stamp tester copies the triangle's edge set through the
// set handshake before it walks the triangle's first entry. The set of one
// triangle can wait in offer registers while the descent takes the next, and
// the queue holds six entries, so a triangle change behind entries of one
// region at grid scale 4 (2 stamps each at 8 samples) leaves the stamp tester
// no bubble.
//
// Each node is carried as its four row values: M - y' 2P |B| for y' = 0..3,
// where M is the edge value at the node's max corner (the corner picked by
// the corner rule for the whole node) and 2P is the child size in half pixels.
// A child's test value is row y' - x' 2P |A|, with x' and y' the child's column
// and row counted from the max corner, so the value of a surviving child is
// the M of that child as a node. Stage 1 tests the 16 children of the node
// with the sign of one two-input add each, on the bits above the column
// steps' sign fill (FILL); the column steps 2P |A| and 6P |A| of the node's
// level come from registers loaded with the rows, two of the single step (one
// for each column that reads it), so no level select sits in the tests, and
// the raster order of each edge's tests is one AND-OR on a one-hot register
// loaded with the node. The pick register holds the first child left of the
// deepest node with children left; it is formed one cycle ahead from the
// next masks, straight from the survivors when a node of levels 0-2 is
// tested. The survivors' first child is formed one-hot by row and column
// side by side, each row's first survivor already in each edge's corner
// order, and the select decode from the kept masks runs from registers in
// parallel, so only the last AND-OR waits for the survivors. Stage 2 forms
// the picked child's four rows and columns with one shared carry-save sum
// and four carry-propagate adds (a Han-Carlson prefix each). Its operands are
// one-hot AND-OR selects driven by copies of the pick register and of
// res_ready, one set for each edge (res_ready high selects the root). A
// level-3 test leaves the traversal unchanged, so stage 2 prepares the next
// level-3 block while stage 1 tests the current one.
//
// Latency: a triangle accepted in cycle 0 has its level-0 test in cycle 1 and
// its first level-3 test in cycle 7 when no child before the first surviving
// region is a dead end. Throughput: a descent to a child costs two cycles,
// and the cycle between a node's test and its first child's is used to test
// the next node in walk order (as a trial when it is the node's sibling and
// the node has two or more survivors, dropped when empty). While a triangle
// descends, the next one's root is formed and tested from the setup result,
// and the next triangle is accepted in the cycle of the last test when that
// test is of a 64-pixel block that the queue takes, so a triangle with one
// test per level takes 6 cycles.
//
// The multiples 3A and 3B come from two small adders an edge in the accept
// cycle; the same adders form A + B and, for 32-sample stamps, 5A in cycle 1
// and 7A in cycle 2, for the stamp tester. Their operand selects follow
// res_ready, a register, so res_valid reaches only register enables.
// STAMP_SAMPLES must match the stamp tester's; with 8 or 16 samples 5A and 7A
// are neither formed nor held.
module rast_region #(
  parameter int STAMP_SAMPLES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              res_valid,
  output logic                              res_ready,
  input  rast_pkg::setup_result_t           res,
  // region queue head and the entry behind it
  output logic                              head_valid,
  output logic [2:0][rast_pkg::EVAL_W-1:0]  head_value,
  output logic [15:0]                       head_regions,
  output logic [15:0]                       head_scales,
  output logic [4:0]                        head_x,
  output logic [4:0]                        head_y,
  output logic                              head_parity,
  output logic                              next_valid,
  output logic [15:0]                       next_regions,
  output logic [15:0]                       next_scales,
  output logic                              next_parity,
  input  logic                              head_pop,
  // edge set handover
  output logic                              set_valid,
  output logic [2:0][rast_pkg::EDGE_W-1:0]  set_a,
  output logic [2:0][rast_pkg::EDGE_W+1:0]  set_a3,
  output logic [2:0][rast_pkg::EDGE_W+2:0]  set_a5,
  output logic [2:0][rast_pkg::EDGE_W+2:0]  set_a7,
  output logic [2:0][rast_pkg::EDGE_W-1:0]  set_b,
  output logic [2:0][rast_pkg::EDGE_W+1:0]  set_b3,
  output logic [2:0][rast_pkg::EDGE_W:0]    set_g,
  output logic [2:0]                        set_a_pos,
  output logic [2:0]                        set_b_pos,
  output logic [rast_pkg::TAG_W-1:0]        set_tag,
  output logic [rast_pkg::VIEW_W-1:0]       set_view,
  input  logic                              set_take,
  output logic                              busy
);

  import rast_pkg::*;

  // parameter range
  if (STAMP_SAMPLES != 8 && STAMP_SAMPLES != 16 && STAMP_SAMPLES != 32) begin : g_samples_check
    $error("rast_region: STAMP_SAMPLES must be 8, 16 or 32, got %0d", STAMP_SAMPLES);
  end

  localparam int EDGES = 3;
  localparam bit WIDE = (STAMP_SAMPLES == 32);
  localparam int VALUE_W = EVAL_W;
  localparam int A3_W = EDGE_W + 2;
  localparam int A5_W = EDGE_W + 3;
  localparam int G_W = EDGE_W + 1;
  localparam int GRID = 4;
  localparam int CHILDREN = GRID * GRID;
  localparam int POS_W = REGION_IDX_W;
  localparam int BLOCK_W = 5;
  localparam int BOUND_W = EXT_W;
  localparam int QUEUE_DEPTH = 6;
  localparam int ENTRY_W = EDGES * VALUE_W + 2 * CHILDREN + 2 * BLOCK_W + 1;
  // max corner of the view: 2 x 2048 half pixels
  localparam int ROOT_SHIFT = 12;
  // low bits of every column step that hold the one's complement fill: the
  // smallest shift of A is the level-3 child size, 2P = 32 half pixels
  localparam int FILL = 5;
  localparam int TEST_W = VALUE_W - FILL;
  localparam logic [BOUND_W-1:0] VIEW_BOUND = BOUND_W'(VIEW_REGIONS);
  // cycles after the accept in which 5A, A + B and 7A are formed
  localparam logic [1:0] PREP_DONE = 2'd0;
  localparam logic [1:0] PREP_FIVE = 2'd1;
  localparam logic [1:0] PREP_SEVEN = 2'd2;

  // value times 2P, with 2P in half pixels for the children of a node at a level
  function automatic logic [VALUE_W-1:0] shift_level(input logic [VALUE_W-1:0] value,
                                                     input logic [1:0] level);
    case (level)
      2'd0: return value << 10;
      2'd1: return value << 8;
      2'd2: return value << 7;
      default: return value << 5;
    endcase
  endfunction

  // region offset of child c at a level: c times the child size in regions
  function automatic logic [POS_W-1:0] child_offset(input logic [1:0] c,
                                                    input logic [1:0] level);
    case (level)
      2'd0: return POS_W'({c, 5'b0});
      2'd1: return POS_W'({c, 3'b0});
      2'd2: return POS_W'({c, 2'b0});
      default: return POS_W'(c);
    endcase
  endfunction

  // value times 2P in one's complement: the low bits fill with the inversion
  function automatic logic [VALUE_W-1:0] shift_flip(input logic [VALUE_W-1:0] value,
                                                    input logic [1:0] level,
                                                    input logic flip);
    case (level)
      2'd0: return (value << 10) | VALUE_W'({10{flip}});
      2'd1: return (value << 8) | VALUE_W'({8{flip}});
      2'd2: return (value << 7) | VALUE_W'({7{flip}});
      default: return (value << 5) | VALUE_W'({5{flip}});
    endcase
  endfunction

  // k A for k = 0..3 from A and 3A held in one's complement when flip is high
  function automatic logic [VALUE_W-1:0] flip_multiple(input logic [1:0] k,
                                                       input logic [VALUE_W-1:0] single,
                                                       input logic [VALUE_W-1:0] triple,
                                                       input logic flip);
    case (k)
      2'd0: return {VALUE_W{flip}};
      2'd1: return single;
      2'd2: return {single[VALUE_W-2:0], flip};
      default: return triple;
    endcase
  endfunction

  // k A for k = 0..3 from A and 3A
  function automatic logic [VALUE_W-1:0] small_multiple(input logic [1:0] k,
                                                        input logic [VALUE_W-1:0] single,
                                                        input logic [VALUE_W-1:0] triple);
    case (k)
      2'd0: return '0;
      2'd1: return single;
      2'd2: return single << 1;
      default: return triple;
    endcase
  endfunction

  // one of four values by a one-hot select, as an AND-OR
  function automatic logic [VALUE_W-1:0] pick_one(input logic [3:0] select,
                                                  input logic [VALUE_W-1:0] v0,
                                                  input logic [VALUE_W-1:0] v1,
                                                  input logic [VALUE_W-1:0] v2,
                                                  input logic [VALUE_W-1:0] v3);
    return ({VALUE_W{select[0]}} & v0) | ({VALUE_W{select[1]}} & v1)
         | ({VALUE_W{select[2]}} & v2) | ({VALUE_W{select[3]}} & v3);
  endfunction

  // index of the lowest set bit
  function automatic logic [3:0] first_index(input logic [CHILDREN-1:0] mask);
    for (int i = 0; i < CHILDREN; i++) begin
      if (mask[i]) begin
        return 4'(i);
      end
    end
    return '0;
  endfunction

  // index of the set bit of a one-hot 4-bit value
  function automatic logic [1:0] one_hot_index(input logic [3:0] one_hot);
    return {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // a one-hot raster column (or row) c as the one-hot x' (or y') counted from
  // the max corner: x' = flip ? last - c : c (mod 4), last = 1 on a 2 x 2 grid
  function automatic logic [3:0] corner_order(input logic [3:0] raster,
                                              input logic flip,
                                              input logic pair);
    logic [1:0] last;
    logic [3:0] order;
    last = pair ? 2'd1 : 2'd3;
    for (int k = 0; k < 4; k++) begin
      order[k] = flip ? raster[2'(last - 2'(k))] : raster[k];
    end
    return order;
  endfunction

  // values above 128 act as 128
  function automatic logic [BOUND_W-1:0] extent_size(input logic [EXT_W-1:0] ext);
    return (ext > VIEW_BOUND) ? VIEW_BOUND : BOUND_W'(ext);
  endfunction

  // ---------------------------------------------------------------------
  // state
  // ---------------------------------------------------------------------

  // edge set of the triangle in the descent
  logic                              held;
  logic                              taken;
  logic                              pushed;
  logic [1:0]                        prep_step;
  logic                              walk_parity;
  logic                              region_seen;
  logic [EDGES-1:0][EDGE_W-1:0]      edge_a_flip;
  logic [EDGES-1:0][A3_W-1:0]        edge_a3_flip;
  logic [EDGES-1:0][EDGE_W-1:0]      edge_a;
  logic [EDGES-1:0][EDGE_W-1:0]      edge_b;
  logic [EDGES-1:0][A3_W-1:0]        edge_a3;
  logic [EDGES-1:0][A3_W-1:0]        edge_b3;
  logic [EDGES-1:0][A5_W-1:0]        edge_a5;
  logic [EDGES-1:0][A5_W-1:0]        edge_a7;
  logic [EDGES-1:0][G_W-1:0]         edge_g;
  logic [EDGES-1:0]                  a_pos;
  logic [EDGES-1:0]                  b_pos;
  logic [TAG_W-1:0]                  tag;
  logic [VIEW_W-1:0]                 view;
  logic                              half;
  logic [BOUND_W-1:0]                x_low;
  logic [BOUND_W-1:0]                x_high;
  logic [BOUND_W-1:0]                y_low;
  logic [BOUND_W-1:0]                y_high;
  logic [BOUND_W-1:0]                x_low_next;
  logic [BOUND_W-1:0]                x_high_last;
  logic [BOUND_W-1:0]                y_low_next;
  logic [BOUND_W-1:0]                y_high_last;
  logic                              x_one;
  logic                              y_one;
  logic [3:0]                        corner_other;
  region_rect_t                      inner;
  region_rect_t                      outer;

  // edge set offered to the stamp tester
  logic                              offer_valid;
  logic [EDGES-1:0][EDGE_W-1:0]      offer_a;
  logic [EDGES-1:0][A3_W-1:0]        offer_a3;
  logic [EDGES-1:0][A5_W-1:0]        offer_a5;
  logic [EDGES-1:0][A5_W-1:0]        offer_a7;
  logic [EDGES-1:0][EDGE_W-1:0]      offer_b;
  logic [EDGES-1:0][A3_W-1:0]        offer_b3;
  logic [EDGES-1:0][G_W-1:0]         offer_g;
  logic [EDGES-1:0]                  offer_a_pos;
  logic [EDGES-1:0]                  offer_b_pos;
  logic [TAG_W-1:0]                  offer_tag;
  logic [VIEW_W-1:0]                 offer_view;

  // stage 1 input: the node under test
  logic                              node_valid;
  logic [1:0]                        node_level;
  logic [POS_W-1:0]                  node_x;
  logic [POS_W-1:0]                  node_y;
  logic [EDGES-1:0][3:0][VALUE_W-1:0] node_rows;
  logic [EDGES-1:0][TEST_W-1:0]      node_column;
  logic [EDGES-1:0][TEST_W-1:0]      node_column2;
  logic [EDGES-1:0][TEST_W-1:0]      node_column3;

  // tested nodes of levels 0 to 2 with the children still to visit
  logic [EDGES-1:0][VALUE_W-1:0]     stack_value [3];
  logic [POS_W-1:0]                  stack_x [3];
  logic [POS_W-1:0]                  stack_y [3];
  logic [CHILDREN-1:0]               mask0;
  logic [CHILDREN-1:0]               mask1;
  logic [3:0]                        mask2;

  // ---------------------------------------------------------------------
  // control
  // ---------------------------------------------------------------------

  logic accept;
  logic descent_idle;
  logic queue_full;
  logic test_done;
  logic node_split;
  logic level3;
  logic pick_any;
  logic pick_go;
  logic [1:0] pick_level;
  logic [CHILDREN-1:0] survivors;
  // next pick's sources: the kept masks and the first survivor
  logic [1:0]          kept_level;
  logic [3:0]          kept_index;
  logic                kept_any;
  logic [GRID-1:0]     survivor_row;
  logic [GRID-1:0][GRID-1:0] survivor_first;
  logic [GRID-1:0]     survivor_column;
  logic                survivor_any;
  logic                use_survivors;
  logic                split_first;
  logic                kept_deeper;
  // next triangle's root, formed and tested before its accept
  logic                ahead_form;
  logic                ahead_wait;
  logic                root_load;
  logic                root_slot;
  // a node picked during its parent's sibling's test while that sibling's
  // children take the node's level: tested only to drop it if it is empty
  logic                node_trial;
  logic                pick_open;

  always_comb begin
    accept       = res_valid && res_ready;
    root_load    = (accept && !ahead_wait) || ahead_form;
    descent_idle = !node_valid && (mask0 == '0) && (mask1 == '0) && (mask2 == '0);
    level3       = (node_level == 2'd3);
    test_done    = node_valid && (!level3 || !queue_full);
    // the next triangle's children wait for its accept, which loads its edges
    pick_open    = !(ahead_wait && pick_level == 2'd0);
    pick_go      = pick_any && pick_open && !ahead_form && (!node_valid || test_done);
  end

  // signs of the incoming edges
  // The root's rows need only the sign bit: a zero A or B adds a zero step
  // whether or not it is taken, so A >= 0 selects the same rows as A > 0 and
  // keeps the 49-bit zero test off the root's adds.
  logic [EDGES-1:0] res_a_pos;
  logic [EDGES-1:0] res_b_pos;
  logic [EDGES-1:0] res_a_sign;
  logic [EDGES-1:0] res_b_sign;

  logic [2*EDGES-1:0][EDGE_W-1:0] res_steps;
  logic [2*EDGES-1:0]             res_positive;

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      res_steps[e]         = res.edges[e].a;
      res_steps[EDGES + e] = res.edges[e].b;
      res_a_pos[e]         = res_positive[e];
      res_b_pos[e]         = res_positive[EDGES + e];
      res_a_sign[e]        = res.edges[e].a[EDGE_W-1];
      res_b_sign[e]        = res.edges[e].b[EDGE_W-1];
    end
  end

  rast_region_positive #(
    .COUNT (2 * EDGES),
    .WIDTH (EDGE_W)
  ) u_positive (
    .value    (res_steps),
    .positive (res_positive)
  );

  // A and 3A are held inverted when A > 0: -A and -3A in one's complement
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      edge_a[e]  = edge_a_flip[e] ^ {EDGE_W{a_pos[e]}};
      edge_a3[e] = edge_a3_flip[e] ^ {A3_W{a_pos[e]}};
    end
  end

  // ---------------------------------------------------------------------
  // per-triangle multiples
  // ---------------------------------------------------------------------

  // The operands follow res_ready, a register, rather than accept: res_ready
  // is high in every accept cycle and low in the cycle after it (PREP_FIVE), so
  // the setup unit's res_valid drives only register enables. A PREP_SEVEN cycle
  // with res_ready high and no accept belongs to a triangle with no region,
  // whose edge set is never offered.
  logic [EDGES-1:0][A5_W-1:0] multiple_p;
  logic [EDGES-1:0][A3_W-1:0] multiple_q;

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      logic [A5_W-1:0] p_first;
      logic [A5_W-1:0] p_second;
      logic            p_negate;
      logic [A3_W-1:0] q_first;
      logic [A3_W-1:0] q_second;
      logic [A5_W-1:0] own_a;
      own_a = A5_W'($signed(edge_a[e]));
      if (root_slot) begin
        q_first  = A3_W'($signed(res.edges[e].b));
        q_second = A3_W'($signed(res.edges[e].b)) << 1;
      end else begin
        q_first  = A3_W'($signed(edge_a[e]));
        q_second = A3_W'($signed(edge_b[e]));
      end
      // 8 and 16 samples: the p adder forms only 3A
      if (!WIDE || root_slot) begin
        p_first  = A5_W'($signed(res.edges[e].a));
        p_second = A5_W'($signed(res.edges[e].a)) << 1;
        p_negate = 1'b0;
      end else if (prep_step == PREP_FIVE) begin
        p_first  = own_a << 2;
        p_second = own_a;
        p_negate = 1'b0;
      end else begin
        p_first  = own_a << 3;
        p_second = own_a;
        p_negate = 1'b1;
      end
      multiple_p[e] = p_first + (p_second ^ {A5_W{p_negate}}) + A5_W'(p_negate);
      multiple_q[e] = q_first + q_second;
    end
  end

  // ---------------------------------------------------------------------
  // stage 1: test the children of the node
  // ---------------------------------------------------------------------

  logic [EDGES-1:0][CHILDREN-1:0] edge_pass;
  logic [CHILDREN-1:0]            extent_mask;
  logic [CHILDREN-1:0]            grid_mask;
  logic [CHILDREN-1:0]            half_mask;
  logic [CHILDREN-1:0]            corner_mask;
  logic [GRID-1:0]                inner_x;
  logic [GRID-1:0]                inner_y;
  logic [GRID-1:0]                outer_x;
  logic [GRID-1:0]                outer_y;

  // The tests read the rows and column steps above bit FILL. Below it each
  // step is FILL copies of a_pos and the carry in is a_pos, so the low bits
  // add 2^FILL a_pos to the row's: the carry into bit FILL is a_pos, and the
  // row's low bits don't reach the sign.
  for (genvar e = 0; e < EDGES; e++) begin : g_test
    logic               test_a_pos;
    logic [7:0]         test_order;

    // the tests' own copy of the edge's A sign (carry in), apart from that
    // of the operand selects; keep stops their merging
    (* keep *) always_ff @(posedge clk) begin
      if (root_load) begin
        test_a_pos <= res_a_pos[e];
      end else if (pick_go) begin
        test_a_pos <= a_pos[e];
      end
    end

    // the test's raster order, one-hot by {2 x 2 grid, B > 0, A > 0}, loaded
    // with the node (a level-2 node has the 2 x 2 grid), so that the order's
    // selects read registers of their own rather than a decode of node_level
    (* keep *) always_ff @(posedge clk) begin
      if (root_load) begin
        test_order <= 8'b1 << {1'b0, res_b_pos[e], res_a_pos[e]};
      end else if (pick_go) begin
        test_order <= 8'b1 << {pick_level == 2'd1, b_pos[e], a_pos[e]};
      end
    end

    // the registers feed the test straight, with no net of another name in
    // between: synthesis names a register after one of the nets it drives,
    // and the sign-off's RTL comparison pairs registers by name
    rast_region_test #(
      .WIDTH (TEST_W)
    ) u_test (
      .rows          ({node_rows[e][3][VALUE_W-1:FILL], node_rows[e][2][VALUE_W-1:FILL],
                       node_rows[e][1][VALUE_W-1:FILL], node_rows[e][0][VALUE_W-1:FILL]}),
      .column_single (node_column[e]),
      .column_double (node_column2[e]),
      .column_triple (node_column3[e]),
      .a_pos         (test_a_pos),
      .order         (test_order),
      .pass          (edge_pass[e])
    );
  end

  // regions of the setup result: the extent within the vertex window, an
  // empty range as [0, 0)
  logic [BOUND_W-1:0] res_x_low;
  logic [BOUND_W-1:0] res_x_high;
  logic [BOUND_W-1:0] res_y_low;
  logic [BOUND_W-1:0] res_y_high;

  always_comb begin
    logic [BOUND_W-1:0] low;
    logic [BOUND_W-1:0] high;
    low        = res.cfg.neg_x ? VIEW_BOUND - extent_size(res.cfg.ext_x) : '0;
    high       = res.cfg.neg_x ? VIEW_BOUND : extent_size(res.cfg.ext_x);
    res_x_low  = (res.window.x_low > low) ? res.window.x_low : low;
    res_x_high = (res.window.x_high < high) ? res.window.x_high : high;
    if (res_x_low >= res_x_high) begin
      res_x_low  = '0;
      res_x_high = '0;
    end
    low        = res.cfg.neg_y ? VIEW_BOUND - extent_size(res.cfg.ext_y) : '0;
    high       = res.cfg.neg_y ? VIEW_BOUND : extent_size(res.cfg.ext_y);
    res_y_low  = (res.window.y_low > low) ? res.window.y_low : low;
    res_y_high = (res.window.y_high < high) ? res.window.y_high : high;
    if (res_y_low >= res_y_high) begin
      res_y_low  = '0;
      res_y_high = '0;
    end
  end

  // A child whose part of the window is a single region holds no region of
  // the tile's half when that region is of the other half, and then must not
  // cost a node test. Such a region is always a corner of the window, so the
  // halves of the four corners (bit {last row, last column}) are found once a
  // triangle.
  logic       res_x_one;
  logic       res_y_one;
  logic [3:0] res_corner_other;

  always_comb begin
    res_x_one = (res_x_high == res_x_low + BOUND_W'(1));
    res_y_one = (res_y_high == res_y_low + BOUND_W'(1));
    for (int k = 0; k < 4; k++) begin
      logic column_odd;
      logic row_odd;
      column_odd = k[0] ? !res_x_high[0] : res_x_low[0];
      row_odd    = k[1] ? !res_y_high[0] : res_y_low[0];
      res_corner_other[k] = (column_odd ^ row_odd) != res.cfg.half;
    end
  end

  // regions of the root's children, loaded with the root from the setup
  // result, because a root formed ahead of its accept meets the previous
  // triangle's range registers
  logic [GRID-1:0] root_column_in;
  logic [GRID-1:0] root_row_in;
  logic [GRID-1:0] root_column_first;
  logic [GRID-1:0] root_column_last;
  logic [GRID-1:0] root_row_first;
  logic [GRID-1:0] root_row_last;
  logic [3:0]      root_corner_other;

  always_ff @(posedge clk) begin
    if (root_load) begin
      for (int c = 0; c < GRID; c++) begin
        logic [BOUND_W-1:0] start;
        logic [BOUND_W-1:0] stop;
        start = BOUND_W'(child_offset(2'(c), 2'd0));
        stop  = start + BOUND_W'(child_offset(2'd1, 2'd0));
        root_column_in[c] <= (start < res_x_high) && (stop > res_x_low);
        root_row_in[c]    <= (start < res_y_high) && (stop > res_y_low);
        root_column_first[c] <= (stop == res_x_low + BOUND_W'(1)) || res_x_one;
        root_column_last[c]  <= (start == res_x_high - BOUND_W'(1)) || res_x_one;
        root_row_first[c]    <= (stop == res_y_low + BOUND_W'(1)) || res_y_one;
        root_row_last[c]     <= (start == res_y_high - BOUND_W'(1)) || res_y_one;
      end
      root_corner_other <= res_corner_other;
    end
  end

  // extent, half and grid size; a child's part of the window is the window's
  // first or last column when the child ends on the first or starts on the
  // last
  always_comb begin
    logic [GRID-1:0] column_in;
    logic [GRID-1:0] row_in;
    logic [GRID-1:0] column_first;
    logic [GRID-1:0] column_last;
    logic [GRID-1:0] row_first;
    logic [GRID-1:0] row_last;
    logic [3:0]      other;
    for (int c = 0; c < GRID; c++) begin
      logic [BOUND_W-1:0] x_start;
      logic [BOUND_W-1:0] y_start;
      logic [BOUND_W-1:0] x_end;
      logic [BOUND_W-1:0] y_end;
      x_start = BOUND_W'(node_x) + BOUND_W'(child_offset(2'(c), node_level));
      y_start = BOUND_W'(node_y) + BOUND_W'(child_offset(2'(c), node_level));
      x_end   = BOUND_W'(node_x) + BOUND_W'(child_offset(2'(c), node_level))
              + BOUND_W'(child_offset(2'd1, node_level));
      y_end   = BOUND_W'(node_y) + BOUND_W'(child_offset(2'(c), node_level))
              + BOUND_W'(child_offset(2'd1, node_level));
      column_in[c] = (node_level == 2'd0) ? root_column_in[c] : (x_start < x_high) && (x_end > x_low);
      row_in[c]    = (node_level == 2'd0) ? root_row_in[c] : (y_start < y_high) && (y_end > y_low);
      column_first[c] = (node_level == 2'd0) ? root_column_first[c] : (x_end == x_low_next) || x_one;
      column_last[c]  = (node_level == 2'd0) ? root_column_last[c] : (x_start == x_high_last) || x_one;
      row_first[c]    = (node_level == 2'd0) ? root_row_first[c] : (y_end == y_low_next) || y_one;
      row_last[c]     = (node_level == 2'd0) ? root_row_last[c] : (y_start == y_high_last) || y_one;
    end
    other = (node_level == 2'd0) ? root_corner_other : corner_other;
    for (int cy = 0; cy < GRID; cy++) begin
      for (int cx = 0; cx < GRID; cx++) begin
        extent_mask[cy * GRID + cx] = column_in[cx] && row_in[cy];
        corner_mask[cy * GRID + cx] = !(column_first[cx] && row_first[cy] && other[0])
                                   && !(column_last[cx] && row_first[cy] && other[1])
                                   && !(column_first[cx] && row_last[cy] && other[2])
                                   && !(column_last[cx] && row_last[cy] && other[3]);
        grid_mask[cy * GRID + cx]   = (node_level != 2'd2) || (cx < 2 && cy < 2);
        half_mask[cy * GRID + cx]   = !level3 || (((cx + cy) % 2 == 1) == half);
      end
    end
  end

  always_comb begin
    survivors = extent_mask & grid_mask & half_mask & corner_mask;
    for (int e = 0; e < EDGES; e++) begin
      survivors &= edge_pass[e];
    end
  end

  // grid scale map of a 64-pixel block, by region column and row
  always_comb begin
    for (int c = 0; c < GRID; c++) begin
      logic [POS_W-1:0] x;
      logic [POS_W-1:0] y;
      x = node_x + POS_W'(c);
      y = node_y + POS_W'(c);
      inner_x[c] = (inner.x0 <= x) && (x <= inner.x1);
      inner_y[c] = (inner.y0 <= y) && (y <= inner.y1);
      outer_x[c] = (outer.x0 <= x) && (x <= outer.x1);
      outer_y[c] = (outer.y0 <= y) && (y <= outer.y1);
    end
  end

  // first level-3 test of the triangle; the latency test probes this name
  logic first_region_test;

  always_comb begin
    first_region_test = node_valid && level3 && test_done && !region_seen;
  end

  // ---------------------------------------------------------------------
  // stage 2: value of the next node
  // ---------------------------------------------------------------------

  // the pick register holds the first child of the deepest node with children
  // left, formed from the next masks one cycle ahead
  logic [3:0]                    pick_index;
  logic [CHILDREN-1:0]           pick_bit;
  logic [1:0]                    pick_cx;
  logic [1:0]                    pick_cy;
  logic [POS_W-1:0]              pick_x;
  logic [POS_W-1:0]              pick_y;

  always_comb begin
    pick_bit   = CHILDREN'(1) << pick_index;
    pick_cx    = pick_index[1:0];
    pick_cy    = pick_index[3:2];
    pick_x     = stack_x[pick_level] + child_offset(pick_cx, pick_level);
    pick_y     = stack_y[pick_level] + child_offset(pick_cy, pick_level);
  end

  // The operand selects of each edge, decoded from the next pick and held
  // one-hot in a register set of that edge alone, so that each set drives
  // the selects of one edge and no decode sits between the register and the
  // operand muxes; keep stops synthesis from merging the sets. The root slot
  // is taken for an accept or a root formed ahead, and no pick goes then. A
  // and B's signs are taken as they will be in the next cycle, when the
  // selects are used.
  logic                ready_next;
  logic                root_next;
  logic                pick_any_next;
  logic [1:0]          pick_level_next;
  logic                trial_next;
  logic [3:0]          pick_index_next;
  logic [EDGES-1:0][3:0]  slot_copy;
  logic [EDGES-1:0][3:0]  column_copy;
  logic [EDGES-1:0][3:0]  row_copy;

  for (genvar e = 0; e < EDGES; e++) begin : g_copy
    logic [3:0] slot_next;
    logic [3:0] column_next;
    logic [3:0] row_next;

    // both sources are put in corner order apart and meet in one AND-OR.
    // The survivors' side puts each row's first survivor in corner order
    // before the first row is known, by the edge's registered sign, so that
    // only an AND-OR with survivor_row follows the survivors' first row. A
    // split node never meets an accept (res_ready is high with a node only
    // when that node is of level 3), so the survivors' side reads a_pos and
    // b_pos. A root formed ahead splits with the sign of the triangle in the
    // descent, but its children's pick waits for the accept and is chosen
    // again from the kept side.
    always_comb begin
      logic                      a_next;
      logic                      b_next;
      logic [3:0]                kept_column;
      logic [3:0]                kept_row;
      logic                      kept_pair;
      logic                      node_pair;
      logic [GRID-1:0][GRID-1:0] first_order;
      logic [3:0]                split_column;
      logic [3:0]                split_row;
      a_next    = accept ? res_a_pos[e] : a_pos[e];
      b_next    = accept ? res_b_pos[e] : b_pos[e];
      kept_pair = (kept_level == 2'd2);
      node_pair = (node_level == 2'd2);
      for (int k = 0; k < 4; k++) begin
        kept_column[k] = (kept_index[1:0] == 2'(k));
        kept_row[k]    = (kept_index[3:2] == 2'(k));
      end
      slot_next[0] = root_next;
      for (int l = 0; l < 3; l++) begin
        slot_next[l + 1] = !root_next
                         && (use_survivors ? (node_level == 2'(l)) : (kept_level == 2'(l)));
      end
      split_column = '0;
      for (int cy = 0; cy < GRID; cy++) begin
        first_order[cy] = corner_order(survivor_first[cy], a_pos[e], node_pair);
        split_column    = split_column | ({4{survivor_row[cy]}} & first_order[cy]);
      end
      split_row   = corner_order(survivor_row, b_pos[e], node_pair);
      column_next = ({4{split_first}} & split_column)
                  | ({4{!use_survivors}} & corner_order(kept_column, a_next, kept_pair));
      row_next    = ({4{split_first}} & split_row)
                  | ({4{!use_survivors}} & corner_order(kept_row, b_next, kept_pair));
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_copy[e] <= 4'b0000;
      end else begin
        slot_copy[e] <= slot_next;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      column_copy[e] <= column_next;
      row_copy[e]    <= row_next;
    end
  end

  // rows and columns of the child, or of the root in the accept cycle
  logic [EDGES-1:0][3:0][VALUE_W-1:0] pick_rows;
  logic [EDGES-1:0][VALUE_W-1:0]      pick_column;
  logic [EDGES-1:0][VALUE_W-1:0]      pick_column3;

  for (genvar e = 0; e < EDGES; e++) begin : g_rows
    logic [VALUE_W-1:0] base;
    logic [VALUE_W-1:0] step_a;
    logic [VALUE_W-1:0] step_b;
    logic               carry_a;
    logic               carry_b;
    logic [VALUE_W-1:0] row_step;
    logic               row_negate;

    // one-hot selects, read straight from their registers (a net of another
    // name would lend the registers its name in synthesis): slot_copy by the
    // picked node's level, column_copy and row_copy by the child's x' and y'
    always_comb begin
      logic [VALUE_W-1:0] res_a;
      logic [VALUE_W-1:0] res_b;
      logic [VALUE_W-1:0] res_a_flip;
      logic [VALUE_W-1:0] res_a3_flip;
      logic [VALUE_W-1:0] own_a;
      logic [VALUE_W-1:0] own_a3;
      logic [VALUE_W-1:0] own_b;
      logic [VALUE_W-1:0] own_b3;
      logic [VALUE_W-1:0] child_a;
      logic [VALUE_W-1:0] child_b;
      res_a       = VALUE_W'($signed(res.edges[e].a));
      res_b       = VALUE_W'($signed(res.edges[e].b));
      res_a_flip  = res_a ^ {VALUE_W{res_a_pos[e]}};
      res_a3_flip = VALUE_W'($signed(multiple_p[e][A3_W-1:0])) ^ {VALUE_W{res_a_pos[e]}};
      own_a       = VALUE_W'($signed(edge_a_flip[e]));
      own_a3      = VALUE_W'($signed(edge_a3_flip[e]));
      own_b       = VALUE_W'($signed(edge_b[e]));
      own_b3      = VALUE_W'($signed(edge_b3[e]));
      // x' |A| in one's complement when A > 0, y' |B|
      child_a = pick_one(column_copy[e], {VALUE_W{a_pos[e]}}, own_a,
                         {own_a[VALUE_W-2:0], a_pos[e]}, own_a3);
      child_b = pick_one(row_copy[e], '0, own_b, own_b << 1, own_b3);
      base       = pick_one(slot_copy[e], res.edges[e].c, stack_value[0][e], stack_value[1][e],
                            stack_value[2][e]);
      step_a     = pick_one(slot_copy[e], res_a_sign[e] ? '0 : res_a << ROOT_SHIFT,
                            shift_flip(child_a, 2'd0, a_pos[e]),
                            shift_flip(child_a, 2'd1, a_pos[e]),
                            shift_flip(child_a, 2'd2, a_pos[e]));
      step_b     = pick_one(slot_copy[e], res_b_sign[e] ? '0 : res_b << ROOT_SHIFT,
                            shift_level(child_b, 2'd0) ^ {VALUE_W{b_pos[e]}},
                            shift_level(child_b, 2'd1) ^ {VALUE_W{b_pos[e]}},
                            shift_level(child_b, 2'd2) ^ {VALUE_W{b_pos[e]}});
      carry_a    = !slot_copy[e][0] && a_pos[e];
      carry_b    = !slot_copy[e][0] && b_pos[e];
      row_negate = slot_copy[e][0] ? !res_b_sign[e] : b_pos[e];
      // steps of the child's rows and columns at the child's level
      row_step   = pick_one(slot_copy[e], shift_level(res_b, 2'd0), shift_level(own_b, 2'd1),
                            shift_level(own_b, 2'd2), shift_level(own_b, 2'd3));
      pick_column[e]  = pick_one(slot_copy[e], shift_flip(res_a_flip, 2'd0, res_a_pos[e]),
                                 shift_flip(own_a, 2'd1, a_pos[e]),
                                 shift_flip(own_a, 2'd2, a_pos[e]),
                                 shift_flip(own_a, 2'd3, a_pos[e]));
      pick_column3[e] = pick_one(slot_copy[e], shift_flip(res_a3_flip, 2'd0, res_a_pos[e]),
                                 shift_flip(own_a3, 2'd1, a_pos[e]),
                                 shift_flip(own_a3, 2'd2, a_pos[e]),
                                 shift_flip(own_a3, 2'd3, a_pos[e]));
    end

    rast_region_rows #(
      .WIDTH (VALUE_W)
    ) u_rows (
      .base       (base),
      .step_a     (step_a),
      .carry_a    (carry_a),
      .step_b     (step_b),
      .carry_b    (carry_b),
      .row_step   (row_step),
      .row_negate (row_negate),
      .rows       (pick_rows[e])
    );
  end

  // ---------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------

  // node under test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else if (root_load || pick_go) begin
      node_valid <= 1'b1;
    end else if (test_done) begin
      node_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (root_load) begin
      node_level <= 2'd0;
      node_x     <= '0;
      node_y     <= '0;
    end else if (pick_go) begin
      node_level <= pick_level + 2'd1;
      node_x     <= pick_x;
      node_y     <= pick_y;
    end
    if (root_load || pick_go) begin
      node_rows <= pick_rows;
    end
  end

  // column steps above their fill; keep stops synthesis from merging the
  // sign-extension bits into one register of high fan-out, and the two
  // registers of the single step (node_column for the tests of x' = 1,
  // node_column2 for x' = 2) into one register that drives both columns
  (* keep *) always_ff @(posedge clk) begin
    if (root_load || pick_go) begin
      for (int e = 0; e < EDGES; e++) begin
        node_column[e]  <= pick_column[e][VALUE_W-1:FILL];
        node_column2[e] <= pick_column[e][VALUE_W-1:FILL];
        node_column3[e] <= pick_column3[e][VALUE_W-1:FILL];
      end
    end
  end

  // The unit's checks judge it once it has had a whole reset (see
  // rast_reset_seen).
  logic reset_seen;
  rast_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // the low FILL bits of both column steps are the fill of A's sign, which
  // the tests take as their carry in
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && (root_load || pick_go)) begin
      for (int e = 0; e < EDGES; e++) begin
        assert (pick_column[e][FILL-1:0] == {FILL{root_load ? res_a_pos[e] : a_pos[e]}}
                && pick_column3[e][FILL-1:0] == {FILL{root_load ? res_a_pos[e] : a_pos[e]}})
          else $error("rast_region: column step of edge %0d without its sign fill", e);
      end
    end
  end

  // a child set aside by the window's corners holds no region of the half
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && node_valid && node_level != 2'd0) begin
      for (int child = 0; child < CHILDREN; child++) begin
        int size;
        int count;
        size  = int'(child_offset(2'd1, node_level));
        count = 0;
        for (int dx = 0; dx < 8; dx++) begin
          for (int dy = 0; dy < 8; dy++) begin
            int x;
            int y;
            x = int'(node_x) + size * (child % GRID) + dx;
            y = int'(node_y) + size * (child / GRID) + dy;
            if (dx < size && dy < size && x >= int'(x_low) && x < int'(x_high)
                && y >= int'(y_low) && y < int'(y_high) && ((x + y) % 2 == 1) == half) begin
              count++;
            end
          end
        end
        if (extent_mask[child] && grid_mask[child] && !corner_mask[child]) begin
          assert (count == 0)
            else $error("rast_region: child %0d set aside with %0d regions of the half", child, count);
        end
      end
    end
  end

  // children left to visit
  logic [CHILDREN-1:0] mask0_next;
  logic [CHILDREN-1:0] mask1_next;
  logic [3:0]          mask2_next;
  logic [CHILDREN-1:0] mask0_kept;
  logic [CHILDREN-1:0] mask1_kept;
  logic [3:0]          mask2_kept;

  // masks after this cycle's pick, before this cycle's test
  always_comb begin
    mask0_kept = mask0;
    mask1_kept = mask1;
    mask2_kept = mask2;
    if (pick_go) begin
      case (pick_level)
        2'd2: mask2_kept = mask2 & ~{pick_bit[5:4], pick_bit[1:0]};
        2'd1: mask1_kept = mask1 & ~pick_bit;
        default: mask0_kept = mask0 & ~pick_bit;
      endcase
    end
  end

  // The masks of a tested node's level and below are empty, so its survivors
  // take its level's mask. A trial node with survivors goes back to its
  // parent's mask, where its place keeps the order; the pick of this cycle
  // never needs it, because the trial's sibling still has children left.
  always_comb begin
    node_split = test_done && !level3 && !node_trial;
    mask0_next = mask0_kept;
    mask1_next = mask1_kept;
    mask2_next = mask2_kept;
    if (node_split) begin
      case (node_level)
        2'd0: mask0_next = survivors;
        2'd1: mask1_next = survivors;
        default: mask2_next = {survivors[5:4], survivors[1:0]};
      endcase
    end
    if (node_trial && test_done && survivor_any) begin
      if (node_level == 2'd1) begin
        mask0_next[{node_y[6:5], node_x[6:5]}] = 1'b1;
      end else begin
        mask1_next[{node_y[4:3], node_x[4:3]}] = 1'b1;
      end
    end
  end

  // A node picked ahead of its turn, while another node is tested, can leave
  // children of its own less deep than children still kept; those come first.
  always_comb begin
    kept_deeper = (node_level == 2'd0 && (mask1_kept != '0 || mask2_kept != '0))
               || (node_level == 2'd1 && mask2_kept != '0);
    split_first = node_split && !kept_deeper;
  end

  // next pick: from the survivors of a split node, else from the kept masks.
  // The kept masks come from registers and are decoded early; the survivors'
  // first child is formed one-hot, as the first row with a survivor and the
  // first survivor of each row side by side. The two sources meet in one
  // AND-OR at the end: the survivors' term is gated by node_split alone (it
  // is zero when no child survives) and the kept masks' term by
  // !use_survivors.

  always_comb begin
    logic [CHILDREN-1:0] kept;
    if (mask2_kept != '0) begin
      kept_level = 2'd2;
      kept = {10'b0, mask2_kept[3:2], 2'b00, mask2_kept[1:0]};
    end else if (mask1_kept != '0) begin
      kept_level = 2'd1;
      kept = mask1_kept;
    end else begin
      kept_level = 2'd0;
      kept = mask0_kept;
    end
    kept_any   = (mask0_kept != '0) || (mask1_kept != '0) || (mask2_kept != '0);
    kept_index = first_index(kept);
  end

  always_comb begin
    logic [GRID-1:0] row_any;
    logic            above;
    above = 1'b0;
    for (int cy = 0; cy < GRID; cy++) begin
      logic left;
      row_any[cy]      = (survivors[cy * GRID +: GRID] != '0);
      survivor_row[cy] = row_any[cy] && !above;
      above            = above || row_any[cy];
      left             = 1'b0;
      for (int cx = 0; cx < GRID; cx++) begin
        survivor_first[cy][cx] = survivors[cy * GRID + cx] && !left;
        left                   = left || survivors[cy * GRID + cx];
      end
    end
    survivor_any = (row_any != '0);
    for (int cx = 0; cx < GRID; cx++) begin
      survivor_column[cx] = 1'b0;
      for (int cy = 0; cy < GRID; cy++) begin
        survivor_column[cx] = survivor_column[cx] || (survivor_row[cy] && survivor_first[cy][cx]);
      end
    end
  end

  // survivor_row and survivor_column are zero when no child survives, so
  // their term needs only split_first
  always_comb begin
    logic [3:0] split_index;
    split_index     = {one_hot_index(survivor_row), one_hot_index(survivor_column)};
    use_survivors   = split_first && survivor_any;
    pick_any_next   = kept_any || use_survivors;
    pick_level_next = use_survivors ? node_level : kept_level;
    pick_index_next = ({4{split_first}} & split_index) | ({4{!use_survivors}} & kept_index);
  end

  // A pick during the test of a node of levels 0-2 takes the next node in
  // walk order. When that node is the tested node's sibling and the tested
  // node has two or more survivors, their children need its level's mask and
  // stack entry, so the sibling is tested as a trial only.
  always_comb begin
    logic [CHILDREN-1:0] first_bit;
    for (int cy = 0; cy < GRID; cy++) begin
      for (int cx = 0; cx < GRID; cx++) begin
        first_bit[cy * GRID + cx] = survivor_row[cy] && survivor_first[cy][cx];
      end
    end
    trial_next = pick_go && node_split && (pick_level + 2'd1 == node_level)
              && ((survivors & ~first_bit) != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_trial <= 1'b0;
    end else if (root_load || pick_go) begin
      node_trial <= trial_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_any <= 1'b0;
    end else begin
      pick_any <= pick_any_next;
    end
  end

  always_ff @(posedge clk) begin
    pick_level <= pick_level_next;
    pick_index <= pick_index_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask0 <= '0;
      mask1 <= '0;
      mask2 <= '0;
    end else begin
      mask0 <= mask0_next;
      mask1 <= mask1_next;
      mask2 <= mask2_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (test_done && !node_trial && node_level == 2'(l)) begin
        for (int e = 0; e < EDGES; e++) begin
          stack_value[l][e] <= node_rows[e][0];
        end
        stack_x[l]     <= node_x;
        stack_y[l]     <= node_y;
      end
    end
  end

  // edge set and per-triangle multiples; keep stops the signs a_pos and
  // b_pos from merging with the tests' copies
  (* keep *) always_ff @(posedge clk) begin
    if (accept) begin
      for (int e = 0; e < EDGES; e++) begin
        edge_a_flip[e]  <= res.edges[e].a ^ {EDGE_W{res_a_pos[e]}};
        edge_a3_flip[e] <= multiple_p[e][A3_W-1:0] ^ {A3_W{res_a_pos[e]}};
        edge_b[e]  <= res.edges[e].b;
        edge_b3[e] <= multiple_q[e];
        a_pos[e]   <= res_a_pos[e];
        b_pos[e]   <= res_b_pos[e];
      end
      tag    <= res.tag;
      view   <= res.cfg.view;
      half   <= res.cfg.half;
      inner  <= res.cfg.inner;
      outer  <= res.cfg.outer;
      x_low  <= res_x_low;
      x_high <= res_x_high;
      y_low  <= res_y_low;
      y_high <= res_y_high;
      x_low_next  <= res_x_low + BOUND_W'(1);
      x_high_last <= res_x_high - BOUND_W'(1);
      y_low_next  <= res_y_low + BOUND_W'(1);
      y_high_last <= res_y_high - BOUND_W'(1);
      x_one  <= res_x_one;
      y_one  <= res_y_one;
      corner_other <= res_corner_other;
    end
    if (!accept && prep_step == PREP_FIVE) begin
      for (int e = 0; e < EDGES; e++) begin
        edge_g[e] <= multiple_q[e][G_W-1:0];
      end
    end
  end

  if (WIDE) begin : g_wide
    always_ff @(posedge clk) begin
      if (!accept && prep_step == PREP_FIVE) begin
        for (int e = 0; e < EDGES; e++) begin
          edge_a5[e] <= multiple_p[e];
        end
      end
      if (!accept && prep_step == PREP_SEVEN) begin
        for (int e = 0; e < EDGES; e++) begin
          edge_a7[e] <= multiple_p[e];
        end
      end
    end
  end else begin : g_narrow
    always_comb begin
      edge_a5 = '0;
      edge_a7 = '0;
    end
  end

  // handover state
  logic queue_write;
  logic queue_keep;
  logic set_copy;

  // The descent offers its own edge set while no older set waits. A set not
  // taken by the end of the triangle's first entry moves to the offer
  // registers, so the next triangle can be accepted before the stamp tester
  // has finished the one ahead. Only a triangle with an entry moves there: a
  // set offered from the descent is withdrawn when its triangle ends with no
  // entry, and an offer can't be.
  logic own_offer;
  logic own_take;

  always_comb begin
    queue_write = node_valid && level3 && test_done;
    queue_keep  = survivor_any;
    own_offer   = held && !taken && (prep_step == PREP_DONE) && !(descent_idle && !pushed)
               && !offer_valid;
    own_take    = own_offer && set_take;
    set_copy    = own_offer && pushed && !set_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else if (set_copy) begin
      offer_valid <= 1'b1;
    end else if (set_take) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (set_copy) begin
      offer_a     <= edge_a;
      offer_a3    <= edge_a3;
      offer_b     <= edge_b;
      offer_b3    <= edge_b3;
      offer_g     <= edge_g;
      offer_a_pos <= a_pos;
      offer_b_pos <= b_pos;
      offer_tag   <= tag;
      offer_view  <= view;
    end
  end

  if (WIDE) begin : g_offer_wide
    always_ff @(posedge clk) begin
      if (set_copy) begin
        offer_a5 <= edge_a5;
        offer_a7 <= edge_a7;
      end
    end
  end else begin : g_offer_narrow
    always_comb begin
      offer_a5 = '0;
      offer_a7 = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 1'b0;
      taken       <= 1'b0;
      pushed      <= 1'b0;
      prep_step   <= PREP_DONE;
      walk_parity <= 1'b0;
      region_seen <= 1'b0;
    end else begin
      if (accept) begin
        held        <= 1'b1;
        taken       <= 1'b0;
        pushed      <= 1'b0;
        prep_step   <= PREP_FIVE;
        region_seen <= 1'b0;
      end else begin
        if (own_take || set_copy) begin
          taken <= 1'b1;
        end
        if (queue_write && queue_keep) begin
          pushed <= 1'b1;
        end
        if (prep_step == PREP_FIVE) begin
          prep_step <= WIDE ? PREP_SEVEN : PREP_DONE;
        end else if (prep_step == PREP_SEVEN) begin
          prep_step <= PREP_DONE;
        end
        if (first_region_test) begin
          region_seen <= 1'b1;
        end
      end
      if (own_take || set_copy) begin
        walk_parity <= !walk_parity;
      end
    end
  end

  // ready for the next triangle in the cycle after the last test, or in the
  // cycle of the last test when that is of a 64-pixel block the queue will
  // take then (the region queue's full_next counts this cycle's write and pop)
  logic node_valid_next;
  logic taken_next;
  logic pushed_soon;
  logic wait_next;
  logic ahead_next;
  logic queue_full_next;

  // The ready and root decisions don't wait for this cycle's corner tests:
  // a split node counts as having survivors and a level-3 write as kept
  // (here and in the queue's full_next), which at worst defers a decision by
  // a cycle. Mask 0 holds the next triangle's children while its root waits.
  always_comb begin
    logic [2:0] empty_next;
    logic       last_node;
    node_valid_next = root_load || pick_go || (node_valid && !test_done);
    taken_next      = !accept && (taken || own_take || set_copy);
    pushed_soon     = !accept && (pushed || queue_write);
    wait_next       = !accept && (ahead_wait || ahead_form);
    empty_next[0]   = wait_next || (!(node_split && node_level == 2'd0) && mask0_kept == '0);
    empty_next[1]   = !(node_split && node_level == 2'd1) && mask1_kept == '0;
    empty_next[2]   = !(node_split && node_level == 2'd2) && mask2_kept == '0;
    last_node       = (pick_go ? pick_level == 2'd2 : node_valid && !test_done)
                   && !queue_full_next && taken_next;
    ready_next      = (empty_next == '1)
                   && ((!node_valid_next && (taken_next || !pushed_soon)) || last_node);
  end

  // The next triangle's root is formed while the setup result waits, in a
  // cycle with no pick or with the pick of a sibling of the node under test
  // (a trial at best), once the triangle in the descent has left mask 0 and
  // its multiples are formed. The root's test in the next cycle fills mask 0
  // and stack entry 0 ahead of the accept.
  // The conditions on mask 0 and the next pick hold whether or not the node
  // under test has survivors.
  always_comb begin
    logic       prep_next;
    logic [1:0] level_next;
    logic       middle_next;
    logic       mask0_clear;
    logic [1:0] split_level;
    logic       pick_kept;
    logic       pick_split;
    prep_next   = !accept && (prep_step == PREP_DONE || prep_step == PREP_SEVEN
                              || (prep_step == PREP_FIVE && !WIDE));
    level_next  = root_load ? 2'd0 : (pick_go ? pick_level + 2'd1 : node_level);
    middle_next = node_valid_next && (level_next == 2'd1 || level_next == 2'd2);
    mask0_clear = (mask0_kept == '0) && !(node_split && node_level == 2'd0)
               && !(node_trial && test_done && node_level == 2'd1);
    split_level = split_first ? node_level : kept_level;
    pick_kept   = !kept_any || (middle_next && kept_level + 2'd1 == level_next);
    pick_split  = !(kept_any || split_first) || (middle_next && split_level + 2'd1 == level_next);
    ahead_next  = res_valid && !ready_next && !wait_next && prep_next && mask0_clear
               && (!node_valid_next || middle_next) && pick_kept && pick_split;
    root_next   = ready_next || ahead_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready  <= 1'b0;
      ahead_form <= 1'b0;
      ahead_wait <= 1'b0;
      root_slot  <= 1'b0;
    end else begin
      res_ready  <= ready_next;
      ahead_form <= ahead_next;
      ahead_wait <= wait_next;
      root_slot  <= root_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(set_take && !set_valid))
        else $error("rast_region: edge set taken while none is offered");
    end
  end

  // ---------------------------------------------------------------------
  // region queue
  // ---------------------------------------------------------------------

  logic [ENTRY_W-1:0] entry_head;
  logic [ENTRY_W-1:0] entry_next;
  logic               entry_parity;

  always_comb begin
    entry_parity = taken ? walk_parity : !walk_parity;
  end

  // The entry is formed at the port from the registers themselves, with no
  // net of its own: synthesis would name the node registers after it, and
  // the sign-off's RTL comparison pairs registers by name. The node's value
  // is row 0 of each edge.

  rast_region_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (queue_write),
    .keep       (queue_keep),
    .write_data ({entry_parity, node_y[POS_W-1:2], node_x[POS_W-1:2],
                  outer_y, outer_x, inner_y, inner_x, survivors,
                  node_rows[2][0], node_rows[1][0], node_rows[0][0]}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (entry_head),
    .next_valid (next_valid),
    .next_data  (entry_next),
    .full       (queue_full),
    .full_next  (queue_full_next)
  );

  always_comb begin
    {head_parity, head_y, head_x, head_scales, head_regions, head_value} = entry_head;
    {next_parity, next_scales, next_regions} = {entry_next[ENTRY_W-1], entry_next[EDGES * VALUE_W +: 2 * CHILDREN]};
  end

  // ---------------------------------------------------------------------
  // outputs
  // ---------------------------------------------------------------------

  always_comb begin
    set_valid = offer_valid || own_offer;
    set_a     = offer_valid ? offer_a : edge_a;
    set_a3    = offer_valid ? offer_a3 : edge_a3;
    set_a5    = offer_valid ? offer_a5 : edge_a5;
    set_a7    = offer_valid ? offer_a7 : edge_a7;
    set_b     = offer_valid ? offer_b : edge_b;
    set_b3    = offer_valid ? offer_b3 : edge_b3;
    set_g     = offer_valid ? offer_g : edge_g;
    set_a_pos = offer_valid ? offer_a_pos : a_pos;
    set_b_pos = offer_valid ? offer_b_pos : b_pos;
    set_tag   = offer_valid ? offer_tag : tag;
    set_view  = offer_valid ? offer_view : view;
  end

  always_comb begin
    busy = node_valid || pick_any || head_valid || offer_valid;
  end

endmodule
