// rast_bcast: all-or-nothing issue and the column broadcasts.
// Function: the queue head is issued in one cycle to every tile that it
// selects, only when each of them is running with in_ready seen high (tile_ok)
// and the bind sequence allows it; otherwise to none. A head that selects no
// tile leaves the queue in one cycle. Each column has one beat
// bus, four in_valid and four sleep lines through BCAST_STAGES register stages
// (u_col<k>_stage<s>); the last stage is clocked on the falling edge, holds
// the beat once for rows 0 and 1 and once for rows 2 and 3, and also carries
// the tiles' out_credit and reset copies. sleep takes the same stages
// as in_valid, so it reaches a tile behind every beat issued before it. Each
// tile's in_ready and idle pass one return register here on their way to
// rast_bind. The stages carry only the beat's bits [219:0] and [239]; the
// tile ports get the rest as zeros.
// Reset: each column's stages take their reset from the column's chain
// (chain_rst_n, from the top's reset distribution), which runs through the
// last stage a hop a row crossing; the rising stage s takes the unit reset of
// crossing 2s, where it stands, and a tile's return registers that of its
// row's crossing, where its pins are. No reset crosses more than one tile
// pitch in a cycle, and every register here leaves reset in the same cycle
// as the top's other units. crossing_rst_n gives each tile's row crossing
// reset to the tile's clock gate, which stands there too.
// Latency: issue to the last stage is BCAST_STAGES - 0.5 cycles. Throughput:
// one issue a cycle.
module rast_bcast
  import rast_pkg::*;
