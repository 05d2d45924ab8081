// rast_rst_hop: one row crossing's hop of a tile column's reset chain.
// Function: hop_n registers the chain from the crossing to the south (or from
// the top's reset distribution at crossing 0) and goes on to the next crossing
// to the north. WAITS more registers delay it for the units at this crossing,
// so that a column's units, one crossing further north each, leave reset and
// enter it in the same cycle as the top's other units. With a chain of
// TILE_ROWS hops the crossing r hop has WAITS = TILE_ROWS - 1 - r. Every
// register is kept: the hops and waits of one column carry the same value one
// crossing apart, and synthesis would otherwise merge them across crossings.
// Latency: chain_in_n to hop_n one cycle, to unit_rst_n 1 + WAITS cycles.
// Throughput: n/a.
module rast_rst_hop #(
  parameter int WAITS = 0
) (
  input  logic clk,
  input  logic chain_in_n,
  output logic hop_n,
  output logic unit_rst_n
);

  // parameter range: a chain of at most 8 crossings
  if (WAITS < 0 || WAITS > 7) begin : g_waits_check
    $error("rast_rst_hop: WAITS must be 0 to 7, got %0d", WAITS);
  end

  // hop to the next crossing
  (* keep *)
  always_ff @(posedge clk) begin
    hop_n <= chain_in_n;
  end

  // waits for this crossing's units
  if (WAITS > 0) begin : g_wait
    logic [WAITS-1:0] wait_n;

    if (WAITS == 1) begin : g_one
      (* keep *)
      always_ff @(posedge clk) begin
        wait_n <= hop_n;
      end
    end else begin : g_line
      (* keep *)
      always_ff @(posedge clk) begin
        wait_n <= {wait_n[WAITS-2:0], hop_n};
      end
    end

    assign unit_rst_n = wait_n[WAITS-1];
  end else begin : g_last
    assign unit_rst_n = hop_n;
  end

endmodule
