// rast_top: the Hunstanton-RAST block, sixteen rast_tile instances under the top.
// Function: takes triangle and configuration packets from the triangle bus,
// queues them, broadcasts each triangle to the tiles that its view mask selects
// and merges the tiles' coverage words into four credit-based channels, one a
// tile column. Tile t = 4 x row + column is u_tile_r<row>c<col>, row 0 south.
// Scan chains 0 to 15 pass the tiles of a column through lock-up latches;
// chains 16 to 19, through the top's own flops, are stitched by the flow.
// Latency: an accepted packet reaches a tile's input register 5 cycles after
// acceptance with no contention. Throughput: one packet a cycle in, four
// coverage words a cycle out.
module rast_top
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       tri_valid,
  output logic                       tri_ready,
  input  logic [BUS_W-1:0]           tri_data,
  output logic                       cov0_valid,
  output logic [WORD_W-1:0]          cov0_data,
  input  logic                       cov0_credit,
  output logic                       cov1_valid,
  output logic [WORD_W-1:0]          cov1_data,
  input  logic                       cov1_credit,
  output logic                       cov2_valid,
  output logic [WORD_W-1:0]          cov2_data,
  input  logic                       cov2_credit,
  output logic                       cov3_valid,
  output logic [WORD_W-1:0]          cov3_data,
  input  logic                       cov3_credit,
  output logic                       cov_link_out,
  input  logic                       cov_link_in,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // parameter range
  if (STAMP_SAMPLES != 8 && STAMP_SAMPLES != 16 && STAMP_SAMPLES != 32) begin : g_stamp_check
    $error("rast_top: STAMP_SAMPLES must be 8, 16 or 32, got %0d", STAMP_SAMPLES);
  end

  // reset
  logic                 ingress_rst_n;
  logic                 queue_rst_n;
  logic                 bind_rst_n;
  logic [TILE_COLS-1:0] merge_rst_n;
  logic [TILE_COLS-1:0] bcast_chain_n;
  logic [TILE_COLS-1:0] merge_chain_n;
  logic                 port_rst_n;

  rast_rst u_rst (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ingress_rst_n (ingress_rst_n),
    .queue_rst_n   (queue_rst_n),
    .bind_rst_n    (bind_rst_n),
    .merge_rst_n   (merge_rst_n),
    .bcast_chain_n (bcast_chain_n),
    .merge_chain_n (merge_chain_n),
    .port_rst_n    (port_rst_n)
  );

  // ingress
  logic                         decode_valid;
  logic                         decode_ready;
  logic [IN_W-1:0]              decode_beat;
  logic [TILES-1:0]             decode_target;
  logic                         decode_bind;
  logic                         decode_bind_bound;

  rast_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_rst_n),
    .port_rst_n     (port_rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .out_valid      (decode_valid),
    .out_ready      (decode_ready),
    .out_beat       (decode_beat),
    .out_target     (decode_target),
    .out_bind       (decode_bind),
    .out_bind_bound (decode_bind_bound)
  );

  // queue
  logic                         head_valid;
  logic [IN_W-1:0]              head_beat;
  logic [TILES-1:0]             head_select;
  logic                         head_bind;
  logic                         head_bind_bound;
  logic                         issue;
  logic                         bind_pop;
  logic [TILES-1:0]             tile_bound;
  logic [TILES-1:0][VIEW_W-1:0] tile_view;

  rast_queue u_queue (
    .clk             (clk),
    .rst_n           (queue_rst_n),
    .in_valid        (decode_valid),
    .in_ready        (decode_ready),
    .in_beat         (decode_beat),
    .in_target       (decode_target),
    .in_bind         (decode_bind),
    .in_bind_bound   (decode_bind_bound),
    .tile_bound      (tile_bound),
    .tile_view       (tile_view),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .head_select     (head_select),
    .head_bind       (head_bind),
    .head_bind_bound (head_bind_bound),
    .pop             (issue || bind_pop)
  );

  // binding and tile state
  logic                 issue_allowed;
  logic [TILES-1:0]     tile_issue;
  logic [TILES-1:0]     tile_ok;
  logic [TILES-1:0]     ready_return;
  logic [TILES-1:0]     idle_return;
  logic [TILE_COLS-1:0] column_drained;
  logic [TILES-1:0]     tile_sleep;
  logic [TILES-1:0]     tile_enable;

  rast_bind u_bind (
    .clk             (clk),
    .rst_n           (bind_rst_n),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .head_select     (head_select),
    .head_bind       (head_bind),
    .head_bind_bound (head_bind_bound),
    .issue_allowed   (issue_allowed),
    .bind_pop        (bind_pop),
    .issue           (issue),
    .tile_issue      (tile_issue),
    .tile_ok         (tile_ok),
    .ready_return    (ready_return),
    .idle_return     (idle_return),
    .column_drained  (column_drained),
    .tile_bound      (tile_bound),
    .tile_view       (tile_view),
    .tile_sleep      (tile_sleep),
    .tile_enable     (tile_enable)
  );

  // broadcast
  logic [TILES-1:0]                in_valid;
  logic [TILES-1:0][IN_W-1:0]      in_data;
  logic [TILES-1:0]                sleep;
  logic [TILES-1:0]                out_credit;
  logic [TILES-1:0]                tile_rst_n;
  logic [TILES-1:0]                crossing_rst_n;
  logic [TILES-1:0]                in_ready;
  logic [TILES-1:0]                idle;
  logic [TILES-1:0]                merge_credit;

  rast_bcast u_bcast (
    .clk            (clk),
    .head_valid     (head_valid),
    .head_beat      (head_beat),
    .head_select    (head_select),
    .issue_allowed  (issue_allowed),
    .tile_ok        (tile_ok),
    .issue          (issue),
    .tile_issue     (tile_issue),
    .tile_sleep     (tile_sleep),
    .tile_credit    (merge_credit),
    .chain_rst_n    (bcast_chain_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .sleep          (sleep),
    .out_credit     (out_credit),
    .rst_out_n      (tile_rst_n),
    .crossing_rst_n (crossing_rst_n),
    .in_ready       (in_ready),
    .idle           (idle),
    .ready_return   (ready_return),
    .idle_return    (idle_return)
  );

  // tile clock gates
  logic [TILES-1:0] tile_clk;

  rast_cg u_cg (
    .clk       (clk),
    .rst_n     (crossing_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (tile_enable),
    .gated_clk (tile_clk)
  );

  // tiles
  logic [TILE_COLS-1:0][TILE_ROWS-1:0]              out_valid;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0][WORD_W-1:0]  out_data;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0]           tile_scan_in;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0]           tile_scan_out;

  // the tile is a hardened block built with its default STAMP_SAMPLES, which
  // must equal this level's, so it takes no parameter here
  `define RAST_TILE(ROW, COL) \
    rast_tile u_tile_r``ROW``c``COL ( \
      .clk        (tile_clk[TILE_COLS * ROW + COL]), \
      .rst_n      (tile_rst_n[TILE_COLS * ROW + COL]), \
      .in_valid   (in_valid[TILE_COLS * ROW + COL]), \
      .in_ready   (in_ready[TILE_COLS * ROW + COL]), \
      .in_data    (in_data[TILE_COLS * ROW + COL]), \
      .out_valid  (out_valid[COL][ROW]), \
      .out_data   (out_data[COL][ROW]), \
      .out_credit (out_credit[TILE_COLS * ROW + COL]), \
      .sleep      (sleep[TILE_COLS * ROW + COL]), \
      .idle       (idle[TILE_COLS * ROW + COL]), \
      .scan_en    (scan_en), \
      .test_mode  (test_mode), \
      .scan_in    (tile_scan_in[TILE_COLS * ROW + COL]), \
      .scan_out   (tile_scan_out[TILE_COLS * ROW + COL]) \
    );

  `RAST_TILE(0, 0)
  `RAST_TILE(0, 1)
  `RAST_TILE(0, 2)
  `RAST_TILE(0, 3)
  `RAST_TILE(1, 0)
  `RAST_TILE(1, 1)
  `RAST_TILE(1, 2)
  `RAST_TILE(1, 3)
  `RAST_TILE(2, 0)
  `RAST_TILE(2, 1)
  `RAST_TILE(2, 2)
  `RAST_TILE(2, 3)
  `RAST_TILE(3, 0)
  `RAST_TILE(3, 1)
  `RAST_TILE(3, 2)
  `RAST_TILE(3, 3)

  `undef RAST_TILE

  // coverage channels
  logic [TILE_COLS-1:0] link_up;
  logic [TILE_COLS-1:0] cov_valid;
  logic [TILE_COLS-1:0][WORD_W-1:0] cov_data;
  logic [TILE_COLS-1:0] cov_credit;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0] column_credit;

  rast_link #(
    .COPIES (TILE_COLS)
  ) u_link (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .cov_link_in  (cov_link_in),
    .cov_link_out (cov_link_out),
    .link_up      (link_up)
  );

  `define RAST_MERGE(COL) \
    rast_merge #( \
      .STAMP_SAMPLES (STAMP_SAMPLES) \
    ) u_merge_c``COL ( \
      .clk         (clk), \
      .rst_n       (merge_rst_n[COL]), \
      .chain_rst_n (merge_chain_n[COL]), \
      .port_rst_n  (port_rst_n), \
      .link_up     (link_up[COL]), \
      .tile_valid  (out_valid[COL]), \
      .tile_data   (out_data[COL]), \
      .tile_credit (column_credit[COL]), \
      .cov_valid   (cov_valid[COL]), \
      .cov_data    (cov_data[COL]), \
      .cov_credit  (cov_credit[COL]), \
      .drained     (column_drained[COL]) \
    );

  `RAST_MERGE(0)
  `RAST_MERGE(1)
  `RAST_MERGE(2)
  `RAST_MERGE(3)

  `undef RAST_MERGE

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_credit_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : g_credit_col
      assign merge_credit[TILE_COLS * row + col] = column_credit[col][row];
    end
  end

  // channel pins
  assign cov0_valid = cov_valid[0];
  assign cov1_valid = cov_valid[1];
  assign cov2_valid = cov_valid[2];
  assign cov3_valid = cov_valid[3];
  assign cov0_data  = cov_data[0];
  assign cov1_data  = cov_data[1];
  assign cov2_data  = cov_data[2];
  assign cov3_data  = cov_data[3];
  assign cov_credit = {cov3_credit, cov2_credit, cov1_credit, cov0_credit};

  // tile scan chains
  // Chain 4c + k runs from scan_in[4c + k] through chain k of the tiles of
  // column c, row 0 first. A kit latch (open while its clock is low) stands
  // ahead of each tile on the clock of the side that launches into it, clk
  // after the port and the gated clock of the tile below after a tile, so a
  // later clock at the receiving tile cannot take the bit in the same edge.
  // The instance names are the ones that the constraints and the floorplan's
  // placement of the latches use.
  `define RAST_SCAN_CHAIN(CHAIN, COL, K) \
    DLLx1_ASAP7_75t_R scan_lockup_``CHAIN``_0 ( \
      .CLK (clk), \
      .D   (scan_in[CHAIN]), \
      .Q   (tile_scan_in[COL][K]) \
    ); \
    DLLx1_ASAP7_75t_R scan_lockup_``CHAIN``_1 ( \
      .CLK (tile_clk[COL]), \
      .D   (tile_scan_out[COL][K]), \
      .Q   (tile_scan_in[TILE_COLS + COL][K]) \
    ); \
    DLLx1_ASAP7_75t_R scan_lockup_``CHAIN``_2 ( \
      .CLK (tile_clk[TILE_COLS + COL]), \
      .D   (tile_scan_out[TILE_COLS + COL][K]), \
      .Q   (tile_scan_in[2 * TILE_COLS + COL][K]) \
    ); \
    DLLx1_ASAP7_75t_R scan_lockup_``CHAIN``_3 ( \
      .CLK (tile_clk[2 * TILE_COLS + COL]), \
      .D   (tile_scan_out[2 * TILE_COLS + COL][K]), \
      .Q   (tile_scan_in[3 * TILE_COLS + COL][K]) \
    ); \
    assign scan_out[CHAIN] = tile_scan_out[3 * TILE_COLS + COL][K];

  `RAST_SCAN_CHAIN(0, 0, 0)
  `RAST_SCAN_CHAIN(1, 0, 1)
  `RAST_SCAN_CHAIN(2, 0, 2)
  `RAST_SCAN_CHAIN(3, 0, 3)
  `RAST_SCAN_CHAIN(4, 1, 0)
  `RAST_SCAN_CHAIN(5, 1, 1)
  `RAST_SCAN_CHAIN(6, 1, 2)
  `RAST_SCAN_CHAIN(7, 1, 3)
  `RAST_SCAN_CHAIN(8, 2, 0)
  `RAST_SCAN_CHAIN(9, 2, 1)
  `RAST_SCAN_CHAIN(10, 2, 2)
  `RAST_SCAN_CHAIN(11, 2, 3)
  `RAST_SCAN_CHAIN(12, 3, 0)
  `RAST_SCAN_CHAIN(13, 3, 1)
  `RAST_SCAN_CHAIN(14, 3, 2)
  `RAST_SCAN_CHAIN(15, 3, 3)

  `undef RAST_SCAN_CHAIN

  // the top's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:TILE_COLS * TILE_SCAN_CHAINS] = '0;

endmodule
