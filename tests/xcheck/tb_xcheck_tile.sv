// tb_xcheck_tile: four-state reset check of rast_tile, on a generic netlist
// that tests/xcheck/netlist.tcl writes (gates or words), in Icarus.
// Stimulus: rst_n low for RESET_CYCLES, the interface specification's minimum
// (section Clock and reset); the data inputs in_data and scan_in unknown
// throughout; the control inputs at their idle values: in_valid, out_credit,
// sleep, scan_en and test_mode low. Then phase run: rst_n high, in_valid low,
// in_data unknown, for RUN_CYCLES. Then phase drain: sleep high for
// DRAIN_CYCLES.
// Checks, at every falling edge from the second rising edge with rst_n low
// (from which the tile's outputs hold their reset values, same section) to the
// end, each control output (in_ready, idle, out_valid, scan_out) is 0 or 1.
// Values from the specification (sections Tile flow control and Tile ports):
// out_valid stays low, since no beat is sent; in_ready is high at the end of
// phase run (the FIFO empty, sleep low, the wake count passed) and low at the
// end of phase drain, where idle is high (nothing in flight, all credits home).
// A miss prints the phase, the rising edge, the output and its value.
// The last line is "tb_xcheck_tile: PASS" or "tb_xcheck_tile: FAIL".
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
  // with nothing in flight idle rises a few edges after sleep; half the run
  // phase holds it long enough to see it stay known
  localparam int DRAIN_CYCLES = 32;
  // misses printed in full; the rest are counted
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

  // every falling edge inside the window: all control outputs known, and
  // out_valid low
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
    check_value("in_ready at the end of run", in_ready, 1'b1);
    sleep = 1'b1;
    phase = "drain";
    cycles(DRAIN_CYCLES);
    check_value("in_ready at the end of drain", in_ready, 1'b0);
    check_value("idle at the end of drain", idle, 1'b1);
    $display("%s: %0d checks over %0d rising edges, control outputs first all known after edge %0d",
             BENCH, checks, edge_count, first_known_edge);
    report();
    $finish;
  end

endmodule
