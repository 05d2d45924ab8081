// rast_link: link-up of the coverage channels.
// Function: cov_link_out is a register that rises one edge after the port
// reset releases, the last copy of the top's reset, and falls one edge after
// rst_n falls. cov_link_in is registered at its pin. link_up is high in the
// cycle after an edge at which both were high, and the channels count credits
// only then.
// Latency: one cycle from cov_link_in to link_up, two from the rise of
// cov_link_out. Throughput: n/a.
module rast_link (
  input  logic clk,
  input  logic port_rst_n,
  input  logic cov_link_in,
  output logic cov_link_out,
  output logic link_up
);

  logic link_in_q;
  logic link_out_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cov_link_out <= 1'b0;
      link_out_q   <= 1'b0;
      link_in_q    <= 1'b0;
    end else begin
      cov_link_out <= 1'b1;
      link_out_q   <= cov_link_out;
      link_in_q    <= cov_link_in;
    end
  end

  // A credit pulse taken at an edge counts in the next cycle, so link_up
  // takes cov_link_out as it stood at that edge. A pulse taken at the edge at
  // which cov_link_out rises is then ignored.
  assign link_up = link_out_q && link_in_q;

endmodule
