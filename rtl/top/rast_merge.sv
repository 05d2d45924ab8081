// rast_merge: the coverage merge of one tile column, and its channel.
// Function: a rast_merge_stage at each row crossing (u_stage_r<r>) joins the
// tile of row r with the stream from rows r + 1 to 3; stage 0 feeds the
// channel register (u_chan_out) and holds the channel credit counter, which
// starts at 0 and is held at 0 while the link is down. Stage 0 sends nothing
// then and keeps the word that the channel register dropped as the link fell.
// Between stages the north buffers hold NORTH_DEPTH words, the length of their
// credit loop (send, buffer write, pop, credit register), so a lone tile in
// row 3 still sends one word a cycle. drained is high, from a register, while
// no word is held anywhere in the column and all CHANNEL_CREDITS credits are
// home.
// Reset: the channel end takes rst_n. The stages take theirs from the
// column's reset chain (chain_rst_n), which goes north through a hop in each
// stage; stage r waits TILE_ROWS - 1 - r cycles more, so every stage leaves
// reset in the same cycle as rst_n and no stage's reset crosses more than one
// tile pitch in a cycle. drained, whose inputs come from every crossing, takes
// stage 0's reset.
// Latency: a word from a tile reaches the channel pins in 2 cycles from row
// 0, 2 more a row further north, with no contention. Throughput: one word a
// cycle.
module rast_merge
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 16,
  parameter int NORTH_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              chain_rst_n,
  input  logic                              port_rst_n,
  input  logic                              link_up,
  // tiles of the column, row 0 first
  input  logic [TILE_ROWS-1:0]              tile_valid,
  input  logic [TILE_ROWS-1:0][WORD_W-1:0]  tile_data,
  output logic [TILE_ROWS-1:0]              tile_credit,
  // channel
  output logic                              cov_valid,
  output logic [WORD_W-1:0]                 cov_data,
  input  logic                              cov_credit,
  // bind sequence
  output logic                              drained
);

  localparam int DOWN_W = $clog2(CHANNEL_CREDITS + 1);
  localparam int NORTH_ROW = TILE_ROWS - 1;

  // parameter range
  if (NORTH_DEPTH < 4 || NORTH_DEPTH > TILE_CREDITS) begin : g_depth_check
    $error("rast_merge: NORTH_DEPTH must be 4 (the credit loop) to %0d, got %0d", TILE_CREDITS, NORTH_DEPTH);
  end
  if (TILE_ROWS != 4) begin : g_rows_check
    $error("rast_merge: stage instances are written for 4 rows, got %0d", TILE_ROWS);
  end

  // stage links
  logic                 north_valid_in [TILE_ROWS];
  logic [WORD_W-1:0]    north_data_in  [TILE_ROWS];
  logic                 down_credit_in [TILE_ROWS];
  logic                 down_hold_in   [TILE_ROWS];
  logic                 stage_valid    [TILE_ROWS];
  logic [WORD_W-1:0]    stage_data     [TILE_ROWS];
  logic                 north_credit   [TILE_ROWS];
  logic [DOWN_W-1:0]    down_count     [TILE_ROWS];
  logic [TILE_ROWS-1:0] stage_empty;
  logic                 chain_in_n     [TILE_ROWS];
  logic                 chain_out_n    [TILE_ROWS];
  logic                 unit_rst_n     [TILE_ROWS];
  logic                 channel_credit;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_link
    if (row == NORTH_ROW) begin : g_top_row
      assign north_valid_in[row] = 1'b0;
      assign north_data_in[row]  = '0;
    end else begin : g_inner_row
      assign north_valid_in[row] = stage_valid[row+1];
      assign north_data_in[row]  = stage_data[row+1];
    end
    if (row == 0) begin : g_channel_row
      assign down_credit_in[row] = channel_credit;
      assign down_hold_in[row]   = !link_up;
      assign chain_in_n[row]     = chain_rst_n;
    end else begin : g_stage_row
      assign down_credit_in[row] = north_credit[row-1];
      assign down_hold_in[row]   = 1'b0;
      assign chain_in_n[row]     = chain_out_n[row-1];
    end
  end

  // stage instances, named u_stage_r<r> for the floorplan
  `define RAST_MERGE_STAGE(ROW) \
    rast_merge_stage #( \
      .STAMP_SAMPLES (STAMP_SAMPLES), \
      .NORTH_WEIGHT  (NORTH_ROW - ROW), \
      .NORTH_DEPTH   (NORTH_DEPTH), \
      .DOWN_DEPTH    ((ROW == 0) ? CHANNEL_CREDITS : NORTH_DEPTH), \
      .DOWN_GRANTED  (ROW == 0), \
      .RESET_WAITS   (NORTH_ROW - ROW) \
    ) u_stage_r``ROW ( \
      .clk          (clk), \
      .chain_in_n   (chain_in_n[ROW]), \
      .chain_out_n  (chain_out_n[ROW]), \
      .unit_rst_n   (unit_rst_n[ROW]), \
      .tile_valid   (tile_valid[ROW]), \
      .tile_data    (tile_data[ROW]), \
      .tile_credit  (tile_credit[ROW]), \
      .north_valid  (north_valid_in[ROW]), \
      .north_data   (north_data_in[ROW]), \
      .north_credit (north_credit[ROW]), \
      .out_valid    (stage_valid[ROW]), \
      .out_data     (stage_data[ROW]), \
      .down_credit  (down_credit_in[ROW]), \
      .down_hold    (down_hold_in[ROW]), \
      .down_count   (down_count[ROW]), \
      .empty        (stage_empty[ROW]) \
    );

  `RAST_MERGE_STAGE(0)
  `RAST_MERGE_STAGE(1)
  `RAST_MERGE_STAGE(2)
  `RAST_MERGE_STAGE(3)

  `undef RAST_MERGE_STAGE

  // channel
  rast_chan_out u_chan_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .link_up    (link_up),
    .word_valid (stage_valid[0]),
    .word_data  (stage_data[0]),
    .credit     (channel_credit),
    .cov_valid  (cov_valid),
    .cov_data   (cov_data),
    .cov_credit (cov_credit)
  );

  // drained
  always_ff @(posedge clk) begin
    if (!unit_rst_n[0]) begin
      drained <= 1'b0;
    end else begin
      drained <= (stage_empty == '1) && (down_count[0] == DOWN_W'(CHANNEL_CREDITS));
    end
  end

endmodule
