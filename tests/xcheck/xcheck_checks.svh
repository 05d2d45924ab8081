// the including module declares clk, BENCH, PERIOD_NS and PRINT_LIMIT ahead
// of the include

// bookkeeping
int    edge_count = 0;
int    checks = 0;
int    misses = 0;
string phase = "reset";

always @(posedge clk) edge_count <= edge_count + 1;

// Written with === because Icarus 13 mis-evaluates $isunknown in some cases
// (an if that assigns an int). Narrower values are zero-extended, which keeps
// their unknown bits.
function automatic logic is_unknown(input logic [63:0] value);
  return (^value) === 1'bx;
endfunction

task automatic miss(input string what, input string value);
  misses++;
  if (misses <= PRINT_LIMIT) begin
    $display("%s: MISS phase %s edge %0d: %s%s", BENCH, phase, edge_count, what, value);
  end
endtask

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

// inputs change a quarter period after a falling edge, away from the checks
// and the rising edge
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
