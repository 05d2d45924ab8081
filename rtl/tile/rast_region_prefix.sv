// rast_region_prefix: one level of a parallel-prefix carry network, for
// LANES adds with BITS combining positions each.
// Function: each position combines a higher span (g_high, p_high) with the
// span just below it (g_low, p_low): g_out = g_high | p_high & g_low, and,
// when PROPAGATE is 1, p_out = p_high & p_low (p_out is 0 otherwise, for a
// level whose propagates no later level reads). The caller wires positions
// that don't combine straight through, so the level holds only AND-OR gates.
// Synthesis keeps every module apart, so each level stays one gate level and
// the add keeps the depth of its prefix network; mapped as a whole, the
// descent's adds were restructured into chains about twice as deep.
// Latency: combinational, one AND-OR level. Throughput: one add a lane a cycle.
module rast_region_prefix #(
  parameter int LANES = 4,
  parameter int BITS = 31,
  parameter bit PROPAGATE = 1'b1
) (
  input  logic [LANES-1:0][BITS-1:0] g_high,
  input  logic [LANES-1:0][BITS-1:0] p_high,
  input  logic [LANES-1:0][BITS-1:0] g_low,
  input  logic [LANES-1:0][BITS-1:0] p_low,
  output logic [LANES-1:0][BITS-1:0] g_out,
  output logic [LANES-1:0][BITS-1:0] p_out
);

  // parameter range
  if (LANES < 1) begin : g_lanes_check
    $error("rast_region_prefix: LANES must be at least 1, got %0d", LANES);
  end
  if (BITS < 1) begin : g_bits_check
    $error("rast_region_prefix: BITS must be at least 1, got %0d", BITS);
  end

  always_comb begin
    g_out = g_high | (p_high & g_low);
    p_out = PROPAGATE ? (p_high & p_low) : '0;
  end

endmodule
