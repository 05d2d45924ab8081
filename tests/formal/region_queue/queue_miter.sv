module queue_miter (
  input  logic         clk,
  input  logic         write,
  input  logic         keep,
  input  logic [231:0] write_data,
  input  logic         pop
);

  localparam int WIDTH = 232;
  localparam int DEPTH = 4;

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic                   ref_head_valid;
  logic                   ref_next_valid;
  logic                   ref_full;
  logic                   ref_full_next;
  logic [WIDTH-1:0]       ref_head;
  logic [WIDTH-1:0]       ref_next;
  logic [DEPTH*WIDTH-1:0] ref_slots;
  logic [2:0]             ref_count;
  logic                   changed_head_valid;
  logic                   changed_next_valid;
  logic                   changed_full;
  logic                   changed_full_next;
  logic [WIDTH-1:0]       changed_head;
  logic [WIDTH-1:0]       changed_next;
  logic [DEPTH*WIDTH-1:0] changed_slots;
  logic [2:0]             changed_count;

  rast_region_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_ref (
    .clk        (clk),
    .rst_n      (started),
    .write      (write),
    .keep       (keep),
    .write_data (write_data),
    .pop        (pop),
    .head_valid (ref_head_valid),
    .head_data  (ref_head),
    .next_valid (ref_next_valid),
    .next_data  (ref_next),
    .full       (ref_full),
    .full_next  (ref_full_next),
    .slots      (ref_slots),
    .count_out  (ref_count)
  );

  rast_region_queue_changed #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_changed (
    .clk        (clk),
    .rst_n      (started),
    .write      (write),
    .keep       (keep),
    .write_data (write_data),
    .pop        (pop),
    .head_valid (changed_head_valid),
    .head_data  (changed_head),
    .next_valid (changed_next_valid),
    .next_data  (changed_next),
    .full       (changed_full),
    .full_next  (changed_full_next),
    .slots      (changed_slots),
    .count_out  (changed_count)
  );

  always_comb begin
    if (started) begin
      // the descent writes only while the queue is not full
`ifndef ANY_WRITE
      assume (!(write && ref_full));
`endif

      // outputs, data only while valid
      assert (ref_head_valid == changed_head_valid && ref_next_valid == changed_next_valid);
      assert (ref_full == changed_full && ref_full_next == changed_full_next);
      assert (!ref_head_valid || ref_head == changed_head);
      assert (!ref_next_valid || ref_next == changed_next);

      // occupied slots agree
      assert (ref_count == changed_count && ref_count <= 3'(DEPTH));
      for (int k = 0; k < DEPTH; k++) begin
        assert (3'(k) >= ref_count || ref_slots[k*WIDTH +: WIDTH] == changed_slots[k*WIDTH +: WIDTH]);
      end
    end
  end

endmodule
