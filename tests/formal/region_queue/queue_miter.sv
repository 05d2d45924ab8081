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

  // copy 0 as written, copy 1 with the change
  logic [1:0]                   head_valid;
  logic [1:0]                   next_valid;
  logic [1:0]                   full;
  logic [1:0]                   full_next;
  logic [1:0][WIDTH-1:0]        head;
  logic [1:0][WIDTH-1:0]        next;
  logic [1:0][DEPTH*WIDTH-1:0]  slots;
  logic [1:0][2:0]              count;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rast_region_queue #(
      .WIDTH   (WIDTH),
      .DEPTH   (DEPTH),
      .CHANGED (copy)
    ) u_queue (
      .clk        (clk),
      .rst_n      (started),
      .write      (write),
      .keep       (keep),
      .write_data (write_data),
      .pop        (pop),
      .head_valid (head_valid[copy]),
      .head_data  (head[copy]),
      .next_valid (next_valid[copy]),
      .next_data  (next[copy]),
      .full       (full[copy]),
      .full_next  (full_next[copy]),
      .slots      (slots[copy]),
      .count_out  (count[copy])
    );
  end

  always_comb begin
    if (started) begin
      // the descent writes only while the queue is not full
`ifndef ANY_WRITE
      assume (!(write && full[0]));
`endif

      // outputs, data only while valid
      assert (head_valid[0] == head_valid[1] && next_valid[0] == next_valid[1]);
      assert (full[0] == full[1] && full_next[0] == full_next[1]);
      assert (!head_valid[0] || head[0] == head[1]);
      assert (!next_valid[0] || next[0] == next[1]);

      // occupied slots agree
      assert (count[0] == count[1] && count[0] <= 3'(DEPTH));
      for (int k = 0; k < DEPTH; k++) begin
        assert (3'(k) >= count[0] || slots[0][k*WIDTH +: WIDTH] == slots[1][k*WIDTH +: WIDTH]);
      end
    end
  end

endmodule
