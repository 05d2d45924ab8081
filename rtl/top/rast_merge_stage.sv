// rast_merge_stage: the 2:1 merge stage of one column at one row crossing.
// Function: joins the words of the tile of its row with the stream from the
// stage to the north. Each input has its own buffer: the tile's holds
// TILE_CREDITS words and returns a tile_credit pulse for each word it sends,
// the north one holds NORTH_DEPTH words and returns north_credit pulses. A
// word is sent only against a credit of the downstream buffer or channel,
// which holds DOWN_DEPTH words. The count starts full after reset, or at 0
// when DOWN_GRANTED is set and the downstream grants its credits as pulses.
// down_hold clears the count, holds it at 0 and stops every send. A word in
// the output register while down_hold is high is not taken downstream, so it
// waits there and goes first after the hold. Weighted round robin: after each
// tile word the north input may send NORTH_WEIGHT words before the tile is
// preferred again, and an input with nothing to send passes its turn on. With
// weights 1, 2 and 3 from north to south each of a column's four tiles gets a
// quarter under full load, and a lone tile sends one word a cycle.
// Mask bits STAMP_SAMPLES to 31 of a coverage word are zero, so the buffers
// do not store them and the output drives them low.
// Reset: the stage holds its crossing's hop of the column's reset chain
// (u_rst_hop): chain_in_n comes from the stage to the south, or from the
// top's reset distribution at row 0, chain_out_n goes to the stage to the
// north, and the stage's own reset (unit_rst_n, also given out for the
// column's registers near the stage) waits RESET_WAITS cycles more, so that
// every stage of the column leaves reset in the same cycle.
// Latency: one cycle from a buffer head to the output register; chain_in_n to
// the stage's reset 1 + RESET_WAITS cycles. Throughput: one word a cycle.
module rast_merge_stage
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 16,
  parameter int NORTH_WEIGHT = 1,
  parameter int NORTH_DEPTH = 4,
  parameter int DOWN_DEPTH = 4,
  parameter bit DOWN_GRANTED = 1'b0,
  parameter int RESET_WAITS = 0
) (
  input  logic              clk,
  // reset chain
  input  logic              chain_in_n,
  output logic              chain_out_n,
  output logic              unit_rst_n,
  // tile input
  input  logic              tile_valid,
  input  logic [WORD_W-1:0] tile_data,
  output logic              tile_credit,
  // north input
  input  logic              north_valid,
  input  logic [WORD_W-1:0] north_data,
  output logic              north_credit,
  // output
  output logic              out_valid,
  output logic [WORD_W-1:0] out_data,
  input  logic              down_credit,
  input  logic              down_hold,
  output logic [$clog2(CHANNEL_CREDITS+1)-1:0] down_count,
  // no word held
  output logic              empty
);

  localparam int DOWN_W = $clog2(CHANNEL_CREDITS + 1);
  localparam int RUN_W = 2;
  localparam int STORED_W = WORD_W - MASK_FIELD_W + STAMP_SAMPLES;
  localparam logic [DOWN_W-1:0] DOWN_FULL = DOWN_W'(DOWN_DEPTH);
  localparam logic [DOWN_W-1:0] DOWN_START = DOWN_GRANTED ? '0 : DOWN_FULL;

  // parameter range
  if (STAMP_SAMPLES != 8 && STAMP_SAMPLES != 16 && STAMP_SAMPLES != 32) begin : g_stamp_check
    $error("rast_merge_stage: STAMP_SAMPLES must be 8, 16 or 32, got %0d", STAMP_SAMPLES);
  end
  if (NORTH_WEIGHT < 0 || NORTH_WEIGHT > 3) begin : g_weight_check
    $error("rast_merge_stage: NORTH_WEIGHT must be 0 to 3, got %0d", NORTH_WEIGHT);
  end
  if (NORTH_DEPTH < 2 || NORTH_DEPTH > 16) begin : g_depth_check
    $error("rast_merge_stage: NORTH_DEPTH must be 2 to 16, got %0d", NORTH_DEPTH);
  end
  if (DOWN_DEPTH < 2 || DOWN_DEPTH > CHANNEL_CREDITS) begin : g_down_check
    $error("rast_merge_stage: DOWN_DEPTH must be 2 to %0d, got %0d", CHANNEL_CREDITS, DOWN_DEPTH);
  end
  if (RESET_WAITS < 0 || RESET_WAITS > 7) begin : g_waits_check
    $error("rast_merge_stage: RESET_WAITS must be 0 to 7, got %0d", RESET_WAITS);
  end

  // reset
  logic rst_n;

  assign unit_rst_n = rst_n;

  rast_rst_hop #(
    .WAITS (RESET_WAITS)
  ) u_rst_hop (
    .clk        (clk),
    .chain_in_n (chain_in_n),
    .hop_n      (chain_out_n),
    .unit_rst_n (rst_n)
  );

  // stored word
  logic [STORED_W-1:0] tile_stored;
  logic [STORED_W-1:0] north_stored;

  logic [STORED_W-1:0] out_stored_q;

  if (STAMP_SAMPLES < MASK_FIELD_W) begin : g_pack
    assign tile_stored  = {tile_data[WORD_W-1:MASK_FIELD_W], tile_data[STAMP_SAMPLES-1:0]};
    assign north_stored = {north_data[WORD_W-1:MASK_FIELD_W], north_data[STAMP_SAMPLES-1:0]};
    assign out_data     = {out_stored_q[STORED_W-1:STAMP_SAMPLES],
                           (MASK_FIELD_W - STAMP_SAMPLES)'(0),
                           out_stored_q[STAMP_SAMPLES-1:0]};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(tile_valid && tile_data[MASK_FIELD_W-1:STAMP_SAMPLES] != '0))
          else $error("rast_merge_stage: coverage word with mask bits set above STAMP_SAMPLES - 1");
      end
    end
  end else begin : g_full
    assign tile_stored  = tile_data;
    assign north_stored = north_data;
    assign out_data     = out_stored_q;
  end

  // tile buffer
  logic                    tile_pop;
  logic [STORED_W-1:0]     tile_head;
  logic                    tile_ready;

  rast_buffer #(
    .WIDTH (STORED_W),
    .DEPTH (TILE_CREDITS)
  ) u_tile_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (tile_valid),
    .push_data   (tile_stored),
    .pop         (tile_pop),
    .head_enable (tile_pop),
    .head_data   (tile_head),
    .count       (),
    .filled      (tile_ready)
  );

  // north buffer
  logic                north_pop;
  logic [STORED_W-1:0] north_head;
  logic              north_ready;

  if (NORTH_WEIGHT > 0) begin : g_north
    rast_buffer #(
      .WIDTH (STORED_W),
      .DEPTH (NORTH_DEPTH)
    ) u_north_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (north_valid),
      .push_data   (north_stored),
      .pop         (north_pop),
      .head_enable (north_pop),
      .head_data   (north_head),
      .count       (),
      .filled      (north_ready)
    );
  end else begin : g_no_north
    assign north_head  = '0;
    assign north_ready = 1'b0;
  end

  // weighted round robin
  logic [RUN_W-1:0] north_run_q;
  logic             credit_held;
  logic             out_waiting;
  logic             prefer_north;
  logic             send;
  logic             pop;
  logic             send_north;

  always_comb begin
    prefer_north = (north_run_q < RUN_W'(NORTH_WEIGHT));
    send         = credit_held && !down_hold && (out_waiting || tile_ready || north_ready);
    pop          = send && !out_waiting;
    send_north   = pop && north_ready && (prefer_north || !tile_ready);
    north_pop    = send_north;
    tile_pop     = pop && !send_north;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_run_q <= '0;
    end else if (tile_pop) begin
      north_run_q <= '0;
    end else if (send_north && prefer_north) begin
      north_run_q <= north_run_q + 1'b1;
    end
  end

  // downstream credits
  // credit_held (count above zero) has its own flop; a send with a credit
  // returned leaves the count, and so credit_held, as it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_count  <= DOWN_START;
      credit_held <= (DOWN_START != '0);
    end else if (down_hold) begin
      down_count  <= '0;
      credit_held <= 1'b0;
    end else if (send && !down_credit) begin
      down_count  <= down_count - 1'b1;
      credit_held <= (down_count > DOWN_W'(1));
    end else if (down_credit && !send) begin
      down_count  <= down_count + 1'b1;
      credit_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !down_hold) begin
      assert (!(down_credit && !send && down_count == DOWN_FULL))
        else $error("rast_merge_stage: credit returned with all %0d credits held", DOWN_DEPTH);
    end
  end

  // word held over a hold
  // The channel register drops the word sent at the edge at which down_hold
  // rises, so that word stays in the output register and is sent again first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_waiting <= 1'b0;
    end else if (out_valid && down_hold) begin
      out_waiting <= 1'b1;
    end else if (send) begin
      out_waiting <= 1'b0;
    end
  end

  // output and credit return registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      tile_credit  <= 1'b0;
      north_credit <= 1'b0;
    end else begin
      out_valid    <= send;
      tile_credit  <= tile_pop;
      north_credit <= north_pop;
    end
  end

  // each head is zero unless it is popped, so their OR is the sent word
  always_ff @(posedge clk) begin
    if (pop) begin
      out_stored_q <= north_head | tile_head;
    end
  end

  assign empty = !tile_ready && !north_ready && !out_valid && !out_waiting;

endmodule
