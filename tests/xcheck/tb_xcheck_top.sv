`timescale 1ns / 1ps

module tb_xcheck_top;
  import rast_pkg::*;

  // one coverage channel a tile column
  localparam int CHANNELS = TILE_COLS;

  // the netlist has no delays, so the period only paces the cycles
  localparam realtime PERIOD_NS = 1.0;
  // the specification's minimum rst_n low time
  localparam int RESET_CYCLES = 16;
  // The last copy of the pipelined reset asserts one edge after rst_n falls,
  // so the top's pins hold their reset values from the second rising edge.
  localparam int CHECK_FROM_EDGE = 2;
  // the tiles' outputs are checked from the last rising edge with rst_n low
  localparam int TILE_CHECK_FROM_EDGE = RESET_CYCLES;
  // tri_ready's earliest rise: 8 cycles after rst_n rises
  localparam int READY_HOLD_EDGES = 8;
  // long enough for the tiles to leave the pipelined reset, drain (IDLE_SETTLE
  // is 8 cycles) and fall asleep, with a margin of about twice that path
  localparam int RUN_CYCLES = 64;
  // misses printed in full, the rest only counted
  localparam int PRINT_LIMIT = 40;
  // the name that starts every printed line
  localparam string BENCH = "tb_xcheck_top";

  logic                       clk = 1'b0;
  logic                       rst_n = 1'bx;
  logic                       tri_valid = 1'b0;
  logic                       tri_ready;
  logic [BUS_W-1:0]           tri_data = 'x;
  logic                       cov0_valid;
  logic                       cov1_valid;
  logic                       cov2_valid;
  logic                       cov3_valid;
  logic [WORD_W-1:0]          cov0_data;
  logic [WORD_W-1:0]          cov1_data;
  logic [WORD_W-1:0]          cov2_data;
  logic [WORD_W-1:0]          cov3_data;
  logic                       cov0_credit = 1'b0;
  logic                       cov1_credit = 1'b0;
  logic                       cov2_credit = 1'b0;
  logic                       cov3_credit = 1'b0;
  logic                       cov_link_out;
  logic                       cov_link_in = 1'b0;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = 'x;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // every port connects to the signal of its name
  rast_top dut (.*);

  // the channels' valid pins as one vector, channel k at bit k
  logic [CHANNELS-1:0] cov_valid;
  assign cov_valid = {cov3_valid, cov2_valid, cov1_valid, cov0_valid};

  // the tiles' control outputs, probed at their instances, tile t = 4 x row + column
  logic [TILES-1:0] tile_in_ready;
  logic [TILES-1:0] tile_idle;
  logic [TILES-1:0] tile_out_valid;

  `define XCHECK_TILE_PROBE(ROW, COL) \
    assign tile_in_ready[TILE_COLS * ROW + COL]  = dut.u_tile_r``ROW``c``COL.in_ready; \
    assign tile_idle[TILE_COLS * ROW + COL]      = dut.u_tile_r``ROW``c``COL.idle; \
    assign tile_out_valid[TILE_COLS * ROW + COL] = dut.u_tile_r``ROW``c``COL.out_valid;

  `XCHECK_TILE_PROBE(0, 0)
  `XCHECK_TILE_PROBE(0, 1)
  `XCHECK_TILE_PROBE(0, 2)
  `XCHECK_TILE_PROBE(0, 3)
  `XCHECK_TILE_PROBE(1, 0)
  `XCHECK_TILE_PROBE(1, 1)
  `XCHECK_TILE_PROBE(1, 2)
  `XCHECK_TILE_PROBE(1, 3)
  `XCHECK_TILE_PROBE(2, 0)
  `XCHECK_TILE_PROBE(2, 1)
  `XCHECK_TILE_PROBE(2, 2)
  `XCHECK_TILE_PROBE(2, 3)
  `XCHECK_TILE_PROBE(3, 0)
  `XCHECK_TILE_PROBE(3, 1)
  `XCHECK_TILE_PROBE(3, 2)
  `XCHECK_TILE_PROBE(3, 3)

  `undef XCHECK_TILE_PROBE

  always #(PERIOD_NS / 2.0) clk = !clk;

  `include "xcheck_checks.svh"

  int release_edge = 0;
  int pins_known_edge = -1;
  int tiles_known_edge = -1;

  function automatic string tile_name(input int tile);
    return $sformatf("u_tile_r%0dc%0d", tile / TILE_COLS, tile % TILE_COLS);
  endfunction

  task automatic check_pins();
    check_known("tri_ready", is_unknown(tri_ready), $sformatf("%b", tri_ready));
    for (int k = 0; k < CHANNELS; k++) begin
      check_known($sformatf("cov%0d_valid", k), is_unknown(cov_valid[k]), $sformatf("%b", cov_valid[k]));
      check_value($sformatf("cov%0d_valid", k), cov_valid[k], 1'b0);
    end
    check_known("cov_link_out", is_unknown(cov_link_out), $sformatf("%b", cov_link_out));
    check_known("scan_out", is_unknown(scan_out), $sformatf("%b", scan_out));
  endtask

  task automatic check_tiles();
    for (int t = 0; t < TILES; t++) begin
      check_known({tile_name(t), ".in_ready"}, is_unknown(tile_in_ready[t]), $sformatf("%b", tile_in_ready[t]));
      check_known({tile_name(t), ".idle"}, is_unknown(tile_idle[t]), $sformatf("%b", tile_idle[t]));
      check_known({tile_name(t), ".out_valid"}, is_unknown(tile_out_valid[t]), $sformatf("%b", tile_out_valid[t]));
      check_value({tile_name(t), ".out_valid"}, tile_out_valid[t], 1'b0);
    end
  endtask

  // values tied to the reset's timing
  task automatic check_reset_values();
    if (!rst_n) begin
      check_value("tri_ready while rst_n is low", tri_ready, 1'b0);
      check_value("cov_link_out while rst_n is low", cov_link_out, 1'b0);
    end else if (edge_count - release_edge < READY_HOLD_EDGES) begin
      check_value("tri_ready before its earliest rise", tri_ready, 1'b0);
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      check_pins();
      check_reset_values();
    end
    if (edge_count >= TILE_CHECK_FROM_EDGE) begin
      check_tiles();
    end
    if (pins_known_edge < 0 && !is_unknown({tri_ready, cov_valid, cov_link_out, scan_out})) begin
      pins_known_edge = edge_count;
    end
    if (tiles_known_edge < 0 && !is_unknown({tile_in_ready, tile_idle, tile_out_valid})) begin
      tiles_known_edge = edge_count;
    end
  end

  // every tile is unbound out of reset and so goes through DRAIN to ASLEEP
  task automatic check_end_of_run();
    check_value("tri_ready at the end of run", tri_ready, 1'b1);
    check_value("cov_link_out at the end of run", cov_link_out, 1'b1);
    for (int t = 0; t < TILES; t++) begin
      check_value({tile_name(t), ".idle at the end of run"}, tile_idle[t], 1'b1);
    end
  endtask

  initial begin
    // rst_n is unknown at power-up and falls a quarter period before the first
    // rising edge, so the top's asynchronous synchronizer sees its falling edge
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    release_edge = edge_count;
    rst_n = 1'b1;
    // pixel dispatch leaves reset with the block
    cov_link_in = 1'b1;
    phase = "run";
    cycles(RUN_CYCLES);
    check_end_of_run();
    $display("%s: %0d checks over %0d rising edges, rst_n high after edge %0d",
             BENCH, checks, edge_count, release_edge);
    $display("%s: pins first all known after edge %0d, tile outputs after edge %0d",
             BENCH, pins_known_edge, tiles_known_edge);
    report();
    $finish;
  end

endmodule
