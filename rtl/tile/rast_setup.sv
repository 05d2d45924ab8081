// rast_setup: triangle setup of the raster tile.
//
// Function: for each job, w'_i with round-to-nearest-even and saturation, the
// three edges A_i, B_i, C_i as exact cross products of (x, y, w'), the
// determinant D = sum w'_i C_i, the cull (D = 0, or every w'_i <= 0), the
// orientation by sign(D), the quadrant offset and the tie bias into Ceff_i
// (interface specification, section Arithmetic), and the vertex window in
// regions (section Regions of a tile). Culled triangles give no result.
// Latency: 19 cycles from job acceptance to res_valid, with no stall.
// Throughput: one triangle every 8 cycles.
//
// Schedule. Four rast_mul25 units of three stages serve an 8-cycle frame, and
// phase is the cycle within the frame. The units write their partial products
// out, with no `*`, so no stage relies on retiming. A triangle is accepted in phase 7 and
// runs offsets 0 to 17: the front stage (offsets 0-7, phase = offset), the
// back stage (8-15, phase = offset - 8), then tail 1 and tail 2 (16, 17).
// Products issued at offset k are read back at offset k + 3.
//
//   offset  issued on units 0..3               computed
//   0       a x0, a x1, a x2, b y0
//   1       b y1, b y2, x1 y2, x2 y1
//   2       x2 y0, x0 y2, x0 y1, x1 y0
//   3                                          partial lens sums (two terms)
//   4                                          lens sums, C_0
//   5                                          w', C_1, C_2
//   6       w'i C_hi,i (3), y1 w'2
//   7       w'i C_lo,i (3), y2 w'1
//   9                                          sum of w'i C_hi,i
//   10                                         sum of w'i C_lo,i, its low zero flag
//   11      y2 w'0, y0 w'2, y0 w'1, y1 w'0     sign(D), cull
//   12      w'1 x2, w'2 x1, w'2 x0, w'0 x2     A_0, (C xor S) + constant
//   13      w'0 x1, w'1 x0
//   14                                         A_1, A_2
//   15                                         B_0, B_1, offset sums U_i
//   16                                         B_2, tie bias t_i
//   17                                         Ceff, result offered
// The vertex window's six division lanes start at offset 6, take one
// quotient bit a cycle at offsets 7 to 13 and give the window at offset 14.
// The determinant products come first, so that sign(D) is known before any
// edge term is read back: each A_i and B_i is then formed oriented, as
// p - q or q - p, with no negation after the fact. C_i = C_hi,i 2^24 + C_lo,i
// with C_hi signed and C_lo unsigned; D is held as T = floor(D / 2^24) and
// its low 24 bits. With A'_i, B'_i oriented, s = sign(D) and S its mask:
//   Ceff_i = (s C_i - neg_x A'_i - neg_y B'_i - t_i) 2^12 + t_i (2^12 - 1)
// With s C_i = (C_i xor S) + s and -A' = ~A' + 1, the high part is
//   U_i + neg_y ~B'_i + ~t_i
//   U_i = (C_i xor S) + neg_x ~A'_i + s + neg_x + neg_y - 1
// U_i takes (C_i xor S) and the constant at offset 12 and neg_x ~A'_i at
// offset 15; t_i is registered at offset 16, so offset 17 holds one add with a
// registered carry-in.
// Shared arithmetic: one subtractor per unit pair forms every C, A' and B',
// one adder a vertex the lens sum, one adder a vertex the offset sum and
// Ceff, and one carry-save add both determinant sums.
// A new triangle is accepted in phase 7 while the previous one moves from the
// front to the back stage. When the front and back stages are empty, one is
// accepted at once and the frame restarts at phase 0.
//
// Result registers: res is read straight from the working registers of the
// last triangle (A', B', the offset sums, which take Ceff at offset 17, the
// tie bias and the tail copy of tag and configuration). The next triangle
// first writes one of them at its offset 12, two cycles after the result is
// offered, so it stops there while the result waits.
// Flow control: while res_valid is high and res_ready low, a triangle at
// offset 12 holds every register of the unit, the multiplier stages and the
// frame counter (advance low), so nothing is lost or duplicated. A job is
// taken only in phase 7 or with the front and back stages empty, never in a
// stalled cycle. job_ready is registered. res_ready fans out to every register
// enable: it should come straight from a register of the consumer.
module rast_setup (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     job_valid,
  output logic                     job_ready,
  input  rast_pkg::setup_job_t     job,
  output logic                     res_valid,
  input  logic                     res_ready,
  output rast_pkg::setup_result_t  res,
  output logic                     busy
);

  import rast_pkg::*;

  localparam int PHASES = 8;
  localparam int MULTIPLIERS = 4;
  localparam int VERTICES = 3;
  localparam int MULTIPLICAND_W = 25;
  localparam int MULTIPLIER_W = 24;
  localparam int PRODUCT_W = MULTIPLICAND_W + MULTIPLIER_W;
  // w_i 2^14 + a x_i + b y_i, each lens product at most 2^38 in magnitude
  localparam int SUM_W = COORD_W + LENS_W + 1;
  localparam int QUOTIENT_W = SUM_W - LENS_FRAC;
  // C = C_hi 2^24 + C_lo, C_hi signed and C_lo unsigned
  localparam int C_LOW_W = COORD_W;
  localparam int C_HIGH_W = EDGE_W - C_LOW_W;
  // sums of three 49-bit terms
  localparam int WIDE_W = EDGE_W + 2;
  localparam int DET_HIGH_W = WIDE_W + 1;

  localparam logic signed [COORD_W-1:0] COORD_MAX = {1'b0, {(COORD_W - 1){1'b1}}};
  localparam logic signed [COORD_W-1:0] COORD_MIN = {1'b1, {(COORD_W - 1){1'b0}}};

  if (MULTIPLIER_W < COORD_W || MULTIPLIER_W < LENS_W) begin : g_check_multiplier
    $error("rast_setup: the multiplier operand must hold a coordinate and a lens term");
  end
  if (MULTIPLICAND_W < C_HIGH_W || MULTIPLICAND_W < C_LOW_W + 1) begin : g_check_multiplicand
    $error("rast_setup: the multiplicand must hold C_hi and the zero-extended C_lo");
  end
  if (PRODUCT_W != EDGE_W) begin : g_check_product
    $error("rast_setup: an edge term is the difference of two products of the same width");
  end
  if (WIDE_W + HALF_PX_SHIFT != EVAL_W) begin : g_check_ceff
    $error("rast_setup: Ceff must be the offset sum shifted by the half-pixel scale");
  end

  typedef logic signed [MULTIPLICAND_W-1:0] multiplicand_t;
  typedef logic signed [MULTIPLIER_W-1:0] multiplier_t;
  typedef logic signed [PRODUCT_W-1:0] product_t;
  typedef logic signed [COORD_W-1:0] coord_t;
  typedef logic signed [EDGE_W-1:0] edge_coef_t;
  typedef logic signed [WIDE_W-1:0] wide_t;

  typedef struct packed {
    wide_t carry;
    wide_t sum;
  } carry_save_t;

  // 3:2 carry-save compression
  function automatic carry_save_t compress(input wide_t first, input wide_t second, input wide_t third);
    carry_save_t pair;
    pair.sum = first ^ second ^ third;
    pair.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return pair;
  endfunction

  // the low C_LOW_W bits of sum + carry are zero exactly when sum xor carry
  // equals (sum or carry) shifted up by one there; this needs no carry chain,
  // so the flag is no later than the add itself
  function automatic logic low_sum_zero(input logic [C_LOW_W-1:0] sum, input logic [C_LOW_W-1:0] carry);
    logic [C_LOW_W-1:0] half_sum;
    logic [C_LOW_W-1:0] carry_out;
    half_sum = sum ^ carry;
    carry_out = (sum | carry) << 1;
    return half_sum == carry_out;
  endfunction

  // w' from the lens sum plus half a step, S + 2^13: floor((S + 2^13) / 2^14)
  // rounds to nearest with ties up; a tie leaves the low 14 bits zero, and
  // clearing bit 0 then turns it to even. Then saturate.
  function automatic coord_t round_to_coord(input logic signed [SUM_W-1:0] biased_sum);
    logic signed [QUOTIENT_W-1:0] rounded;
    logic tie;
    logic in_range;
    rounded = biased_sum[SUM_W-1:LENS_FRAC];
    tie = (biased_sum[LENS_FRAC-1:0] == '0);
    rounded[0] = rounded[0] & ~tie;
    in_range = (&rounded[QUOTIENT_W-1:COORD_W-1]) | ~(|rounded[QUOTIENT_W-1:COORD_W-1]);
    if (in_range) begin
      return rounded[COORD_W-1:0];
    end
    return rounded[QUOTIENT_W-1] ? COORD_MIN : COORD_MAX;
  endfunction

  // a lens product fits SUM_W - 1 bits, so its top bits are only sign copies
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [SUM_W-1:0] lens_product(input product_t product);
    return SUM_W'(product);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // w 2^14 with the rounding half step 2^13 in its empty low bits
  function automatic logic signed [SUM_W-1:0] weight_term(input coord_t w);
    logic signed [SUM_W-1:0] term;
    term = SUM_W'(w) <<< LENS_FRAC;
    term[LENS_FRAC-1] = 1'b1;
    return term;
  endfunction

  function automatic logic nonpositive(input coord_t value);
    return value[COORD_W-1] | (value == '0);
  endfunction

  // p - q, or q - p when D is negative
  function automatic edge_coef_t oriented_difference(input product_t first, input product_t second,
                                                     input logic negative);
    product_t minuend;
    product_t subtrahend;
    minuend = negative ? second : first;
    subtrahend = negative ? first : second;
    return minuend - subtrahend;
  endfunction

  // ---------------------------------------------------------------------
  // control
  // ---------------------------------------------------------------------

  logic [PHASES-1:0] phase;
  // Step flags select the operands of the shared adders: step_held is high in
  // phase 4 (held A_0 products, second lens step, first offset step),
  // step_a_term in phase 7 (offset step with A'). They are not phase bits,
  // which drive the multiplier operand selection: those paths end inside the
  // multipliers, where synthesis of this module cannot see them, so a phase
  // bit with the adders' load would be buffered with no regard for them. The
  // flags follow phase 3 and phase 6 with their own next-state logic, which
  // also keeps synthesis from merging them with the phase register.
  logic step_held;
  logic step_a_term;
  logic front_valid;
  logic back_valid;
  logic tail1_valid;
  logic tail2_valid;
  logic det_negative;
  logic culled;
  logic advance;
  logic accept;

  logic [PHASES-1:0] phase_next;
  logic front_valid_next;
  logic back_valid_next;
  logic tail1_valid_next;
  logic tail2_valid_next;
  logic res_valid_next;
  logic job_ready_next;
  logic busy_next;

  assign advance = ~(back_valid & phase[4] & res_valid & ~res_ready);
  assign accept = job_valid & job_ready;

  always_comb begin
    phase_next = phase;
    front_valid_next = front_valid;
    back_valid_next = back_valid;
    tail1_valid_next = tail1_valid;
    tail2_valid_next = tail2_valid;
    if (advance) begin
      tail2_valid_next = tail1_valid;
      tail1_valid_next = phase[7] & back_valid;
      if (phase[7]) begin
        back_valid_next = front_valid;
      end
      if (accept) begin
        front_valid_next = 1'b1;
      end else if (phase[7]) begin
        front_valid_next = 1'b0;
      end
      if (accept) begin
        phase_next = PHASES'(1);
      end else if (front_valid | back_valid) begin
        phase_next = {phase[PHASES-2:0], phase[PHASES-1]};
      end
    end
  end

  always_comb begin
    res_valid_next = res_valid;
    if (advance & tail2_valid & ~culled) begin
      res_valid_next = 1'b1;
    end else if (res_ready) begin
      res_valid_next = 1'b0;
    end
  end

  // a job may start in phase 7, or at once when the front and back stages are
  // empty; neither can coincide with a stall, which needs the back stage in
  // phase 4
  assign job_ready_next = phase_next[7] | ~(front_valid_next | back_valid_next);
  assign busy_next = front_valid_next | back_valid_next | tail1_valid_next
                   | tail2_valid_next | res_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASES'(1) << 7;
      step_held <= 1'b0;
      step_a_term <= 1'b0;
      front_valid <= 1'b0;
      back_valid <= 1'b0;
      tail1_valid <= 1'b0;
      tail2_valid <= 1'b0;
      res_valid <= 1'b0;
      job_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      phase <= phase_next;
      if (advance) begin
        step_held <= phase[3];
        step_a_term <= phase[6];
      end
      front_valid <= front_valid_next;
      back_valid <= back_valid_next;
      tail1_valid <= tail1_valid_next;
      tail2_valid <= tail2_valid_next;
      res_valid <= res_valid_next;
      job_ready <= job_ready_next;
      busy <= busy_next;
    end
  end

  // register loads by stage and phase
  logic in_front;
  logic in_back;
  logic load_partial_sums;
  logic load_sums;
  logic load_weights;
  logic load_front_to_back;
  logic load_det_high;
  logic load_det_low;
  logic load_det_flags;
  logic load_a0;
  logic load_a12;
  logic load_b01;
  logic load_b2;
  logic load_ceff;

  assign in_front = advance & front_valid;
  assign in_back = advance & back_valid;
  assign load_partial_sums = in_front & phase[3];
  assign load_sums = in_front & phase[4];
  assign load_weights = in_front & phase[5];
  assign load_front_to_back = in_front & phase[7];
  assign load_det_high = in_back & phase[1];
  assign load_det_low = in_back & phase[2];
  assign load_det_flags = in_back & phase[3];
  assign load_a0 = in_back & phase[4];
  assign load_a12 = in_back & phase[6];
  assign load_b01 = in_back & phase[7];
  assign load_b2 = advance & tail1_valid;
  assign load_ceff = advance & tail2_valid;

  // ---------------------------------------------------------------------
  // stage copies of the job
  // ---------------------------------------------------------------------

  tri_coords_t front_coords;
  logic [TAG_W-1:0] front_tag;
  tile_cfg_t front_cfg;
  coord_t back_x [VERTICES];
  coord_t back_y [VERTICES];
  logic [TAG_W-1:0] back_tag;
  tile_cfg_t back_cfg;
  logic [TAG_W-1:0] tail_tag;
  tile_cfg_t tail_cfg;

  coord_t front_x [VERTICES];
  coord_t front_y [VERTICES];
  coord_t front_w [VERTICES];

  assign front_x[0] = front_coords.x0;
  assign front_x[1] = front_coords.x1;
  assign front_x[2] = front_coords.x2;
  assign front_y[0] = front_coords.y0;
  assign front_y[1] = front_coords.y1;
  assign front_y[2] = front_coords.y2;
  assign front_w[0] = front_coords.w0;
  assign front_w[1] = front_coords.w1;
  assign front_w[2] = front_coords.w2;

  always_ff @(posedge clk) begin
    if (accept) begin
      front_coords <= job.coords;
      front_tag <= job.tag;
      front_cfg <= job.cfg;
    end
    if (load_front_to_back) begin
      back_x <= front_x;
      back_y <= front_y;
      back_tag <= front_tag;
      back_cfg <= front_cfg;
    end
    if (load_b01) begin
      tail_tag <= back_tag;
      tail_cfg <= back_cfg;
    end
  end

  // ---------------------------------------------------------------------
  // multipliers
  // ---------------------------------------------------------------------

  coord_t weight [VERTICES];
  edge_coef_t edge_c [VERTICES];
  multiplicand_t c_high [VERTICES];
  multiplicand_t c_low [VERTICES];
  multiplicand_t front_x_wide [VERTICES];
  multiplicand_t front_y_wide [VERTICES];
  multiplicand_t back_x_wide [VERTICES];
  multiplicand_t back_y_wide [VERTICES];
  multiplier_t lens_a;
  multiplier_t lens_b;

  for (genvar v = 0; v < VERTICES; v++) begin : g_operands
    assign c_high[v] = edge_c[v][EDGE_W-1:C_LOW_W];
    assign c_low[v] = {1'b0, edge_c[v][C_LOW_W-1:0]};
    assign front_x_wide[v] = MULTIPLICAND_W'(front_x[v]);
    assign front_y_wide[v] = MULTIPLICAND_W'(front_y[v]);
    assign back_x_wide[v] = MULTIPLICAND_W'(back_x[v]);
    assign back_y_wide[v] = MULTIPLICAND_W'(back_y[v]);
  end
  assign lens_a = MULTIPLIER_W'(front_cfg.lens_a);
  assign lens_b = MULTIPLIER_W'(front_cfg.lens_b);

  // operands by unit and phase
  multiplicand_t multiplicand_by_phase [MULTIPLIERS][PHASES];
  multiplier_t multiplier_by_phase [MULTIPLIERS][PHASES];

  always_comb begin
    // offset 0: a x_i and b y0
    multiplicand_by_phase[0][0] = front_x_wide[0];
    multiplier_by_phase[0][0] = lens_a;
    multiplicand_by_phase[1][0] = front_x_wide[1];
    multiplier_by_phase[1][0] = lens_a;
    multiplicand_by_phase[2][0] = front_x_wide[2];
    multiplier_by_phase[2][0] = lens_a;
    multiplicand_by_phase[3][0] = front_y_wide[0];
    multiplier_by_phase[3][0] = lens_b;
    // offset 1: b y1, b y2, and C_0 = x1 y2 - x2 y1
    multiplicand_by_phase[0][1] = front_y_wide[1];
    multiplier_by_phase[0][1] = lens_b;
    multiplicand_by_phase[1][1] = front_y_wide[2];
    multiplier_by_phase[1][1] = lens_b;
    multiplicand_by_phase[2][1] = front_y_wide[2];
    multiplier_by_phase[2][1] = front_x[1];
    multiplicand_by_phase[3][1] = front_y_wide[1];
    multiplier_by_phase[3][1] = front_x[2];
    // offset 2: C_1 = x2 y0 - x0 y2, C_2 = x0 y1 - x1 y0
    multiplicand_by_phase[0][2] = front_y_wide[0];
    multiplier_by_phase[0][2] = front_x[2];
    multiplicand_by_phase[1][2] = front_y_wide[2];
    multiplier_by_phase[1][2] = front_x[0];
    multiplicand_by_phase[2][2] = front_y_wide[1];
    multiplier_by_phase[2][2] = front_x[0];
    multiplicand_by_phase[3][2] = front_y_wide[0];
    multiplier_by_phase[3][2] = front_x[1];
    // offset 11: A_1 = y2 w'0 - y0 w'2, A_2 = y0 w'1 - y1 w'0
    multiplicand_by_phase[0][3] = back_y_wide[2];
    multiplier_by_phase[0][3] = weight[0];
    multiplicand_by_phase[1][3] = back_y_wide[0];
    multiplier_by_phase[1][3] = weight[2];
    multiplicand_by_phase[2][3] = back_y_wide[0];
    multiplier_by_phase[2][3] = weight[1];
    multiplicand_by_phase[3][3] = back_y_wide[1];
    multiplier_by_phase[3][3] = weight[0];
    // offset 12: B_0 = w'1 x2 - w'2 x1, B_1 = w'2 x0 - w'0 x2
    multiplicand_by_phase[0][4] = back_x_wide[2];
    multiplier_by_phase[0][4] = weight[1];
    multiplicand_by_phase[1][4] = back_x_wide[1];
    multiplier_by_phase[1][4] = weight[2];
    multiplicand_by_phase[2][4] = back_x_wide[0];
    multiplier_by_phase[2][4] = weight[2];
    multiplicand_by_phase[3][4] = back_x_wide[2];
    multiplier_by_phase[3][4] = weight[0];
    // offset 13: B_2 = w'0 x1 - w'1 x0; units 2 and 3 idle
    multiplicand_by_phase[0][5] = back_x_wide[1];
    multiplier_by_phase[0][5] = weight[0];
    multiplicand_by_phase[1][5] = back_x_wide[0];
    multiplier_by_phase[1][5] = weight[1];
    multiplicand_by_phase[2][5] = '0;
    multiplier_by_phase[2][5] = '0;
    multiplicand_by_phase[3][5] = '0;
    multiplier_by_phase[3][5] = '0;
    // offset 6: w'i C_hi,i and the first term of A_0, y1 w'2
    multiplicand_by_phase[0][6] = c_high[0];
    multiplier_by_phase[0][6] = weight[0];
    multiplicand_by_phase[1][6] = c_high[1];
    multiplier_by_phase[1][6] = weight[1];
    multiplicand_by_phase[2][6] = c_high[2];
    multiplier_by_phase[2][6] = weight[2];
    multiplicand_by_phase[3][6] = front_y_wide[1];
    multiplier_by_phase[3][6] = weight[2];
    // offset 7: w'i C_lo,i and the second term of A_0, y2 w'1
    multiplicand_by_phase[0][7] = c_low[0];
    multiplier_by_phase[0][7] = weight[0];
    multiplicand_by_phase[1][7] = c_low[1];
    multiplier_by_phase[1][7] = weight[1];
    multiplicand_by_phase[2][7] = c_low[2];
    multiplier_by_phase[2][7] = weight[2];
    multiplicand_by_phase[3][7] = front_y_wide[2];
    multiplier_by_phase[3][7] = weight[1];
  end

  multiplicand_t multiplicand [MULTIPLIERS];
  multiplier_t multiplier [MULTIPLIERS];
  product_t product [MULTIPLIERS];

  // one-hot and-or selection by phase
  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      multiplicand[unit] = '0;
      multiplier[unit] = '0;
      for (int p = 0; p < PHASES; p++) begin
        multiplicand[unit] |= multiplicand_by_phase[unit][p] & {MULTIPLICAND_W{phase[p]}};
        multiplier[unit] |= multiplier_by_phase[unit][p] & {MULTIPLIER_W{phase[p]}};
      end
    end
  end

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_unit
    rast_mul25 u_mul (
      .clk          (clk),
      .enable       (advance),
      .multiplicand (multiplicand[unit]),
      .multiplier   (multiplier[unit]),
      .product      (product[unit])
    );
  end

  // ---------------------------------------------------------------------
  // w' and C, front stage
  // ---------------------------------------------------------------------

  // Shared edge subtractors, one per unit pair. Unoriented for the front
  // stage: C_0 at offset 4, C_1 and C_2 at offset 5. Oriented for the back
  // stage and tail 1: A'_0 from the two held products at offset 12, A'_1 and
  // A'_2 at offset 14, B'_0 and B'_1 at offset 15, B'_2 at offset 16.
  product_t a0_first;
  product_t a0_second;
  product_t pair0_first;
  product_t pair0_second;
  logic orient_pair0;
  logic orient_pair1;
  edge_coef_t pair_difference [MULTIPLIERS / 2];

  assign pair0_first = step_held ? a0_first : product[0];
  assign pair0_second = step_held ? a0_second : product[1];
  assign orient_pair0 = det_negative & ~phase[5];
  assign orient_pair1 = det_negative & ~(phase[4] | phase[5]);
  assign pair_difference[0] = oriented_difference(pair0_first, pair0_second, orient_pair0);
  assign pair_difference[1] = oriented_difference(product[2], product[3], orient_pair1);

  logic signed [SUM_W-1:0] lens_sum [VERTICES];
  logic signed [SUM_W-1:0] lens_first [VERTICES];
  logic signed [SUM_W-1:0] lens_second [VERTICES];

  // One adder a vertex forms the lens sum in two steps, offset 3 and offset
  // 4; vertex 0 has both lens products at offset 3 and takes w0 at offset 4.
  always_comb begin
    if (step_held) begin
      lens_first[0] = lens_sum[0];
      lens_second[0] = weight_term(front_w[0]);
      lens_first[1] = lens_sum[1];
      lens_second[1] = lens_product(product[0]);
      lens_first[2] = lens_sum[2];
      lens_second[2] = lens_product(product[1]);
    end else begin
      lens_first[0] = lens_product(product[0]);
      lens_second[0] = lens_product(product[3]);
      lens_first[1] = weight_term(front_w[1]);
      lens_second[1] = lens_product(product[1]);
      lens_first[2] = weight_term(front_w[2]);
      lens_second[2] = lens_product(product[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_partial_sums | load_sums) begin
      for (int v = 0; v < VERTICES; v++) begin
        lens_sum[v] <= lens_first[v] + lens_second[v];
      end
    end
    if (load_sums) begin
      edge_c[0] <= pair_difference[1];
    end
    if (load_weights) begin
      for (int v = 0; v < VERTICES; v++) begin
        weight[v] <= round_to_coord(lens_sum[v]);
      end
      edge_c[1] <= pair_difference[0];
      edge_c[2] <= pair_difference[1];
    end
  end

  // ---------------------------------------------------------------------
  // determinant, back stage
  // ---------------------------------------------------------------------

  carry_save_t det_pair;
  wide_t det_sum;
  wide_t det_high_sum;
  // of the low sum only the part above C_lo and a zero flag for the rest
  // are kept
  logic signed [WIDE_W-C_LOW_W-1:0] det_low_upper;
  logic det_low_zero;
  logic signed [DET_HIGH_W-1:0] det_high;
  logic det_zero;
  logic all_behind;

  assign det_pair = compress(WIDE_W'(product[0]), WIDE_W'(product[1]), WIDE_W'(product[2]));
  assign det_sum = det_pair.sum + det_pair.carry;
  assign det_high = DET_HIGH_W'(det_high_sum) + DET_HIGH_W'(det_low_upper);
  assign det_zero = (det_high == '0) && det_low_zero;
  assign all_behind = nonpositive(weight[0]) & nonpositive(weight[1]) & nonpositive(weight[2]);

  always_ff @(posedge clk) begin
    if (load_det_high) begin
      det_high_sum <= det_sum;
      a0_first <= product[3];
    end
    if (load_det_low) begin
      det_low_upper <= det_sum[WIDE_W-1:C_LOW_W];
      det_low_zero <= low_sum_zero(det_pair.sum[C_LOW_W-1:0], det_pair.carry[C_LOW_W-1:0]);
      a0_second <= product[3];
    end
    if (load_det_flags) begin
      det_negative <= det_high[DET_HIGH_W-1];
      culled <= det_zero | all_behind;
    end
  end

  // ---------------------------------------------------------------------
  // oriented edges, offset sums and Ceff, back stage and tails
  // ---------------------------------------------------------------------

  // s + neg_x + neg_y - 1, from -1 to 2
  function automatic wide_t offset_constant(input logic negative, input logic neg_x, input logic neg_y);
    logic [1:0] count;
    count = {1'b0, negative} + {1'b0, neg_x} + {1'b0, neg_y};
    return WIDE_W'(count) - WIDE_W'(1);
  endfunction

  // tie bias t = 1 unless the oriented edge is top-left: A > 0, or A = 0 and B > 0
  function automatic logic tie_bias(input edge_coef_t a, input logic b_zero, input logic b_negative);
    logic a_zero;
    a_zero = (a == '0);
    return ~((~a[EDGE_W-1] & ~a_zero) | (a_zero & ~b_negative & ~b_zero));
  endfunction

  // first + second + carry
  function automatic wide_t add_with_carry(input wide_t first, input wide_t second, input logic carry);
    return WIDE_W'(({first, 1'b1} + {second, carry}) >> 1);
  endfunction

  edge_coef_t edge_a [VERTICES];
  edge_coef_t edge_b [VERTICES];
  edge_coef_t edge_b2_next;
  wide_t edge_offset [VERTICES];
  logic [VERTICES-1:0] bias_next;
  logic [VERTICES-1:0] bias;
  logic [VERTICES-1:0] ceff_carry;
  wide_t offset_first [VERTICES];
  wide_t offset_second [VERTICES];
  logic [VERTICES-1:0] offset_carry;
  wide_t offset_sum [VERTICES];

  assign edge_b2_next = pair_difference[0];
  assign bias_next[0] = tie_bias(edge_a[0], edge_b[0] == '0, edge_b[0][EDGE_W-1]);
  assign bias_next[1] = tie_bias(edge_a[1], edge_b[1] == '0, edge_b[1][EDGE_W-1]);
  // B_2 is zero when its two products are equal, which does not wait for the
  // subtraction
  assign bias_next[2] = tie_bias(edge_a[2], product[0] == product[1], edge_b2_next[EDGE_W-1]);

  // One adder a vertex forms the offset sum in three steps: (C xor S) plus
  // the constant at offset 12 (phase 4), plus neg_x ~A' at offset 15 (phase
  // 7), plus neg_y ~B' and ~t at offset 17, in phase 0 or 1.
  always_comb begin
    for (int v = 0; v < VERTICES; v++) begin
      if (step_held) begin
        offset_first[v] = WIDE_W'($signed(edge_c[v] ^ {EDGE_W{det_negative}}));
        offset_second[v] = offset_constant(det_negative, back_cfg.neg_x, back_cfg.neg_y);
        offset_carry[v] = 1'b0;
      end else if (step_a_term) begin
        offset_first[v] = edge_offset[v];
        offset_second[v] = back_cfg.neg_x ? ~WIDE_W'(edge_a[v]) : '0;
        offset_carry[v] = 1'b0;
      end else begin
        offset_first[v] = edge_offset[v];
        offset_second[v] = tail_cfg.neg_y ? ~WIDE_W'(edge_b[v]) : '0;
        offset_carry[v] = ceff_carry[v];
      end
      offset_sum[v] = add_with_carry(offset_first[v], offset_second[v], offset_carry[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_a0) begin
      edge_a[0] <= pair_difference[0];
      edge_offset <= offset_sum;
    end
    if (load_a12) begin
      edge_a[1] <= pair_difference[0];
      edge_a[2] <= pair_difference[1];
    end
    if (load_b01) begin
      edge_b[0] <= pair_difference[0];
      edge_b[1] <= pair_difference[1];
      edge_offset <= offset_sum;
    end
    if (load_b2) begin
      edge_b[2] <= edge_b2_next;
      bias <= bias_next;
      // ~t in its own register: bias also drives the low bits of every Ceff
      // output, a load the carry-in of the offset-17 add should not see
      ceff_carry <= ~bias_next;
    end
    if (load_ceff) begin
      edge_offset <= offset_sum;
    end
  end

  // ---------------------------------------------------------------------
  // vertex window, offsets 6 to 14
  // ---------------------------------------------------------------------

  // One lane a vertex and axis divides the vertex's local coordinate by w',
  // one quotient bit a cycle: p = floor(128 (x + neg_x w') / w'), the region
  // of the vertex. The start sorts out p < 0 and p >= 128 by sign alone.
  // The lanes read weight up to offset 13, when the next triangle writes it.
  localparam int AXES = 2;
  localparam int LANES = VERTICES * AXES;
  localparam int REST_W = COORD_W - 1;

  logic window_start;
  logic window_first;
  logic window_step;
  logic load_window;

  assign window_start = in_front & phase[6];
  assign window_step = (in_front & phase[7]) | (in_back & (|phase[5:0]));
  assign load_window = in_back & phase[6];

  // The lanes' operand select leaves out advance, which is high in every
  // phase 6 (a stall holds phase 4), so that the stall handshake stays off
  // the 25-bit add (run t19). Each lane has a select register of its own
  // (first_select) with its own next-state logic, since a select decoded
  // from phase[6] started the adds 146 ps after the clock (run t21's
  // placement, -67.8 ps on lane_rest); keep stops synthesis from merging
  // the copies.
  assign window_first = g_lane[0].first_select;

  logic [REST_W-1:0] lane_rest [LANES];
  logic [REGION_IDX_W-1:0] lane_place [LANES];
  logic [LANES-1:0] lane_below;
  logic [LANES-1:0] lane_above;
  logic window_live;
  region_window_t window;

  // One adder a lane forms x - w' or x + w' at the start and 2 r - w' at
  // each step: ripple carry in two halves, the upper half formed for both
  // carries and picked by the lower half's. A whole ripple carry missed the
  // cycle by 148 ps, and prefix adders cost about 175 cells more a lane.
  localparam int LOW_W = (COORD_W + 1) / 2;
  localparam int HIGH_W = COORD_W + 1 - LOW_W;

  function automatic logic [LOW_W:0] ripple_low(input logic [LOW_W-1:0] first,
                                                input logic [LOW_W-1:0] second,
                                                input logic carry_in);
    logic [LOW_W:0] sum;
    logic carry;
    carry = carry_in;
    for (int position = 0; position < LOW_W; position++) begin
      sum[position] = first[position] ^ second[position] ^ carry;
      carry = (first[position] & second[position]) | (carry & (first[position] ^ second[position]));
    end
    sum[LOW_W] = carry;
    return sum;
  endfunction

  function automatic logic [HIGH_W-1:0] ripple_high(input logic [HIGH_W-1:0] first,
                                                    input logic [HIGH_W-1:0] second,
                                                    input logic carry_in);
    logic [HIGH_W-1:0] sum;
    logic carry;
    carry = carry_in;
    for (int position = 0; position < HIGH_W; position++) begin
      sum[position] = first[position] ^ second[position] ^ carry;
      carry = (first[position] & second[position]) | (carry & (first[position] ^ second[position]));
    end
    return sum;
  endfunction

  function automatic logic [COORD_W:0] lane_sum(input logic [COORD_W:0] first,
                                                input logic [COORD_W:0] second,
                                                input logic carry_in);
    logic [LOW_W:0] low;
    logic [HIGH_W-1:0] high_clear;
    logic [HIGH_W-1:0] high_set;
    low = ripple_low(first[LOW_W-1:0], second[LOW_W-1:0], carry_in);
    high_clear = ripple_high(first[COORD_W:LOW_W], second[COORD_W:LOW_W], 1'b0);
    high_set = ripple_high(first[COORD_W:LOW_W], second[COORD_W:LOW_W], 1'b1);
    return {low[LOW_W] ? high_set : high_clear, low[LOW_W-1:0]};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int V = lane % VERTICES;
    localparam bit Y_AXIS = (lane >= VERTICES);

    logic negative;
    logic add_weight;
    logic first_select;
    logic [COORD_W:0] first;
    logic [COORD_W:0] sum;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_select <= 1'b0;
      end else begin
        first_select <= front_valid_next & phase_next[6];
      end
    end

    assign negative = Y_AXIS ? front_cfg.neg_y : front_cfg.neg_x;
    assign add_weight = first_select & negative;
    if (Y_AXIS) begin : g_y
      assign first = first_select ? (COORD_W+1)'(front_y[V]) : {1'b0, lane_rest[lane], 1'b0};
    end else begin : g_x
      assign first = first_select ? (COORD_W+1)'(front_x[V]) : {1'b0, lane_rest[lane], 1'b0};
    end
    assign sum = lane_sum(first, (COORD_W+1)'(weight[V]) ^ {(COORD_W+1){~add_weight}}, ~add_weight);

    always_ff @(posedge clk) begin
      if (window_start) begin
        lane_below[lane] <= negative ? sum[COORD_W] : first[COORD_W];
        lane_above[lane] <= negative ? ~first[COORD_W] : ~sum[COORD_W];
        lane_rest[lane] <= negative ? sum[REST_W-1:0] : first[REST_W-1:0];
      end else if (window_step) begin
        lane_rest[lane] <= sum[COORD_W] ? {lane_rest[lane][REST_W-2:0], 1'b0} : sum[REST_W-1:0];
        lane_place[lane] <= {lane_place[lane][REGION_IDX_W-2:0], ~sum[COORD_W]};
      end
    end
  end

  // lowest and highest vertex region on each axis by keys of region + 1, 0
  // left of the view and 129 right of it; the whole view when a vertex is
  // not in front
  always_ff @(posedge clk) begin
    if (window_start) begin
      window_live <= ~(nonpositive(weight[0]) | nonpositive(weight[1]) | nonpositive(weight[2]));
    end
    if (load_window) begin
      for (int axis = 0; axis < AXES; axis++) begin
        logic [EXT_W-1:0] key [VERTICES];
        logic [VERTICES-1:0] beyond;
        logic [EXT_W-1:0] least;
        logic [EXT_W-1:0] most;
        logic [EXT_W-1:0] low;
        logic [EXT_W-1:0] high;
        for (int v = 0; v < VERTICES; v++) begin
          key[v] = EXT_W'(lane_place[axis * VERTICES + v]) + EXT_W'(1);
          if (lane_below[axis * VERTICES + v]) begin
            key[v] = '0;
          end else if (lane_above[axis * VERTICES + v]) begin
            key[v] = EXT_W'(VIEW_REGIONS + 1);
          end
        end
        beyond = {key[2] > key[1], key[2] > key[0], key[1] > key[0]};
        case (beyond)
          3'b000: begin least = key[2]; most = key[0]; end
          3'b001: begin least = key[2]; most = key[1]; end
          3'b011: begin least = key[0]; most = key[1]; end
          3'b100: begin least = key[1]; most = key[0]; end
          3'b110: begin least = key[1]; most = key[2]; end
          default: begin least = key[0]; most = key[2]; end
        endcase
        low = (least == '0) ? '0 : least - EXT_W'(1);
        high = (most > EXT_W'(VIEW_REGIONS)) ? EXT_W'(VIEW_REGIONS) : most;
        if (!window_live) begin
          low = '0;
          high = EXT_W'(VIEW_REGIONS);
        end
        if (axis == 0) begin
          window.x_low <= low;
          window.x_high <= high;
        end else begin
          window.y_low <= low;
          window.y_high <= high;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // result, read from the working registers
  // ---------------------------------------------------------------------

  for (genvar v = 0; v < VERTICES; v++) begin : g_result
    assign res.edges[v].a = edge_a[v];
    assign res.edges[v].b = edge_b[v];
    assign res.edges[v].c = {edge_offset[v], {HALF_PX_SHIFT{bias[v]}}};
  end
  assign res.window = window;
  assign res.tag = tail_tag;
  assign res.cfg = tail_cfg;

  // a job is never taken in a stalled cycle
  // The checks below judge the unit once it has had a whole reset (see
  // rast_reset_seen).
  logic reset_seen;
  rast_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept && !advance))
        else $error("rast_setup: job accepted while the unit is stalled");
      assert (!(window_first && !window_start))
        else $error("rast_setup: window operands selected in a stalled cycle");
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (g_lane[lane].first_select == (front_valid & phase[6]))
          else $error("rast_setup: window operand select of lane %0d apart from the front stage's phase 6", lane);
      end
    end
  end

endmodule
