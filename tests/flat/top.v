module rast_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire launch_q;
  wire hop;
  wire tile_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in), .QN(launch_q));
  BUFx2_ASAP7_75t_R hop_buffer (.A(launch_q), .Y(hop));
  rast_tile u_tile (.clk(clk), .d(hop), .q(tile_q));
  DFFHQNx1_ASAP7_75t_R back (.CLK(clk), .D(tile_q), .QN(out));
endmodule
