// rast_reset_seen: arms a unit's simulation checks. seen rises at the edge of
// clk that ends MIN_CYCLES consecutive cycles of rst_n low, and then stays
// high. The units' checks judge protocol only once it is high: a gate-level
// run of the block starts from random state, and the registered copies of
// rst_n that reach a unit may pulse low for a few cycles before the block's
// reset arrives, while the unit's inputs are still random. MIN_CYCLES is the
// specification's minimum reset of 16 cycles (interface specification,
// Reset). Only checks read seen, so synthesis removes this unit.
// latency: seen rises MIN_CYCLES edges after rst_n falls; throughput: one
// sample of rst_n a cycle.
module rast_reset_seen #(
  parameter int MIN_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  localparam int COUNT_W = $clog2(MIN_CYCLES + 1);

  // parameter range
  if (MIN_CYCLES < 1 || MIN_CYCLES > 256) begin : g_cycles_check
    $error("rast_reset_seen: MIN_CYCLES must be 1 to 256, got %0d", MIN_CYCLES);
  end

  // initial values: a run from random state starts disarmed. The flops also
  // take their count in always_ff, which Verilator flags (PROCASSINIT); the
  // initial value is the point here.
  /* verilator lint_off PROCASSINIT */
  logic [COUNT_W-1:0] low_cycles = '0;
  logic               armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != COUNT_W'(MIN_CYCLES - 1)) begin
      low_cycles <= low_cycles + 1'b1;
    end else begin
      armed <= 1'b1;
    end
  end

  assign seen = armed;

endmodule
