// rast_region_positive: which of COUNT signed values are above zero.
// Function: positive[i] = (value[i] > 0), as two's complement numbers of
// WIDTH bits. The descent takes the signs of the incoming A and B from this
// module. Synthesis keeps every module apart, so the descent's own mapping
// can't put these late flags in place of the early sign bits that select the
// root's row operands; mapped with the descent, it did, which put a 49-bit
// zero test and its fan-out in front of the root's adds.
// Latency: combinational. Throughput: COUNT values a cycle.
module rast_region_positive #(
  parameter int COUNT = 6,
  parameter int WIDTH = 49
) (
  input  logic [COUNT-1:0][WIDTH-1:0] value,
  output logic [COUNT-1:0]            positive
);

  // parameter range
  if (COUNT < 1) begin : g_count_check
    $error("rast_region_positive: COUNT must be at least 1, got %0d", COUNT);
  end
  if (WIDTH < 2) begin : g_width_check
    $error("rast_region_positive: WIDTH must be at least 2, got %0d", WIDTH);
  end

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      positive[i] = !value[i][WIDTH-1] && (value[i][WIDTH-2:0] != '0);
    end
  end

endmodule
