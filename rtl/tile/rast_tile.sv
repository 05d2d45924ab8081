// rast_tile: raster tile, the hardened partition instantiated 16 times.
// Function: takes triangle and configuration beats from its column broadcast,
// sets up each triangle's edges, descends to its surviving 16x16 regions of
// the tile's view-half, tests one stamp a cycle and sends one 64-bit coverage
// word for each stamp with a covered sample against the merge's credits
// (interface specification, section Tile ports; design plan, section Tile).
// Units: rast_tile_in, rast_setup, rast_region, rast_stamp, rast_tile_out.
// Every output is registered. scan_out is tied low and scan_en and test_mode
// are not read: the flow inserts and stitches the four scan chains.
// Reset: rst_n is registered at the tile boundary, one copy a unit, so the
// port's input budget holds one register input and each unit's reset tree has
// a whole cycle. The tile enters and leaves reset one edge after its rst_n
// port (interface specification, section Clock and reset).
// Latency: 1 (input register) + 1 (FIFO bypass and configuration copy)
// + 19 (setup) + 7 (descent to the first region test) cycles from in_valid to
// the first region test of a triangle with no contention.
// Throughput: one triangle every 8 cycles through setup; one stamp tested a
// cycle; one coverage word a cycle while credits allow.
module rast_tile
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [IN_W-1:0]             in_data,
  output logic                        out_valid,
  output logic [WORD_W-1:0]           out_data,
  input  logic                        out_credit,
  input  logic                        sleep,
  output logic                        idle,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // parameter range
  if (STAMP_SAMPLES != 8 && STAMP_SAMPLES != 16 && STAMP_SAMPLES != 32) begin : g_samples_check
    $error("rast_tile: STAMP_SAMPLES must be 8, 16 or 32, got %0d", STAMP_SAMPLES);
  end

  // scan is inserted by the flow
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, test_mode, scan_in};

  // reset: one boundary register a unit. keep stops synthesis from merging
  // the copies, which are identical registers by design.
  localparam int RESET_COPIES = 5;
  localparam int RESET_IN = 0;
  localparam int RESET_SETUP = 1;
  localparam int RESET_REGION = 2;
  localparam int RESET_STAMP = 3;
  localparam int RESET_OUT = 4;

  logic [RESET_COPIES-1:0] unit_rst_n;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[i] <= rst_n;
    end
  end

  // unit status
  logic setup_busy;
  logic region_busy;
  logic stamp_busy;
  logic out_busy;
  logic credits_home;
  logic pipe_idle;

  always_comb begin
    pipe_idle = !setup_busy && !region_busy && !stamp_busy && !out_busy && credits_home;
  end

  // input stage
  logic       job_valid;
  logic       job_ready;
  setup_job_t job;

  rast_tile_in u_tile_in (
    .clk       (clk),
    .rst_n     (unit_rst_n[RESET_IN]),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .sleep     (sleep),
    .idle      (idle),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job       (job),
    .pipe_idle (pipe_idle)
  );

  // setup
  logic          res_valid;
  logic          res_ready;
  setup_result_t res;

  rast_setup u_setup (
    .clk       (clk),
    .rst_n     (unit_rst_n[RESET_SETUP]),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job       (job),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res       (res),
    .busy      (setup_busy)
  );

  // descent
  logic                    head_valid;
  logic [2:0][EVAL_W-1:0]  head_value;
  logic [15:0]             head_regions;
  logic [15:0]             head_scales;
  logic [4:0]              head_x;
  logic [4:0]              head_y;
  logic                    head_parity;
  logic                    next_valid;
  logic [15:0]             next_regions;
  logic [15:0]             next_scales;
  logic                    next_parity;
  logic                    head_pop;
  logic                    set_valid;
  logic [2:0][EDGE_W-1:0]  set_a;
  logic [2:0][EDGE_W+1:0]  set_a3;
  logic [2:0][EDGE_W+2:0]  set_a5;
  logic [2:0][EDGE_W+2:0]  set_a7;
  logic [2:0][EDGE_W-1:0]  set_b;
  logic [2:0][EDGE_W+1:0]  set_b3;
  logic [2:0][EDGE_W:0]    set_g;
  logic [2:0]              set_a_pos;
  logic [2:0]              set_b_pos;
  logic [TAG_W-1:0]        set_tag;
  logic [VIEW_W-1:0]       set_view;
  logic                    set_take;

  rast_region #(
    .STAMP_SAMPLES (STAMP_SAMPLES)
  ) u_region (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_REGION]),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res          (res),
    .head_valid   (head_valid),
    .head_value   (head_value),
    .head_regions (head_regions),
    .head_scales  (head_scales),
    .head_x       (head_x),
    .head_y       (head_y),
    .head_parity  (head_parity),
    .next_valid   (next_valid),
    .next_regions (next_regions),
    .next_scales  (next_scales),
    .next_parity  (next_parity),
    .head_pop     (head_pop),
    .set_valid    (set_valid),
    .set_a        (set_a),
    .set_a3       (set_a3),
    .set_a5       (set_a5),
    .set_a7       (set_a7),
    .set_b        (set_b),
    .set_b3       (set_b3),
    .set_g        (set_g),
    .set_a_pos    (set_a_pos),
    .set_b_pos    (set_b_pos),
    .set_tag      (set_tag),
    .set_view     (set_view),
    .set_take     (set_take),
    .busy         (region_busy)
  );

  // stamp tester
  logic              word_valid;
  logic              word_ready;
  logic [WORD_W-1:0] word;

  rast_stamp #(
    .STAMP_SAMPLES (STAMP_SAMPLES)
  ) u_stamp (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_STAMP]),
    .head_valid   (head_valid),
    .head_value   (head_value),
    .head_regions (head_regions),
    .head_scales  (head_scales),
    .head_x       (head_x),
    .head_y       (head_y),
    .head_parity  (head_parity),
    .next_valid   (next_valid),
    .next_regions (next_regions),
    .next_scales  (next_scales),
    .next_parity  (next_parity),
    .head_pop     (head_pop),
    .set_valid    (set_valid),
    .set_a        (set_a),
    .set_a3       (set_a3),
    .set_a5       (set_a5),
    .set_a7       (set_a7),
    .set_b        (set_b),
    .set_b3       (set_b3),
    .set_g        (set_g),
    .set_a_pos    (set_a_pos),
    .set_b_pos    (set_b_pos),
    .set_tag      (set_tag),
    .set_view     (set_view),
    .set_take     (set_take),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word         (word),
    .busy         (stamp_busy)
  );

  // output stage
  rast_tile_out #(
    .WORD_LIVE (word_live(STAMP_SAMPLES))
  ) u_tile_out (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_OUT]),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word         (word),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_credit   (out_credit),
    .busy         (out_busy),
    .credits_home (credits_home)
  );

endmodule
