
  // checks of the accept cycle, inserted before endmodule
  logic check_started = 1'b0;

  always_ff @(posedge clk) begin
    check_started <= 1'b1;
  end

  always_comb begin
    // reset in the first cycle; the stamp tester's handshake rules
    if (!check_started) begin
      assume (!rst_n);
    end
    assume (!(head_pop && !head_valid));
    assume (!(set_take && !set_valid));

    if (check_started && rst_n) begin
`ifdef NODE_CHECK
      assert (!(accept && node_valid));
`else
      assert (!(accept && (pick_go ? pick_level == 2'd2 : node_valid && !test_done)));
`endif
    end
  end

endmodule
