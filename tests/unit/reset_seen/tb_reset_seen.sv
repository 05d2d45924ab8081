`timescale 1ns/1ps
module tb_reset_seen;

  localparam int MIN_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic seen;
  int   expected_min = MIN_CYCLES;
  int   errors = 0;

  rast_reset_seen #(.MIN_CYCLES(MIN_CYCLES)) u_dut (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (seen)
  );

  always #1 clk = ~clk;

  task automatic check(input string case_name, input logic want);
    if (seen !== want) begin
      $display("tb_reset_seen: FAIL %s: seen %b, expected %b at %0t", case_name, seen, want, $time);
      errors++;
    end
  endtask

  // rst_n low for cycles edges, each judged after it, with seen expected high
  // from edge high_from on (0 for the first, above cycles for never)
  task automatic low_for(input string case_name, input int cycles, input int high_from);
    for (int i = 1; i <= cycles; i++) begin
      rst_n = 1'b0;
      @(posedge clk);
      #0.1;
      check($sformatf("%s, edge %0d of %0d low", case_name, i, cycles), i >= high_from);
    end
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    // self-test: the rise judged at another count must fail
    if ($value$plusargs("bad_min=%d", expected_min)) begin
      $display("tb_reset_seen: self-test, rise judged at %0d cycles", expected_min);
    end
    @(posedge clk);
    #0.1;
    check("initial value", 1'b0);
    // pulses that a random start can leave must not arm the checks
    for (int n = 1; n < MIN_CYCLES; n++) begin
      low_for("short_pulses", n, n + 1);
    end
    low_for("whole_reset", MIN_CYCLES, expected_min);
    repeat (20) @(posedge clk);
    #0.1;
    check("sticky after traffic", 1'b1);
    low_for("sticky", 3, 0);
    check("sticky after a short reset", 1'b1);
    if (errors == 0) begin
      $display("tb_reset_seen: PASS");
    end else begin
      $display("tb_reset_seen: %0d errors", errors);
    end
    $finish;
  end

endmodule
