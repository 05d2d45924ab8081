
  // checks of the window load, inserted before endmodule
  logic check_started = 1'b0;
  logic weight_moved = 1'b1;
  logic weight_moved_before = 1'b1;

  // w' written since the last window start
  always_ff @(posedge clk) begin
    check_started <= 1'b1;
    if (window_start) begin
      weight_moved <= 1'b0;
    end else if (load_weights) begin
      weight_moved <= 1'b1;
    end
    weight_moved_before <= weight_moved;
  end

  always_comb begin
    if (!check_started) begin
      assume (!rst_n);
    end

    if (check_started && rst_n && load_window) begin
`ifdef NEXT_WEIGHT
      assert (!weight_moved);
`else
      assert (!weight_moved_before);
`endif
    end
  end

endmodule
