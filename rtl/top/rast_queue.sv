// rast_queue: the four-entry queue of triangles and configuration writes.
// Function: keeps the decoded tile beats, with their target masks, in arrival
// order. The payload (tile beat bits [219:0]) sits in a one-hot buffer. The
// control fields (target mask, configuration bit, BIND and its bound bit) sit
// in a short shift register whose entry 0 is the head, so the issue decision
// starts from flops and not from the buffer's read multiplexer. A thermometer
// of occupied entries gives head_valid and in_ready straight from flops.
// Entry 0 holds the select mask in place of the target mask. It is formed as
// the entry moves to the head: a triangle selects the bound tiles whose view
// bit is set in its view mask, by the binding table of that cycle, and any
// other entry keeps its target. The table changes only while a BIND is the
// head, and the entry behind it moves up after the update.
// Latency: an entry written at a rising edge is the head from that edge when
// the queue is empty. Throughput: one write and one pop a cycle.
module rast_queue
  import rast_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  // write
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [IN_W-1:0]               in_beat,
  input  logic [TILES-1:0]              in_target,
  input  logic                          in_bind,
  input  logic                          in_bind_bound,
  // binding table
  input  logic [TILES-1:0]              tile_bound,
  input  logic [TILES-1:0][VIEW_W-1:0]  tile_view,
  // head
  output logic                          head_valid,
  output logic [IN_W-1:0]               head_beat,
  output logic [TILES-1:0]              head_select,
  output logic                          head_bind,
  output logic                          head_bind_bound,
  input  logic                          pop
);

  localparam int PAYLOAD_W = $bits(tri_coords_t) + TAG_W;
  localparam int CONFIG_BIT = IN_W - 1;
  localparam int CONTROL_W = TILES + 3;
  localparam int VIEW_MASK_W = 2 ** VIEW_W;

  // parameter range
  if (DEPTH < 2 || DEPTH > 8) begin : g_depth_check
    $error("rast_queue: DEPTH must be 2 to 8, got %0d", DEPTH);
  end

  // package constants this unit depends on
  if (VIEW_MASK_W != TILES) begin : g_view_mask_check
    $error("rast_queue: the view mask has %0d bits, expected one a tile (%0d)", VIEW_MASK_W, TILES);
  end

  // payload
  logic                 push;
  logic [PAYLOAD_W-1:0] head_payload;

  assign push = in_valid && in_ready;

  rast_buffer #(
    .WIDTH (PAYLOAD_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_data   (in_beat[PAYLOAD_W-1:0]),
    .pop         (pop),
    .head_enable (1'b1),
    .head_data   (head_payload),
    .count       (),
    .filled      ()
  );

  // control fields, entry 0 at the head
  // occupied_q marks the entries in use. Each entry's next value is formed for
  // both pop cases and pop, which arrives late from the issue decision, picks
  // one in the last multiplexer.
  logic [CONTROL_W-1:0] control_in;
  logic [CONTROL_W-1:0] control_q [DEPTH];
  logic [DEPTH-1:0]     occupied_q;
  logic [DEPTH-1:0]     occupied_ahead;
  logic [DEPTH-1:0]     occupied_behind;
  logic [DEPTH-1:0]     kept_slot;
  logic [DEPTH-1:0]     popped_slot;
  logic [DEPTH-1:0]     occupied_kept;
  logic [DEPTH-1:0]     occupied_popped;

  assign control_in = {in_beat[CONFIG_BIT], in_target, in_bind, in_bind_bound};

  always_comb begin
    occupied_ahead  = {occupied_q[DEPTH-2:0], 1'b1};
    occupied_behind = {1'b0, occupied_q[DEPTH-1:1]};
    kept_slot       = ~occupied_q & occupied_ahead;
    popped_slot     = occupied_q & ~occupied_behind;
    occupied_kept   = occupied_q | (kept_slot & {DEPTH{push}});
    occupied_popped = occupied_behind | (popped_slot & {DEPTH{push}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= pop ? occupied_popped : occupied_kept;
    end
  end

  // head entry
  // The entry that moves up comes from entry 1, or from the write port while
  // entry 1 is empty, so the binding table lookup starts from flops and only
  // pop, which arrives late, stands behind it.
  logic [CONTROL_W-1:0] candidate;
  logic [TILES-1:0]     candidate_target;
  logic [TILES-1:0]     candidate_select;

  always_comb begin
    candidate        = occupied_q[1] ? control_q[1] : control_in;
    candidate_target = candidate[2 +: TILES];
    for (int t = 0; t < TILES; t++) begin
      candidate_select[t] = tile_bound[t] && candidate_target[tile_view[t]];
    end
    if (candidate[CONTROL_W-1]) begin
      candidate_select = candidate_target;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !occupied_q[0]) begin
      control_q[0] <= {candidate[CONTROL_W-1], candidate_select, candidate[1:0]};
    end
  end

  // entries behind the head
  for (genvar i = 1; i < DEPTH; i++) begin : g_control
    logic [CONTROL_W-1:0] next_kept;
    logic [CONTROL_W-1:0] next_popped;
    logic [CONTROL_W-1:0] behind;

    if (i == DEPTH - 1) begin : g_last
      assign behind = control_q[i];
    end else begin : g_inner
      assign behind = control_q[i+1];
    end

    always_comb begin
      next_kept   = (push && kept_slot[i]) ? control_in : control_q[i];
      next_popped = (push && popped_slot[i]) ? control_in : behind;
    end

    always_ff @(posedge clk) begin
      control_q[i] <= pop ? next_popped : next_kept;
    end
  end

  // write side
  assign in_ready = !occupied_q[DEPTH-1];

  // head
  always_comb begin
    head_valid               = occupied_q[0];
    head_beat                = '0;
    head_beat[CONFIG_BIT]    = control_q[0][CONTROL_W-1];
    head_beat[PAYLOAD_W-1:0] = head_payload;
    head_select              = control_q[0][2 +: TILES];
    head_bind                = control_q[0][1];
    head_bind_bound          = control_q[0][0];
  end

endmodule
