// rast_region_test: corner tests of one edge for the 16 children of a node.
// Function: child (x', y'), counted from the node's max corner, passes when
// rows[y'] - x' column_step >= 0, with column_step = 2P |A|. The steps come
// as -2P |A| and -6P |A| in one's complement (the shifted A and 3A, inverted
// when A > 0) and a_pos is the missing carry. The step -4P |A| is the single
// step shifted by one, read from a second register of the single step
// (column_double), so that each step register drives the adds of one column
// only. The sign of each test is the carry out of one two-input add; the
// operands come ready from registers, so no inversion sits inside the
// comparators. The results
// are returned in raster order: the max corner is the last column when A > 0
// and the last row when B > 0; a level-2 node has a 2 x 2 grid. The order
// comes one-hot from registers, bit {pair grid, B > 0, A > 0}, so that each
// raster bit is one AND-OR of the corner tests with no select decoded.
// Latency: combinational. Throughput: one node a cycle.
module rast_region_test #(
  parameter int WIDTH = 63
) (
  input  logic [3:0][WIDTH-1:0] rows,
  input  logic [WIDTH-1:0]      column_single,
  input  logic [WIDTH-1:0]      column_double,
  input  logic [WIDTH-1:0]      column_triple,
  input  logic                  a_pos,
  input  logic [7:0]            order,
  output logic [15:0]           pass
);

  localparam int GRID = 4;
  localparam int ORDERS = 8;

  // corner row (or column) of raster row (or column) c: counted from the
  // last of the grid when flipped, on a 2 x 2 grid when pair
  function automatic int corner_of(input int c, input bit flip, input bit pair);
    if (!flip) begin
      return c;
    end
    return pair ? 1 - c : GRID - 1 - c;
  endfunction

  // parameter range
  if (WIDTH < 8) begin : g_width_check
    $error("rast_region_test: WIDTH must be at least 8, got %0d", WIDTH);
  end

  logic [GRID-1:0][WIDTH-1:0] column;
  logic [GRID-1:0][GRID-1:0]  corner;

  // tests from the max corner
  always_comb begin
    column[0] = '0;
    column[1] = column_single;
    column[2] = {column_double[WIDTH-2:0], a_pos};
    column[3] = column_triple;
    for (int y = 0; y < GRID; y++) begin
      corner[y][0] = !rows[y][WIDTH-1];
      for (int x = 1; x < GRID; x++) begin
        logic [WIDTH-1:0] value;
        value = rows[y] + column[x] + WIDTH'(a_pos);
        corner[y][x] = !value[WIDTH-1];
      end
    end
  end

  // raster order: a 2 x 2 grid passes no child outside it
  always_comb begin
    for (int cy = 0; cy < GRID; cy++) begin
      for (int cx = 0; cx < GRID; cx++) begin
        logic hit;
        hit = 1'b0;
        for (int k = 0; k < ORDERS; k++) begin
          bit pair;
          pair = (k / 4 == 1);
          if (!pair || (cx < 2 && cy < 2)) begin
            hit = hit || (order[k] && corner[corner_of(cy, k % 4 / 2 == 1, pair)]
                                            [corner_of(cx, k % 2 == 1, pair)]);
          end
        end
        pass[cy * GRID + cx] = hit;
      end
    end
  end

endmodule
