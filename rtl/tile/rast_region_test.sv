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
// and the last row when B > 0; a level-2 node has a 2 x 2 grid.
// Latency: combinational. Throughput: one node a cycle.
module rast_region_test #(
  parameter int WIDTH = 63
) (
  input  logic [3:0][WIDTH-1:0] rows,
  input  logic [WIDTH-1:0]      column_single,
  input  logic [WIDTH-1:0]      column_double,
  input  logic [WIDTH-1:0]      column_triple,
  input  logic                  a_pos,
  input  logic                  b_pos,
  input  logic                  pair_grid,
  output logic [15:0]           pass
);

  localparam int GRID = 4;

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

  // raster order
  always_comb begin
    for (int cy = 0; cy < GRID; cy++) begin
      for (int cx = 0; cx < GRID; cx++) begin
        logic [GRID-1:0] row_wide;
        logic [GRID-1:0] row_pair;
        logic            wide;
        logic            pair;
        row_wide = b_pos ? corner[GRID - 1 - cy] : corner[cy];
        wide     = a_pos ? row_wide[GRID - 1 - cx] : row_wide[cx];
        if (cx < 2 && cy < 2) begin
          row_pair = b_pos ? corner[1 - cy] : corner[cy];
          pair     = a_pos ? row_pair[1 - cx] : row_pair[cx];
        end else begin
          row_pair = '0;
          pair     = 1'b0;
        end
        pass[cy * GRID + cx] = pair_grid ? pair : wide;
      end
    end
  end

endmodule
