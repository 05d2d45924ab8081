// xcheck_checks.svh: bookkeeping and checks shared by the four-state reset
// benches tb_xcheck_tile and tb_xcheck_top, included in each module's body.
// The including module declares, ahead of the include: clk; the string
// localparam BENCH (its name, which starts every printed line); the realtime
// localparam PERIOD_NS; the int localparam PRINT_LIMIT.
// A miss prints "BENCH: MISS phase P edge N: what, value"; report() prints
// the last line, "BENCH: PASS" or "BENCH: FAIL, N misses".

// rising edges since time 0, the phase of the stimulus, checks and misses
int    edge_count = 0;
int    checks = 0;
int    misses = 0;
string phase = "reset";

always @(posedge clk) edge_count <= edge_count + 1;

// an x or z in any bit. Written with ===, since Icarus 13 mis-evaluates
// $isunknown under some conditions (an if that assigns an int); narrower
// values are zero-extended, which keeps their unknown bits
function automatic logic is_unknown(input logic [63:0] value);
  return (^value) === 1'bx;
endfunction

task automatic miss(input string what, input string value);
  misses++;
  if (misses <= PRINT_LIMIT) begin
    $display("%s: MISS phase %s edge %0d: %s%s", BENCH, phase, edge_count, what, value);
  end
endtask

// unknown: the output has an x or z bit; shown: its value in binary
task automatic check_known(input string name, input logic unknown, input string shown);
  checks++;
  if (unknown) begin
    miss({name, " is unknown, value "}, shown);
  end
endtask

task automatic check_value(input string name, input logic value, input logic expected);
  checks++;
  if (value !== expected) begin
    miss({name, " is not ", (expected ? "1" : "0"), ", value "}, $sformatf("%b", value));
  end
endtask

// stimulus: inputs change a quarter period after a falling edge, away from
// both the checks (at falling edges) and the rising edge
task automatic cycles(input int count);
  repeat (count) @(negedge clk);
  #(PERIOD_NS / 4.0);
endtask

task automatic report();
  if (misses > PRINT_LIMIT) begin
    $display("%s: %0d more misses not printed", BENCH, misses - PRINT_LIMIT);
  end
  if (misses == 0) begin
    $display("%s: PASS", BENCH);
  end else begin
    $display("%s: FAIL, %0d misses", BENCH, misses);
  end
endtask