(
  input  logic                              clk,
  // queue head and issue
  input  logic                              head_valid,
  input  logic [IN_W-1:0]                   head_beat,
  input  logic [TILES-1:0]                  head_select,
  input  logic                              issue_allowed,
  input  logic [TILES-1:0]                  tile_ok,
  output logic                              issue,
  output logic [TILES-1:0]                  tile_issue,
  // tile control from the top
  input  logic [TILES-1:0]                  tile_sleep,
  input  logic [TILES-1:0]                  tile_credit,
  input  logic [TILE_COLS-1:0]              chain_rst_n,
  // tile ports
  output logic [TILES-1:0]                  in_valid,
  output logic [TILES-1:0][IN_W-1:0]        in_data,
  output logic [TILES-1:0]                  sleep,
  output logic [TILES-1:0]                  out_credit,
  output logic [TILES-1:0]                  rst_out_n,
  output logic [TILES-1:0]                  crossing_rst_n,
  input  logic [TILES-1:0]                  in_ready,
  input  logic [TILES-1:0]                  idle,
  // returns to rast_bind
  output logic [TILES-1:0]                  ready_return,
  output logic [TILES-1:0]                  idle_return
);

  localparam int LAST_STAGE = BCAST_STAGES - 1;
  localparam int PAYLOAD_W = $bits(tri_coords_t) + TAG_W;
  localparam int STAGE_W = PAYLOAD_W + 1;
  localparam int ZERO_W = IN_W - STAGE_W;

  // package constants this unit depends on
  if (BCAST_STAGES != 3) begin : g_stages_check
    $error("rast_bcast: instances are written for BCAST_STAGES = 3, got %0d", BCAST_STAGES);
  end

  // issue
  always_comb begin
    issue      = head_valid && issue_allowed && ((head_select & ~tile_ok) == '0);
    tile_issue = issue ? head_select : '0;
  end

  // stage inputs
  logic [STAGE_W-1:0]   stage_beat_in   [TILE_COLS][BCAST_STAGES];
  logic                 stage_load      [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_valid_in  [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_sleep_in  [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_credit_in [TILE_COLS][BCAST_STAGES];
  logic                 stage_rst_in_n  [TILE_COLS][BCAST_STAGES];
  logic                 stage_chain_in_n[TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_row_rst_n [TILE_COLS][BCAST_STAGES];
  logic [1:0][STAGE_W-1:0] stage_beat   [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_valid     [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_sleep     [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_credit    [TILE_COLS][BCAST_STAGES];
  logic [TILE_ROWS-1:0] stage_tile_rst_n[TILE_COLS][BCAST_STAGES];

  for (genvar col = 0; col < TILE_COLS; col++) begin : g_column
    logic [TILE_ROWS-1:0] column_issue;
    logic [TILE_ROWS-1:0] column_sleep;
    logic [TILE_ROWS-1:0] column_credit;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      assign column_issue[row]  = tile_issue[TILE_COLS * row + col];
      assign column_sleep[row]  = tile_sleep[TILE_COLS * row + col];
      assign column_credit[row] = tile_credit[TILE_COLS * row + col];
    end

    for (genvar stage = 0; stage < BCAST_STAGES; stage++) begin : g_stage
      if (stage == 0) begin : g_first
        assign stage_beat_in[col][stage]  = {head_beat[IN_W-1], head_beat[PAYLOAD_W-1:0]};
        assign stage_load[col][stage]     = (column_issue != '0);
        assign stage_valid_in[col][stage] = column_issue;
        assign stage_sleep_in[col][stage] = column_sleep;
      end else begin : g_next
        assign stage_beat_in[col][stage]  = stage_beat[col][stage-1][0];
        assign stage_load[col][stage]     = (stage_valid[col][stage-1] != '0);
        assign stage_valid_in[col][stage] = stage_valid[col][stage-1];
        assign stage_sleep_in[col][stage] = stage_sleep[col][stage-1];
      end
      assign stage_credit_in[col][stage] = column_credit;
      // the rising stage s stands at crossing 2s, the last stage's row 2s;
      // the last stage has its own chain and no rst_n
      if (stage == LAST_STAGE) begin : g_chain
        assign stage_rst_in_n[col][stage]   = 1'b1;
        assign stage_chain_in_n[col][stage] = chain_rst_n[col];
      end else begin : g_crossing
        assign stage_rst_in_n[col][stage]   = stage_row_rst_n[col][LAST_STAGE][2 * stage];
        assign stage_chain_in_n[col][stage] = 1'b1;
      end
    end

    // tile ports, rows 0 and 1 from the last stage's first beat copy, rows 2
    // and 3 from its second
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_port
      assign in_data[TILE_COLS * row + col] = {stage_beat[col][LAST_STAGE][row / 2][PAYLOAD_W],
                                               ZERO_W'(0),
                                               stage_beat[col][LAST_STAGE][row / 2][PAYLOAD_W-1:0]};
      assign in_valid[TILE_COLS * row + col]   = stage_valid[col][LAST_STAGE][row];
      assign sleep[TILE_COLS * row + col]      = stage_sleep[col][LAST_STAGE][row];
      assign out_credit[TILE_COLS * row + col] = stage_credit[col][LAST_STAGE][row];
      assign rst_out_n[TILE_COLS * row + col]  = stage_tile_rst_n[col][LAST_STAGE][row];
      assign crossing_rst_n[TILE_COLS * row + col] = stage_row_rst_n[col][LAST_STAGE][row];
    end
  end

  // stage instances, named u_col<k>_stage<s> for the floorplan
  `define RAST_BCAST_STAGE(COL, STAGE) \
    rast_bcast_stage #( \
      .WIDTH (STAGE_W), \
      .LAST  (STAGE == LAST_STAGE) \
    ) u_col``COL``_stage``STAGE ( \
      .clk            (clk), \
      .rst_n          (stage_rst_in_n[COL][STAGE]), \
      .chain_in_n     (stage_chain_in_n[COL][STAGE]), \
      .row_rst_n      (stage_row_rst_n[COL][STAGE]), \
      .beat_in        (stage_beat_in[COL][STAGE]), \
      .beat_load      (stage_load[COL][STAGE]), \
      .valid_in       (stage_valid_in[COL][STAGE]), \
      .sleep_in       (stage_sleep_in[COL][STAGE]), \
      .credit_in      (stage_credit_in[COL][STAGE]), \
      .beat_out       (stage_beat[COL][STAGE][(STAGE == LAST_STAGE) : 0]), \
      .valid_out      (stage_valid[COL][STAGE]), \
      .sleep_out      (stage_sleep[COL][STAGE]), \
      .credit_out     (stage_credit[COL][STAGE]), \
      .tile_rst_out_n (stage_tile_rst_n[COL][STAGE]) \
    );

  `RAST_BCAST_STAGE(0, 0)
  `RAST_BCAST_STAGE(0, 1)
  `RAST_BCAST_STAGE(0, 2)
  `RAST_BCAST_STAGE(1, 0)
  `RAST_BCAST_STAGE(1, 1)
  `RAST_BCAST_STAGE(1, 2)
  `RAST_BCAST_STAGE(2, 0)
  `RAST_BCAST_STAGE(2, 1)
  `RAST_BCAST_STAGE(2, 2)
  `RAST_BCAST_STAGE(3, 0)
  `RAST_BCAST_STAGE(3, 1)
  `RAST_BCAST_STAGE(3, 2)

  `undef RAST_BCAST_STAGE

  // return registers, each reset with its tile's row crossing, where its
  // tile's pins are
  for (genvar col = 0; col < TILE_COLS; col++) begin : g_return_col
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_return_row
      localparam int TILE = TILE_COLS * row + col;

      always_ff @(posedge clk) begin
        if (!stage_row_rst_n[col][LAST_STAGE][row]) begin
          ready_return[TILE] <= 1'b0;
          idle_return[TILE]  <= 1'b0;
        end else begin
          ready_return[TILE] <= in_ready[TILE];
          idle_return[TILE]  <= idle[TILE];
        end
      end
    end
  end

endmodule
