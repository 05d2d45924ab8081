// rast_tile_out: tile output stage.
// Function: queues coverage words from the stamp tester in an
// OUT_FIFO_DEPTH-entry FIFO and sends each one through the registered
// out_valid/out_data only against a credit. The credit counter starts at
// TILE_CREDITS, one per merge buffer entry, and gains one for each out_credit
// pulse, registered at the boundary.
// Latency: two cycles from word transfer to out_valid with a credit held.
// Throughput: one word a cycle while credits allow.
module rast_tile_out
  import rast_pkg::*;
#(
  parameter int OUT_FIFO_DEPTH = 2,
  parameter logic [WORD_W-1:0] WORD_LIVE = '1
) (
  input  logic              clk,
  input  logic              rst_n,
  // word from the stamp tester
  input  logic              word_valid,
  output logic              word_ready,
  input  logic [WORD_W-1:0] word,
  // tile output port
  output logic              out_valid,
  output logic [WORD_W-1:0] out_data,
  input  logic              out_credit,
  // status
  output logic              busy,
  output logic              credits_home
);

  localparam int COUNT_W = $clog2(OUT_FIFO_DEPTH + 1);
  localparam int CREDIT_W = $clog2(TILE_CREDITS + 1);
  localparam logic [CREDIT_W-1:0] CREDITS_FULL = CREDIT_W'(TILE_CREDITS);
  localparam int LIVE_W = $countones(WORD_LIVE);

  // parameter range
  if (OUT_FIFO_DEPTH < 2 || OUT_FIFO_DEPTH > 8) begin : g_depth_check
    $error("rast_tile_out: OUT_FIFO_DEPTH must be 2 to 8, got %0d", OUT_FIFO_DEPTH);
  end
  if (LIVE_W < 1) begin : g_live_check
    $error("rast_tile_out: WORD_LIVE has no bit set");
  end

  // Only the word's live bits are stored. Bits that a stamp never sets were
  // flops without reset behind the unit's port, whose start value showed at
  // out_data until the first word; the rtl check's random runs of run t11
  // found it in cycle 0.
  function automatic logic [LIVE_W-1:0] live_bits(input logic [WORD_W-1:0] value);
    int index;
    logic [LIVE_W-1:0] bits;
    index = 0;
    bits = '0;
    for (int b = 0; b < WORD_W; b++) begin
      if (WORD_LIVE[b]) begin
        bits[index] = value[b];
        index++;
      end
    end
    return bits;
  endfunction

  function automatic logic [WORD_W-1:0] word_bits(input logic [LIVE_W-1:0] bits);
    int index;
    logic [WORD_W-1:0] value;
    index = 0;
    value = '0;
    for (int b = 0; b < WORD_W; b++) begin
      if (WORD_LIVE[b]) begin
        value[b] = bits[index];
        index++;
      end
    end
    return value;
  endfunction

  // credit input register
  logic out_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit_q <= 1'b0;
    end else begin
      out_credit_q <= out_credit;
    end
  end

  // output fifo
  logic              fifo_push;
  logic              fifo_pop;
  logic [LIVE_W-1:0] fifo_head;
  logic              fifo_empty;
  logic              fifo_full;
  logic [COUNT_W-1:0] fifo_count;

  rast_fifo #(
    .WIDTH (LIVE_W),
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (live_bits(word)),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .count     (fifo_count)
  );

  always_comb begin
    fifo_empty = (fifo_count == '0);
    fifo_full  = (fifo_count == COUNT_W'(OUT_FIFO_DEPTH));
  end

  // send against a credit
  logic [CREDIT_W-1:0] credits;
  logic                send;

  always_comb begin
    word_ready = !fifo_full;
    fifo_push  = word_valid && !fifo_full;
    send       = !fifo_empty && (credits != '0);
    fifo_pop   = send;
  end

  // credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
    end else if (send && !out_credit_q) begin
      credits <= credits - 1'b1;
    end else if (out_credit_q && !send) begin
      credits <= credits + 1'b1;
    end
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
      assert (!(out_credit_q && !send && credits == CREDITS_FULL))
        else $error("rast_tile_out: credit returned with all %0d credits home", TILE_CREDITS);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  logic [LIVE_W-1:0] out_live;

  always_ff @(posedge clk) begin
    if (send) begin
      out_live <= fifo_head;
    end
  end

  always_comb begin
    out_data = word_bits(out_live);
  end

  // status
  always_comb begin
    busy         = !fifo_empty || out_valid;
    credits_home = (credits == CREDITS_FULL);
  end

endmodule
