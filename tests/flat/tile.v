module rast_tile (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d), .QN(q));
endmodule
