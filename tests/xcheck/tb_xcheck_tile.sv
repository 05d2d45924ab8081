`timescale 1ns / 1ps

module tb_xcheck_tile;
  import rast_pkg::*;

  // the netlist has no delays, so the period only paces the cycles
  localparam realtime PERIOD_NS = 1.0;
  // the specification's minimum rst_n low time
  localparam int RESET_CYCLES = 16;
  // the tile's outputs hold their reset values from the second rising edge
  // with rst_n low
  localparam int CHECK_FROM_EDGE = 2;
  // twice the tile's 28-cycle latency from in_valid to the first region test,
  // so a register fed from an unreset stage reaches an output inside the phase
  localparam int RUN_CYCLES = 64;
  // with nothing in flight idle rises a few edges after sleep, and half the
  // run phase is long enough to see it stay known
  localparam int DRAIN_CYCLES = 32;
  // misses printed in full, the rest only counted
  localparam int PRINT_LIMIT = 40;
  // the name that starts every printed line
  localparam string BENCH = "tb_xcheck_tile";

  logic                        clk = 1'b0;
  logic                        rst_n = 1'bx;
  logic                        in_valid = 1'b0;
  logic                        in_ready;
  logic [IN_W-1:0]             in_data = 'x;
  logic                        out_valid;
  logic [WORD_W-1:0]           out_data;
  logic                        out_credit = 1'b0;
  logic                        sleep = 1'b0;
  logic                        idle;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = 'x;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  // every port connects to the signal of its name
  rast_tile dut (.*);

  always #(PERIOD_NS / 2.0) clk = !clk;

  `include "xcheck_checks.svh"

  int first_known_edge = -1;

  function automatic logic all_known();
    return !is_unknown({in_ready, idle, out_valid, scan_out});
  endfunction

  // control outputs known, and out_valid low because no beat is sent
  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      check_known("in_ready", is_unknown(in_ready), $sformatf("%b", in_ready));
      check_known("idle", is_unknown(idle), $sformatf("%b", idle));
      check_known("out_valid", is_unknown(out_valid), $sformatf("%b", out_valid));
      check_known("scan_out", is_unknown(scan_out), $sformatf("%b", scan_out));
      check_value("out_valid", out_valid, 1'b0);
    end
    if (first_known_edge < 0 && all_known()) begin
      first_known_edge = edge_count;
    end
  end

  initial begin
    // rst_n is unknown at power-up and falls a quarter period before the first
    // rising edge, so the top's asynchronous synchronizer sees its falling edge
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    phase = "run";
    cycles(RUN_CYCLES);
    // FIFO empty, sleep low and the wake count passed
    check_value("in_ready at the end of run", in_ready, 1'b1);
    sleep = 1'b1;
    phase = "drain";
    cycles(DRAIN_CYCLES);
    // nothing in flight and every credit home
    check_value("in_ready at the end of drain", in_ready, 1'b0);
    check_value("idle at the end of drain", idle, 1'b1);
    $display("%s: %0d checks over %0d rising edges, control outputs first all known after edge %0d",
             BENCH, checks, edge_count, first_known_edge);
    report();
    $finish;
  end

endmodule
