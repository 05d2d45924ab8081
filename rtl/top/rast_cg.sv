// rast_cg: the sixteen tile clock gates.
// Function: one kit clock gate a tile. A tile's clock runs while its enable from
// rast_bind is high or while its reset is low, so every tile sees its reset
// on a running clock. Each gate stands at its tile's row crossing and takes
// the unit reset of that crossing (rst_n[t], from the column's reset chain in
// the broadcast), which leaves reset in the same cycle as the top's other
// units. test_mode or scan_en opens every gate.
// Latency: the gate latches its enable while clk is low, so a change of enable
// at a rising edge shows from the next rising edge. Throughput: n/a.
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
  assign gate_enable = enable | ~rst_n;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : g_col
      rast_icg u_icg (
        .clk         (clk),
        .enable      (gate_enable[TILE_COLS * row + col]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk[TILE_COLS * row + col])
      );
    end
  end

endmodule
