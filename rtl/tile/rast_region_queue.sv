// rast_region_queue: queue of surviving 64-pixel blocks between the descent
// and the stamp tester.
// Function: a shift-register FIFO of DEPTH entries whose head and the entry
// behind it are read straight from registers, so the stamp tester can plan
// the first stamp of the next entry while it walks the head. The data of a
// write lands in the tail slot whether or not the write is kept; keep adds the
// entry, so the data path does not wait for the decision.
// Latency: an entry written in one cycle is at the head the next cycle when
// the queue was empty.
// Throughput: one write and one pop a cycle.
module rast_region_queue #(
  parameter int WIDTH = 232,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             keep,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             full,
  output logic             full_next
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // parameter range
  if (DEPTH < 2 || DEPTH > 8) begin : g_depth_check
    $error("rast_region_queue: DEPTH must be 2 to 8, got %0d", DEPTH);
  end
  if (WIDTH < 1) begin : g_width_check
    $error("rast_region_queue: WIDTH must be positive, got %0d", WIDTH);
  end

  logic [WIDTH-1:0]   slot [DEPTH];
  logic [COUNT_W-1:0] count;
  logic               take_pop;
  logic               take_write;

  always_comb begin
    take_pop   = pop && (count != '0);
    take_write = write && (count != COUNT_W'(DEPTH) || take_pop);
  end

  // slots
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (take_pop) begin
        if (take_write && COUNT_W'(k + 1) == count) begin
          slot[k] <= write_data;
        end else if (k + 1 < DEPTH) begin
          slot[k] <= slot[k + 1];
        end
      end else if (take_write && COUNT_W'(k) == count) begin
        slot[k] <= write_data;
      end
    end
  end

  // occupancy
  logic [COUNT_W-1:0] count_next;

  // full_next counts a write as kept and is decoded from the registered
  // count, because keep comes late from the corner tests and the descent's
  // accept decision waits for full_next
  always_comb begin
    logic full_now;
    logic almost_full;
    count_next  = count + COUNT_W'(take_write && keep) - COUNT_W'(take_pop);
    full_now    = (count == COUNT_W'(DEPTH));
    almost_full = (count == COUNT_W'(DEPTH - 1));
    full_next   = (full_now && (!pop || write)) || (almost_full && write && !pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_comb begin
    head_valid = (count != '0);
    head_data  = slot[0];
    next_valid = (count > COUNT_W'(1));
    next_data  = slot[1];
    full       = (count == COUNT_W'(DEPTH));
  end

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
      assert (!(pop && count == '0))
        else $error("rast_region_queue: pop from an empty queue");
      assert (!(write && keep && count == COUNT_W'(DEPTH) && !pop))
        else $error("rast_region_queue: write to a full queue");
    end
  end

endmodule
