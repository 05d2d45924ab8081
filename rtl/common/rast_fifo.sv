// rast_fifo: flop FIFO, circular buffer.
// Storage flops are written only on push, so synthesis can gate them. The head
// is read from a register array through a DEPTH:1 multiplexer; it is valid
// whenever count is not zero. A push into a full FIFO is legal only together
// with a pop. count comes from a register.
// latency: one cycle from push to head; throughput: one push and one pop a cycle.
module rast_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  // parameter range
  if (WIDTH < 1) begin : g_width_check
    $error("rast_fifo: WIDTH must be at least 1, got %0d", WIDTH);
  end
  if (DEPTH < 2 || DEPTH > 64) begin : g_depth_check
    $error("rast_fifo: DEPTH must be 2 to 64, got %0d", DEPTH);
  end

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count_q;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count_q   <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // misuse
  // The checks below judge the unit once it has had a whole reset (see
  // rast_reset_seen).
  logic reset_seen;
  rast_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pop && count_q == '0))
        else $error("rast_fifo: pop while empty");
      assert (!(push && !pop && count_q == COUNT_W'(DEPTH)))
        else $error("rast_fifo: push while full without a pop");
    end
  end

  assign head_data = entries[read_ptr];
  assign count = count_q;

endmodule
