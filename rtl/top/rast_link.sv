// rast_link: link-up of the coverage channels.
// Function: cov_link_out is a register that rises one edge after the port
// reset releases, the last copy of the top's reset, and falls one edge after
// rst_n falls. cov_link_in is registered once for each channel. A channel's
// link_up is high in the cycle after an edge at which both were high, and the
// channel counts credits only then.
// Latency: one cycle from cov_link_in to link_up, two from the rise of
// cov_link_out. Throughput: n/a.
module rast_link #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              cov_link_in,
  output logic              cov_link_out,
  output logic [COPIES-1:0] link_up
);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cov_link_out <= 1'b0;
    end else begin
      cov_link_out <= 1'b1;
    end
  end

  // A credit pulse taken at an edge counts in the next cycle, so link_up
  // takes cov_link_out as it stood at that edge. A pulse taken at the edge at
  // which cov_link_out rises is then ignored.
  // One pair of registers a channel, placed by its merge stage 0, whose send
  // decision link_up gates; keep stops synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic link_in_q;
    logic link_out_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        link_out_q <= 1'b0;
        link_in_q  <= 1'b0;
      end else begin
        link_out_q <= cov_link_out;
        link_in_q  <= cov_link_in;
      end
    end

    assign link_up[copy] = link_out_q && link_in_q;
  end

endmodule
