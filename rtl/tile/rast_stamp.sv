// rast_stamp: stamp tester of the raster tile.
// Function: walks the regions of each queued 64-pixel block in raster order
// and the stamps of each region in raster order, tests the 3 x STAMP_SAMPLES
// samples of one stamp a cycle, masks samples outside the region, and emits
// one coverage word (rast_pkg::make_word) for every stamp with a covered
// sample. A region's grid scale comes with its queue entry.
//
// Pipeline. The sequencer register holds the stamp to issue, with flags for
// its first stamp, row start, row end, region end and last region of the
// queue entry, all decoded when the stamp is chosen, so that the queue pop and
// the next choice start from registers. Stage 1 forms the stamp's first-sample
// value E of each edge in carry-save form (a sum word and a carry word): at the
// first stamp of a region from the block's max-corner value, the region offset
// and s (A + B) through two carry-save levels; otherwise from the carry-save
// value of the previous stamp or of the first stamp of the row plus one stamp
// step through one level. The stamp-to-stamp recurrence is therefore a
// carry-save add and holds no carry-propagate add. Stage 1 also adds the row
// steps j 2s B to E in carry-save form, one pair a stamp row. Stage 2 resolves
// each row pair with one carry-propagate add. Stage 3 takes each sample's sign
// as the carry out of the row value plus the column step i 2s A. Stage 1
// registers the column steps that stage 3 needs, so only stage 1 reads the
// edge set: the set of the next triangle is copied in the cycle in which the
// first stamp of that triangle enters the sequencer register.
//
// Latency: a stamp issued in one cycle is tested two cycles later and its
// word is valid the cycle after. Throughput: one stamp a cycle while stamps
// are queued and word_ready is high, with no bubble between stamps, regions,
// blocks or triangles. A held word stalls the whole unit.
module rast_stamp #(
  parameter int STAMP_SAMPLES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  // region queue head and the entry behind it
  input  logic                              head_valid,
  input  logic [2:0][rast_pkg::EVAL_W-1:0]  head_value,
  input  logic [15:0]                       head_regions,
  input  logic [15:0]                       head_scales,
  input  logic [4:0]                        head_x,
  input  logic [4:0]                        head_y,
  input  logic                              head_parity,
  input  logic                              next_valid,
  input  logic [15:0]                       next_regions,
  input  logic [15:0]                       next_scales,
  input  logic                              next_parity,
  output logic                              head_pop,
  // edge set handover
  input  logic                              set_valid,
  input  logic [2:0][rast_pkg::EDGE_W-1:0]  set_a,
  input  logic [2:0][rast_pkg::EDGE_W+1:0]  set_a3,
  input  logic [2:0][rast_pkg::EDGE_W+2:0]  set_a5,
  input  logic [2:0][rast_pkg::EDGE_W+2:0]  set_a7,
  input  logic [2:0][rast_pkg::EDGE_W-1:0]  set_b,
  input  logic [2:0][rast_pkg::EDGE_W+1:0]  set_b3,
  input  logic [2:0][rast_pkg::EDGE_W:0]    set_g,
  input  logic [2:0]                        set_a_pos,
  input  logic [2:0]                        set_b_pos,
  input  logic [rast_pkg::TAG_W-1:0]        set_tag,
  input  logic [rast_pkg::VIEW_W-1:0]       set_view,
  output logic                              set_take,
  // coverage words
  output logic                              word_valid,
  input  logic                              word_ready,
  output logic [63:0]                       word,
  output logic                              busy
);

  import rast_pkg::*;

  // parameter range
  if (STAMP_SAMPLES != 8 && STAMP_SAMPLES != 16 && STAMP_SAMPLES != 32) begin : g_samples_check
    $error("rast_stamp: STAMP_SAMPLES must be 8, 16 or 32, got %0d", STAMP_SAMPLES);
  end

  localparam int EDGES = 3;
  localparam int VALUE_W = EVAL_W;
  localparam int A3_W = EDGE_W + 2;
  localparam int A5_W = EDGE_W + 3;
  localparam int G_W = EDGE_W + 1;
  localparam int SW = (STAMP_SAMPLES == 32) ? 8 : 4;
  localparam int SH = (STAMP_SAMPLES == 8) ? 2 : 4;
  localparam int SW_SHIFT = $clog2(SW);
  localparam int SH_SHIFT = $clog2(SH);
  localparam int GRID = 4;
  localparam int CHILDREN = GRID * GRID;
  localparam int COLUMN_W = 2;
  localparam int ROW_W = 3;
  // region offset within a 64-pixel block: 32 half pixels a region
  localparam int REGION_SHIFT = 5;
  localparam int BLOCK_SHIFT = 6;
  localparam int PIXEL_W = 11;
  // stage-2 steps: 2s k A for odd k, at most 8 x 7A
  localparam int STEP_W = A5_W + 3;
  localparam int ODD_STEPS = SW / 2;

  // value times the grid scale s, for a scale code of 0, 1 or 2
  function automatic logic [VALUE_W-1:0] scale_value(input logic [VALUE_W-1:0] value,
                                                     input logic [1:0] code);
    case (code)
      2'd0: return value;
      2'd1: return value << 1;
      default: return value << 2;
    endcase
  endfunction

  function automatic logic [STEP_W-1:0] scale_step(input logic [STEP_W-1:0] value,
                                                   input logic [1:0] code);
    case (code)
      2'd0: return value << 1;
      2'd1: return value << 2;
      default: return value << 3;
    endcase
  endfunction

  function automatic logic [PIXEL_W-1:0] scale_pixel(input logic [PIXEL_W-1:0] value,
                                                     input logic [1:0] code);
    case (code)
      2'd0: return value;
      2'd1: return value << 1;
      default: return value << 2;
    endcase
  endfunction

  // stamps across and down a region at a grid scale code (0, 1, 2 for 1, 2, 4)
  function automatic logic [COLUMN_W-1:0] last_column(input logic [1:0] code);
    int count;
    count = (REGION_PX >> code) / SW;
    return (count > 1) ? COLUMN_W'(count - 1) : '0;
  endfunction

  function automatic logic [ROW_W-1:0] last_row(input logic [1:0] code);
    return ROW_W'((REGION_PX >> code) / SH - 1);
  endfunction

  // grid scale code of region (cx, cy) from the block's scale map
  function automatic logic [1:0] scale_code(input logic [15:0] scales,
                                            input logic [1:0] cx, input logic [1:0] cy);
    if (scales[{2'd0, cx}] && scales[{2'd1, cy}]) begin
      return SCALE_1;
    end else if (scales[{2'd2, cx}] && scales[{2'd3, cy}]) begin
      return SCALE_2;
    end
    return SCALE_4;
  endfunction

  // carry word of a carry-save level from the operands' low VALUE_W - 1 bits;
  // the carry out of the top bit is dropped (the sum is exact modulo 2^VALUE_W)
  function automatic logic [VALUE_W-2:0] majority(input logic [VALUE_W-2:0] x,
                                                  input logic [VALUE_W-2:0] y,
                                                  input logic [VALUE_W-2:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // mask without its lowest set bit
  function automatic logic [CHILDREN-1:0] clear_first(input logic [CHILDREN-1:0] mask);
    logic [CHILDREN-1:0] left;
    logic                seen;
    seen = 1'b0;
    for (int i = 0; i < CHILDREN; i++) begin
      left[i] = mask[i] && seen;
      seen    = seen || mask[i];
    end
    return left;
  endfunction

  function automatic logic [3:0] first_index(input logic [CHILDREN-1:0] mask);
    for (int i = 0; i < CHILDREN; i++) begin
      if (mask[i]) begin
        return 4'(i);
      end
    end
    return '0;
  endfunction

  // ---------------------------------------------------------------------
  // edge set of the triangle being walked
  // ---------------------------------------------------------------------

  logic                           own_parity;
  logic [EDGES-1:0][EDGE_W-1:0]   own_a;
  logic [EDGES-1:0][A3_W-1:0]     own_a3;
  logic [EDGES-1:0][A5_W-1:0]     own_a5;
  logic [EDGES-1:0][A5_W-1:0]     own_a7;
  logic [EDGES-1:0][EDGE_W-1:0]   own_b;
  logic [EDGES-1:0][A3_W-1:0]     own_b3;
  logic [EDGES-1:0][G_W-1:0]      own_g;
  logic [EDGES-1:0]               own_a_pos;
  logic [EDGES-1:0]               own_b_pos;
  logic [TAG_W-1:0]               own_tag;
  logic [VIEW_W-1:0]              own_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_parity <= 1'b0;
    end else if (set_take) begin
      own_parity <= !own_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (set_take) begin
      own_a     <= set_a;
      own_a3    <= set_a3;
      own_b     <= set_b;
      own_b3    <= set_b3;
      own_g     <= set_g;
      own_a_pos <= set_a_pos;
      own_b_pos <= set_b_pos;
      own_tag   <= set_tag;
      own_view  <= set_view;
    end
  end

  if (SW > 4) begin : g_wide
    always_ff @(posedge clk) begin
      if (set_take) begin
        own_a5 <= set_a5;
        own_a7 <= set_a7;
      end
    end
  end else begin : g_narrow
    always_comb begin
      own_a5 = '0;
      own_a7 = '0;
    end
  end

  // ---------------------------------------------------------------------
  // sequencer: the stamp to issue
  // ---------------------------------------------------------------------

  logic                 stamp_valid;
  logic [1:0]           stamp_cx;
  logic [1:0]           stamp_cy;
  logic [1:0]           stamp_scale;
  logic [COLUMN_W-1:0]  stamp_m;
  logic [ROW_W-1:0]     stamp_n;
  logic                 stamp_parity;
  // flags of the registered stamp, decoded with it
  logic                 stamp_first;
  logic                 stamp_row_first;
  logic                 stamp_row_end;
  logic                 stamp_region_end;
  // regions of the head entry after the stamp's region, and none left
  logic [CHILDREN-1:0]  stamp_left;
  logic                 stamp_entry_last;

  logic                 advance;

  always_comb begin
    advance  = !word_valid || word_ready;
    head_pop = stamp_valid && stamp_region_end && stamp_entry_last && advance;
  end

  // next stamp
  logic                 next_stamp_valid;
  logic [1:0]           next_stamp_cx;
  logic [1:0]           next_stamp_cy;
  logic [1:0]           next_stamp_scale;
  logic [COLUMN_W-1:0]  next_stamp_m;
  logic [ROW_W-1:0]     next_stamp_n;
  logic                 next_stamp_parity;
  logic [CHILDREN-1:0]  next_stamp_left;

  always_comb begin
    logic        start;
    logic        from_next;
    logic        candidate_valid;
    logic [15:0] candidate_regions;
    logic [15:0] candidate_scales;
    logic        candidate_parity;
    logic [3:0]  index;

    next_stamp_valid  = stamp_valid;
    next_stamp_cx     = stamp_cx;
    next_stamp_cy     = stamp_cy;
    next_stamp_scale  = stamp_scale;
    next_stamp_m      = stamp_m;
    next_stamp_n      = stamp_n;
    next_stamp_parity = stamp_parity;
    next_stamp_left   = stamp_left;

    // a new region starts after the last stamp of a region, or from idle
    start     = !stamp_valid || stamp_region_end;
    from_next = stamp_valid && stamp_region_end && stamp_entry_last;
    if (from_next) begin
      candidate_valid   = next_valid;
      candidate_regions = next_regions;
      candidate_scales  = next_scales;
      candidate_parity  = next_parity;
    end else if (stamp_valid) begin
      candidate_valid   = 1'b1;
      candidate_regions = stamp_left;
      candidate_scales  = head_scales;
      candidate_parity  = head_parity;
    end else begin
      candidate_valid   = head_valid;
      candidate_regions = head_regions;
      candidate_scales  = head_scales;
      candidate_parity  = head_parity;
    end
    // a block of the next triangle waits for its edge set
    if (candidate_parity != own_parity && !set_valid) begin
      candidate_valid = 1'b0;
    end
    index = first_index(candidate_regions);

    if (advance) begin
      if (start) begin
        next_stamp_valid  = candidate_valid;
        next_stamp_cx     = index[1:0];
        next_stamp_cy     = index[3:2];
        next_stamp_scale  = scale_code(candidate_scales, index[1:0], index[3:2]);
        next_stamp_m      = '0;
        next_stamp_n      = '0;
        next_stamp_parity = candidate_parity;
        next_stamp_left   = clear_first(candidate_regions);
      end else if (stamp_row_end) begin
        next_stamp_m = '0;
        next_stamp_n = stamp_n + ROW_W'(1);
      end else begin
        next_stamp_m = stamp_m + COLUMN_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= next_stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic next_row_end;
    next_row_end      = (next_stamp_m == last_column(next_stamp_scale));
    stamp_cx          <= next_stamp_cx;
    stamp_cy          <= next_stamp_cy;
    stamp_scale       <= next_stamp_scale;
    stamp_m           <= next_stamp_m;
    stamp_n           <= next_stamp_n;
    stamp_parity      <= next_stamp_parity;
    stamp_left        <= next_stamp_left;
    stamp_entry_last  <= (next_stamp_left == '0);
    stamp_first       <= (next_stamp_m == '0) && (next_stamp_n == '0);
    stamp_row_first   <= (next_stamp_m == '0);
    stamp_row_end     <= next_row_end;
    stamp_region_end  <= next_row_end && (next_stamp_n == last_row(next_stamp_scale));
  end

  // the next triangle's edge set replaces this one once no stamp of it is left
  always_comb begin
    set_take = set_valid && advance
             && !(next_stamp_valid && next_stamp_parity == own_parity);
  end

  // ---------------------------------------------------------------------
  // stage 1: first-sample value of the stamp and of its rows, carry-save
  // ---------------------------------------------------------------------

  logic                           issue;

  // carry-save value of the stamp (row 0), and of the first stamp of its row
  logic [EDGES-1:0][VALUE_W-1:0]  value_sum_next;
  logic [EDGES-1:0][VALUE_W-1:0]  value_carry_next;
  logic [EDGES-1:0][SH-1:0][VALUE_W-1:0] pair_sum_next;
  logic [EDGES-1:0][SH-1:0][VALUE_W-1:0] pair_carry_next;

  // stage 1 results: row j of the stamp as the pair (pair_sum, pair_carry);
  // row 0 is the recurrence's own value
  logic                           base_valid;
  logic [EDGES-1:0][SH-1:0][VALUE_W-1:0] pair_sum;
  logic [EDGES-1:0][SH-1:0][VALUE_W-1:0] pair_carry;
  logic [EDGES-1:0][VALUE_W-1:0]  row_sum;
  logic [EDGES-1:0][VALUE_W-1:0]  row_carry;
  logic [EDGES-1:0][ODD_STEPS-1:0][STEP_W-1:0] base_columns;
  logic [SW-1:0]                  base_column_in;
  logic [PIXEL_W-1:0]             base_x;
  logic [PIXEL_W-1:0]             base_y;
  logic [1:0]                     base_scale;
  logic [TAG_W-1:0]               base_tag;
  logic [VIEW_W-1:0]              base_view;

  always_comb begin
    issue = stamp_valid && advance;
  end

  // value = p + q + r + t + injected carries: two carry-save levels, where
  // p + q is the previous carry-save value on a stamp or row step
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      logic [VALUE_W-1:0] single_a;
      logic [VALUE_W-1:0] single_b;
      logic [VALUE_W-1:0] multiple_a;
      logic [VALUE_W-1:0] multiple_b;
      logic [2:0]         kx;
      logic [2:0]         ky;
      logic [VALUE_W-1:0] op_p;
      logic [VALUE_W-1:0] op_q;
      logic [VALUE_W-1:0] op_r;
      logic [VALUE_W-1:0] op_t;
      logic               inject_q;
      logic               inject_t;
      logic [VALUE_W-1:0] first_sum;
      logic [VALUE_W-1:0] first_carry;
      logic [VALUE_W-1:0] row_step;
      single_a = VALUE_W'($signed(own_a[e]));
      single_b = VALUE_W'($signed(own_b[e]));
      // region offset (32 cx - 128 [A > 0]) A as +-k 32 A, and likewise for B
      kx = own_a_pos[e] ? 3'd4 - 3'(stamp_cx) : 3'(stamp_cx);
      ky = own_b_pos[e] ? 3'd4 - 3'(stamp_cy) : 3'(stamp_cy);
      case (kx)
        3'd0: multiple_a = '0;
        3'd1: multiple_a = single_a;
        3'd2: multiple_a = single_a << 1;
        3'd3: multiple_a = VALUE_W'($signed(own_a3[e]));
        default: multiple_a = single_a << 2;
      endcase
      case (ky)
        3'd0: multiple_b = '0;
        3'd1: multiple_b = single_b;
        3'd2: multiple_b = single_b << 1;
        3'd3: multiple_b = VALUE_W'($signed(own_b3[e]));
        default: multiple_b = single_b << 2;
      endcase
      if (stamp_first) begin
        op_p     = head_value[e];
        op_q     = (multiple_a << REGION_SHIFT) ^ {VALUE_W{own_a_pos[e]}};
        op_r     = (multiple_b << REGION_SHIFT) ^ {VALUE_W{own_b_pos[e]}};
        op_t     = scale_value(VALUE_W'($signed(own_g[e])), stamp_scale);
        inject_q = own_a_pos[e];
        inject_t = own_b_pos[e];
      end else if (stamp_row_first) begin
        op_p     = row_sum[e];
        op_q     = row_carry[e];
        op_r     = scale_value(single_b, stamp_scale) << (SH_SHIFT + 1);
        op_t     = '0;
        inject_q = 1'b0;
        inject_t = 1'b0;
      end else begin
        op_p     = pair_sum[e][0];
        op_q     = pair_carry[e][0];
        op_r     = scale_value(single_a, stamp_scale) << (SW_SHIFT + 1);
        op_t     = '0;
        inject_q = 1'b0;
        inject_t = 1'b0;
      end
      first_sum   = op_p ^ op_q ^ op_r;
      first_carry = {majority(op_p[VALUE_W-2:0], op_q[VALUE_W-2:0], op_r[VALUE_W-2:0]), inject_q};
      value_sum_next[e]   = first_sum ^ first_carry ^ op_t;
      value_carry_next[e] = {majority(first_sum[VALUE_W-2:0], first_carry[VALUE_W-2:0], op_t[VALUE_W-2:0]), inject_t};
      // rows j = 1 .. SH - 1 of the stamp: j 2s B, one more carry-save level
      pair_sum_next[e][0]   = value_sum_next[e];
      pair_carry_next[e][0] = value_carry_next[e];
      for (int j = 1; j < SH; j++) begin
        case (j)
          1: row_step = scale_value(single_b, stamp_scale) << 1;
          2: row_step = scale_value(single_b, stamp_scale) << 2;
          default: row_step = scale_value(VALUE_W'($signed(own_b3[e])), stamp_scale) << 1;
        endcase
        pair_sum_next[e][j]   = value_sum_next[e] ^ value_carry_next[e] ^ row_step;
        pair_carry_next[e][j] = {majority(value_sum_next[e][VALUE_W-2:0],
                                                   value_carry_next[e][VALUE_W-2:0], row_step[VALUE_W-2:0]), 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else if (advance) begin
      base_valid <= stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_sum   <= pair_sum_next;
      pair_carry <= pair_carry_next;
      if (stamp_row_first) begin
        row_sum   <= value_sum_next;
        row_carry <= value_carry_next;
      end
      for (int e = 0; e < EDGES; e++) begin
        logic [STEP_W-1:0] odd_a [4];
        odd_a[0] = STEP_W'($signed(own_a[e]));
        odd_a[1] = STEP_W'($signed(own_a3[e]));
        odd_a[2] = STEP_W'($signed(own_a5[e]));
        odd_a[3] = STEP_W'($signed(own_a7[e]));
        for (int k = 0; k < ODD_STEPS; k++) begin
          base_columns[e][k] <= scale_step(odd_a[k], stamp_scale);
        end
      end
      for (int i = 0; i < SW; i++) begin
        // only an 8-wide stamp at scale 4 reaches past its region
        base_column_in[i] <= (i < REGION_PX / 4) || (stamp_scale != SCALE_4);
      end
      base_x     <= {head_x, 6'b0} + PIXEL_W'({stamp_cx, 4'b0})
                  + (scale_pixel(PIXEL_W'(stamp_m), stamp_scale) << SW_SHIFT);
      base_y     <= {head_y, 6'b0} + PIXEL_W'({stamp_cy, 4'b0})
                  + (scale_pixel(PIXEL_W'(stamp_n), stamp_scale) << SH_SHIFT);
      base_scale <= stamp_scale;
      base_tag   <= own_tag;
      base_view  <= own_view;
    end
  end

  // ---------------------------------------------------------------------
  // stage 2: row values
  // ---------------------------------------------------------------------

  logic                           rows_valid;
  logic [EDGES-1:0][SH-1:0][VALUE_W-1:0] rows;
  logic [EDGES-1:0][ODD_STEPS-1:0][STEP_W-1:0] rows_columns;
  logic [SW-1:0]                  rows_column_in;
  logic [PIXEL_W-1:0]             rows_x;
  logic [PIXEL_W-1:0]             rows_y;
  logic [1:0]                     rows_scale;
  logic [TAG_W-1:0]               rows_tag;
  logic [VIEW_W-1:0]              rows_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else if (advance) begin
      rows_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && base_valid) begin
      for (int e = 0; e < EDGES; e++) begin
        for (int j = 0; j < SH; j++) begin
          rows[e][j] <= pair_sum[e][j] + pair_carry[e][j];
        end
      end
      rows_columns   <= base_columns;
      rows_column_in <= base_column_in;
      rows_x         <= base_x;
      rows_y         <= base_y;
      rows_scale     <= base_scale;
      rows_tag       <= base_tag;
      rows_view      <= base_view;
    end
  end

  // ---------------------------------------------------------------------
  // stage 3: sample signs
  // ---------------------------------------------------------------------

  logic [EDGES-1:0][SW*SH-1:0] edge_covered;
  logic [SW*SH-1:0]            covered;

  for (genvar e = 0; e < EDGES; e++) begin : g_test
    rast_stamp_test #(
      .WIDTH  (VALUE_W),
      .STEP_W (STEP_W),
      .SW     (SW),
      .SH     (SH)
    ) u_test (
      .rows      (rows[e]),
      .odd_steps (rows_columns[e]),
      .covered   (edge_covered[e])
    );
  end

  always_comb begin
    for (int j = 0; j < SH; j++) begin
      for (int i = 0; i < SW; i++) begin
        covered[SW * j + i] = rows_column_in[i];
      end
    end
    for (int e = 0; e < EDGES; e++) begin
      covered &= edge_covered[e];
    end
  end

  // stamps tested, for the testbench
  logic stamp_tested;

  always_comb begin
    stamp_tested = rows_valid && advance;
  end

  // ---------------------------------------------------------------------
  // output register
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= rows_valid && (covered != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word <= make_word(MASK_FIELD_W'(covered), rows_x, rows_y, rows_view,
                        rows_scale, rows_tag);
    end
  end

  always_comb begin
    busy = stamp_valid || base_valid || rows_valid || word_valid;
  end

endmodule
