// rast_region_rows: the four row values of one edge for the next node of the
// descent.
// Function: rows[y] = base + step_a + step_b - y row_step for y = 0..3, with
// step_a and step_b given as one's complements plus a carry, and row_step
// subtracted when row_negate is high (added otherwise). base + step_a +
// step_b is one carry-save sum shared by the four rows; 3 row_step is taken as
// row_step + 2 row_step, so no multiple of B is needed. Each row ends in one
// carry-propagate add with a Han-Carlson prefix: the odd positions in
// ceil(log2(WIDTH)) levels, then the even ones in one more (rast_region_prefix,
// one module a level for the four rows, so that synthesis keeps the depth).
// The prefix holds the odd and the even positions as two vectors: a level's
// joined positions and their partners are then slices of them, so each level
// is written over whole vectors.
// Latency: combinational. Throughput: one node a cycle.
module rast_region_rows #(
  parameter int WIDTH = 63
) (
  input  logic [WIDTH-1:0]    base,
  input  logic [WIDTH-1:0]    step_a,
  input  logic                carry_a,
  input  logic [WIDTH-1:0]    step_b,
  input  logic                carry_b,
  input  logic [WIDTH-1:0]    row_step,
  input  logic                row_negate,
  output logic [3:0][WIDTH-1:0] rows
);

  localparam int ROWS = 4;
  // odd-position levels: spans 1, 2, 4 ... cover every position below WIDTH
  localparam int LEVELS = $clog2(WIDTH);
  // highest positions whose carry out is needed (the top bit's is not)
  localparam int TOP_ODD = (WIDTH % 2 == 1) ? WIDTH - 2 : WIDTH - 3;
  localparam int TOP_EVEN = (WIDTH % 2 == 1) ? WIDTH - 3 : WIDTH - 2;

  // parameter range
  if (WIDTH < 8) begin : g_width_check
    $error("rast_region_rows: WIDTH must be at least 8, got %0d", WIDTH);
  end

  // lowest odd position that combines at a level: its span reaches position 0
  function automatic int first_odd(input int level);
    return (level == 0) ? 1 : (1 << level) + 1;
  endfunction

  // odd positions that combine at a level
  function automatic int odd_count(input int level);
    return (first_odd(level) > TOP_ODD) ? 0 : (TOP_ODD - first_odd(level)) / 2 + 1;
  endfunction

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x,
                                               input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  // the carry vector drops the top carry and takes one carry in at the bottom
  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-2:0] x,
                                                 input logic [WIDTH-2:0] y,
                                                 input logic [WIDTH-2:0] z,
                                                 input logic carry_in);
    return {(x & y) | (x & z) | (y & z), carry_in};
  endfunction

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] node_sum;
  logic [WIDTH-1:0] node_carry;
  logic [WIDTH-1:0] single_sum;
  logic [WIDTH-1:0] single_carry;
  logic [WIDTH-1:0] double_sum;
  logic [WIDTH-1:0] double_carry;
  logic [WIDTH-1:0] triple_sum;
  logic [WIDTH-1:0] triple_carry;
  logic [ROWS-1:0][WIDTH-1:0] add_x;
  logic [ROWS-1:0][WIDTH-1:0] add_y;
  logic [ROWS-1:0]            add_in;
  // Positions by parity: odd position 2k + 1 is bit k of the odd vectors,
  // even position 2k bit k of the even ones.
  localparam int ODD_W = WIDTH / 2;
  localparam int EVEN_W = WIDTH - ODD_W;
  logic [ROWS-1:0][ODD_W-1:0]  x_odd;
  logic [ROWS-1:0][ODD_W-1:0]  y_odd;
  logic [ROWS-1:0][EVEN_W-1:0] x_even;
  logic [ROWS-1:0][EVEN_W-1:0] y_even;
  // generate and propagate of the odd positions after each odd level; the
  // span of position i after level l reaches down to i - 2^(l+1) + 1
  logic [LEVELS:0][ROWS-1:0][ODD_W-1:0] odd_g;
  logic [LEVELS:0][ROWS-1:0][ODD_W-1:0] odd_p;
  // generate and propagate of the even positions, which no odd level changes
  logic [ROWS-1:0][EVEN_W-1:0] even_g;
  logic [ROWS-1:0][EVEN_W-1:0] even_p;
  // carry out of each position, by parity and in order
  logic [ROWS-1:0][EVEN_W-1:0] carry_even;
  logic [ROWS-1:0][WIDTH-1:0]  carry;

  always_comb begin
    single = row_step ^ {WIDTH{row_negate}};
    double = (row_step << 1) ^ {WIDTH{row_negate}};

    // shared node sum
    node_sum   = csa_sum(base, step_a, step_b);
    node_carry = csa_carry(base[WIDTH-2:0], step_a[WIDTH-2:0], step_b[WIDTH-2:0], carry_a);

    // one, two and three row steps
    single_sum   = csa_sum(node_sum, node_carry, single);
    single_carry = csa_carry(node_sum[WIDTH-2:0], node_carry[WIDTH-2:0], single[WIDTH-2:0],
                             carry_b);
    double_sum   = csa_sum(node_sum, node_carry, double);
    double_carry = csa_carry(node_sum[WIDTH-2:0], node_carry[WIDTH-2:0], double[WIDTH-2:0],
                             carry_b);
    triple_sum   = csa_sum(single_sum, single_carry, double);
    triple_carry = csa_carry(single_sum[WIDTH-2:0], single_carry[WIDTH-2:0],
                             double[WIDTH-2:0], row_negate);

    // the four carry-propagate adds: x + y + carry in
    add_x[0]  = node_sum;
    add_y[0]  = node_carry;
    add_in[0] = carry_b;
    add_x[1]  = single_sum;
    add_y[1]  = single_carry;
    add_in[1] = row_negate;
    add_x[2]  = double_sum;
    add_y[2]  = double_carry;
    add_in[2] = row_negate;
    add_x[3]  = triple_sum;
    add_y[3]  = triple_carry;
    add_in[3] = row_negate;
  end

  // operands split by parity
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < EVEN_W; k++) begin
        x_even[r][k] = add_x[r][2 * k];
        y_even[r][k] = add_y[r][2 * k];
      end
      for (int k = 0; k < ODD_W; k++) begin
        x_odd[r][k] = add_x[r][2 * k + 1];
        y_odd[r][k] = add_y[r][2 * k + 1];
      end
    end
  end

  // generate and propagate of each position; the carry in joins position 0
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      even_p[r]   = x_even[r] | y_even[r];
      even_g[r]   = (x_even[r] & y_even[r]) | EVEN_W'(even_p[r][0] & add_in[r]);
      odd_p[0][r] = x_odd[r] | y_odd[r];
      odd_g[0][r] = x_odd[r] & y_odd[r];
    end
  end

  // odd positions: level l joins position i with i - 2^l, which is the even
  // position just below at level 0 and an odd one at the later levels. The
  // joined positions are bits LOW to LOW + COUNT - 1 of the odd vectors.
  for (genvar l = 0; l < LEVELS; l++) begin : g_odd
    localparam int COUNT = odd_count(l);
    localparam int LOW = (first_odd(l) - 1) / 2;
    localparam int REACH = (l == 0) ? 0 : (1 << l) / 2;
    localparam logic [ODD_W-1:0] JOINED = ((ODD_W'(1) << COUNT) - ODD_W'(1)) << LOW;

    if (COUNT > 0) begin : g_join
      logic [ROWS-1:0][COUNT-1:0] g_high;
      logic [ROWS-1:0][COUNT-1:0] p_high;
      logic [ROWS-1:0][COUNT-1:0] g_low;
      logic [ROWS-1:0][COUNT-1:0] p_low;
      logic [ROWS-1:0][COUNT-1:0] g_out;
      logic [ROWS-1:0][COUNT-1:0] p_out;

      always_comb begin
        for (int r = 0; r < ROWS; r++) begin
          g_high[r] = odd_g[l][r][LOW +: COUNT];
          p_high[r] = odd_p[l][r][LOW +: COUNT];
          if (l == 0) begin
            g_low[r] = even_g[r][LOW +: COUNT];
            p_low[r] = even_p[r][LOW +: COUNT];
          end else begin
            g_low[r] = odd_g[l][r][LOW - REACH +: COUNT];
            p_low[r] = odd_p[l][r][LOW - REACH +: COUNT];
          end
        end
      end

      // the last level's propagates are not read
      rast_region_prefix #(
        .LANES     (ROWS),
        .BITS      (COUNT),
        .PROPAGATE (l < LEVELS - 1)
      ) u_prefix (
        .g_high (g_high),
        .p_high (p_high),
        .g_low  (g_low),
        .p_low  (p_low),
        .g_out  (g_out),
        .p_out  (p_out)
      );

      always_comb begin
        for (int r = 0; r < ROWS; r++) begin
          odd_g[l + 1][r] = (odd_g[l][r] & ~JOINED) | (ODD_W'(g_out[r]) << LOW);
          odd_p[l + 1][r] = (odd_p[l][r] & ~JOINED) | (ODD_W'(p_out[r]) << LOW);
        end
      end
    end else begin : g_pass
      always_comb begin
        odd_g[l + 1] = odd_g[l];
        odd_p[l + 1] = odd_p[l];
      end
    end
  end

  // even positions from 2 up (bits 1 to EVEN_COUNT of the even vectors): one
  // level joins position 2k with the odd position 2k - 1 below it, whose span
  // reaches position 0
  localparam int EVEN_COUNT = TOP_EVEN / 2;
  localparam logic [EVEN_W-1:0] EVEN_JOINED = ((EVEN_W'(1) << EVEN_COUNT) - EVEN_W'(1)) << 1;
  logic [ROWS-1:0][EVEN_COUNT-1:0] even_g_high;
  logic [ROWS-1:0][EVEN_COUNT-1:0] even_p_high;
  logic [ROWS-1:0][EVEN_COUNT-1:0] even_g_low;
  logic [ROWS-1:0][EVEN_COUNT-1:0] even_g_out;
  logic [ROWS-1:0][EVEN_COUNT-1:0] even_p_out;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      even_g_high[r] = even_g[r][1 +: EVEN_COUNT];
      even_p_high[r] = even_p[r][1 +: EVEN_COUNT];
      even_g_low[r]  = odd_g[LEVELS][r][0 +: EVEN_COUNT];
    end
  end

  rast_region_prefix #(
    .LANES     (ROWS),
    .BITS      (EVEN_COUNT),
    .PROPAGATE (1'b0)
  ) u_even (
    .g_high (even_g_high),
    .p_high (even_p_high),
    .g_low  (even_g_low),
    .p_low  (even_g_low),
    .g_out  (even_g_out),
    .p_out  (even_p_out)
  );

  // carries back in position order
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      carry_even[r] = (even_g[r] & ~EVEN_JOINED) | (EVEN_W'(even_g_out[r]) << 1);
      for (int k = 0; k < EVEN_W; k++) begin
        carry[r][2 * k] = carry_even[r][k];
      end
      for (int k = 0; k < ODD_W; k++) begin
        carry[r][2 * k + 1] = odd_g[LEVELS][r][k];
      end
    end
  end

  // sum: the half sum and the carry into each position
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = add_x[r] ^ add_y[r] ^ {carry[r][WIDTH-2:0], add_in[r]};
    end
  end

endmodule
