// rast_rst: reset synchronizer and pipelined reset distribution of the top.
// Function: rst_n passes the two-flop synchronizer (bypassed in test_mode) and a
// root chain of ROOT_STAGES registers, then fans out as one registered copy a
// consumer in the south strip: ingress, queue, bind and each column's channel
// end. The broadcast's and merge's registers and the tile clock gates at the
// row crossings take their reset from a chain a tile column: one tap
// here (bcast_chain_n, merge_chain_n) and one rast_rst_hop a crossing, so that
// no reset wire crosses more than one tile pitch in a cycle. The taps leave
// the root chain TILE_ROWS edges earlier than the strip copies, and each
// crossing waits out the rest, so every unit of the top leaves reset and
// enters it in the same cycle. port_rst_n is the last copy: it asserts one
// edge after rst_n falls, ahead of every other copy, and releases one edge
// after all of them, so tri_ready, cov_link_out and the cov<k>_valid
// registers that it resets are low while any unit is in reset.
// Latency: rst_n rising to the unit copies rising is 2 + ROOT_STAGES + 1
// edges, at the strip and at every crossing alike, to port_rst_n one more; a
// tile's copy follows the unit copies by half a cycle (the broadcast's
// falling-edge stage). Throughput: n/a.
module rast_rst
  import rast_pkg::*;
#(
  parameter int ROOT_STAGES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 ingress_rst_n,
  output logic                 queue_rst_n,
  output logic                 bind_rst_n,
  output logic [TILE_COLS-1:0] merge_rst_n,
  output logic [TILE_COLS-1:0] bcast_chain_n,
  output logic [TILE_COLS-1:0] merge_chain_n,
  output logic                 port_rst_n
);

  // parameter range: the column taps leave the root chain TILE_ROWS edges
  // ahead of the strip copies, so the chain is at least that long
  if (ROOT_STAGES < TILE_ROWS || ROOT_STAGES > 8) begin : g_root_check
    $error("rast_rst: ROOT_STAGES must be %0d to 8, got %0d", TILE_ROWS, ROOT_STAGES);
  end

  // synchronizer
  logic synced_n;
  logic root_in_n;

  rast_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // test_mode is static in each mode, so the bypass multiplexer never glitches
  assign root_in_n = test_mode ? rst_n : synced_n;

  // root chain; root_at[d] is the reset d edges after the synchronizer
  logic [ROOT_STAGES-1:0] root_n;
  logic [ROOT_STAGES:0]   root_at;

  // Keep stops synthesis from merging the chain's first stage into a column
  // tap, which loads the same input: the merged flop lost its name, and the
  // rtl check paired the chain and the copies wrongly (9 registers differed).
  (* keep *)
  always_ff @(posedge clk) begin
    root_n <= {root_n[ROOT_STAGES-2:0], root_in_n};
  end

  assign root_at = {root_n, root_in_n};

  // strip copies
  // keep stops synthesis from merging the copies, which are identical
  // registers by design; each drives one unit or one column's channel end.
  localparam int COPIES = 3 + TILE_COLS + 1;

  logic [COPIES-1:0] copy_n;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      copy_n[i] <= root_at[ROOT_STAGES];
    end
  end

  assign ingress_rst_n = copy_n[0];
  assign queue_rst_n   = copy_n[1];
  assign bind_rst_n    = copy_n[2];
  assign merge_rst_n   = copy_n[3 +: TILE_COLS];

  // column chain taps
  // a column's chain takes TILE_ROWS more edges (a hop a crossing, then the
  // crossing's waits) to its units, so its tap is a copy TILE_ROWS edges
  // earlier; kept like the strip copies, one a chain
  localparam int TAPS = 2 * TILE_COLS;

  logic [TAPS-1:0] tap_n;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    (* keep *)
    always_ff @(posedge clk) begin
      tap_n[i] <= root_at[ROOT_STAGES - TILE_ROWS];
    end
  end

  assign bcast_chain_n = tap_n[0 +: TILE_COLS];
  assign merge_chain_n = tap_n[TILE_COLS +: TILE_COLS];

  // last copy
  logic port_copy_n;

  assign port_copy_n = copy_n[COPIES-1];

  always_ff @(posedge clk) begin
    port_rst_n <= root_in_n && port_copy_n;
  end

endmodule
