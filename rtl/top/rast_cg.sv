// rast_cg: the sixteen tile clock gates.
// Function: one kit clock gate a tile. A tile's clock runs while its enable from
// rast_bind is high or while its reset is low, so every tile sees its reset
// on a running clock. Each gate stands at its tile's row crossing and takes
// the unit reset of that crossing (rst_n[t], from the column's reset chain in
// the broadcast), which leaves reset in the same cycle as the top's other
// units. test_mode or scan_en opens every gate.
// The enable is registered once more at the gate's crossing.
// Latency: a change of enable at a rising edge is registered at the next, and
// the gate latches it while clk is low, so it shows from the rising edge after
// that. Throughput: n/a.
module rast_cg
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic [TILES-1:0] rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [TILES-1:0] enable,
  output logic [TILES-1:0] gated_clk
);

  logic             test_enable;
  logic [TILES-1:0] gate_enable;

  assign test_enable = test_mode || scan_en;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : g_col
      localparam int T = TILE_COLS * row + col;

      // a cycle of its own from rast_bind in the south strip to the crossing,
      // since the gate's clock leads the top's registers by the tile's
      // insertion (run p16: the enable path lacked about 100 ps over the two
      // cycles at global route)
      logic enable_q;

      always_ff @(posedge clk) begin
        if (!rst_n[T]) begin
          enable_q <= 1'b1;
        end else begin
          enable_q <= enable[T];
        end
      end

      assign gate_enable[T] = enable_q | ~rst_n[T];

      rast_icg u_icg (
        .clk         (clk),
        .enable      (gate_enable[T]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk[T])
      );
    end
  end

endmodule
