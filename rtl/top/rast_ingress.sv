// rast_ingress: triangle bus input, packet decode and triangle tag.
// Function: registers tri_valid and tri_data at the pins and drives a registered
// tri_ready. A beat that can't move on waits in a 2-entry skid buffer; tri_ready
// falls early enough that the buffer never overflows. The head beat is decoded
// into a registered tile beat with its target mask: a triangle carries its view
// mask and takes the next tag; a tile register write targets its tile; a BIND
// write targets its tile and carries the VIEW write that ends the bind
// sequence. Every other packet goes on with an empty target mask and leaves the
// queue head in one cycle without an issue, which keeps the decode off the
// queue's write-enable path. The queue turns a triangle's view mask into its
// select mask at the head. The pin register and the skid buffer keep the
// packet class (triangle, tile register write, BIND), decoded at the pin, and
// bits [231:0], the only ones that decode reads.
// Latency: two cycles from the pin register to the queue write with the skid
// buffer empty. Throughput: one beat a cycle.
module rast_ingress
  import rast_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  // triangle bus
  input  logic                          tri_valid,
  output logic                          tri_ready,
  input  logic [BUS_W-1:0]              tri_data,
  // queue write
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [IN_W-1:0]               out_beat,
  output logic [TILES-1:0]              out_target,
  output logic                          out_bind,
  output logic                          out_bind_bound
);

  localparam int COORDS_W = $bits(tri_coords_t);
  localparam int VIEW_MASK_W = 2 ** VIEW_W;
  localparam int VIEW_MASK_LSB = COORDS_W;
  localparam int KIND_LSB = BUS_W - 4;
  localparam int DATA_W = 64;
  localparam int REG_LSB = 64;
  localparam int TILE_LSB = 72;
  localparam int TILE_IDX_W = $clog2(TILES);
  localparam int BEAT_CONFIG_BIT = IN_W - 1;
  localparam int USED_W = VIEW_MASK_LSB + VIEW_MASK_W;
  localparam int FLAGS_W = 3;
  localparam int SKID_W = FLAGS_W + USED_W;
  localparam int SKID_DEPTH = 2;
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);

  // package constants this unit depends on
  if (VIEW_MASK_W != TILES) begin : g_view_mask_check
    $error("rast_ingress: the view mask has %0d bits, expected one a tile (%0d)", VIEW_MASK_W, TILES);
  end
  if (COORDS_W + TAG_W > BEAT_CONFIG_BIT) begin : g_beat_check
    $error("rast_ingress: coordinates and tag need %0d bits of a %0d-bit beat", COORDS_W + TAG_W, IN_W);
  end

  // pin registers
  logic              pin_valid_q;
  logic              ready_seen_q;
  logic [SKID_W-1:0] pin_data;
  logic              pin_beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q  <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      pin_valid_q  <= tri_valid;
      ready_seen_q <= tri_ready;
    end
  end

  // packet class, decoded ahead of the pin registers in two halves
  // The kind and the register number stand 210 um apart on the south edge
  // (run p19t: -125.3 ps from tri_data[253] through the joined decode), so
  // each half is decoded and registered at its own pins. The halves meet in
  // one gate behind the registers, which keeps the class nearly off the
  // target and beat paths.
  logic [3:0]        pin_kind;
  logic [3:0]        pin_reg_number;
  logic              pin_triangle_q;
  logic              pin_config_q;
  logic              pin_reg_view_q;
  logic              pin_reg_bind_q;
  logic [USED_W-1:0] pin_used_q;

  always_comb begin
    pin_kind       = tri_data[KIND_LSB +: 4];
    pin_reg_number = tri_data[REG_LSB +: 4];
  end

  always_ff @(posedge clk) begin
    if (tri_ready) begin
      pin_triangle_q <= (pin_kind == KIND_TRIANGLE);
      pin_config_q   <= (pin_kind == KIND_CONFIG);
      pin_reg_view_q <= (pin_reg_number <= REG_VIEW);
      pin_reg_bind_q <= (pin_reg_number == REG_BIND);
      pin_used_q     <= tri_data[USED_W-1:0];
    end
  end

  assign pin_data = {pin_config_q && pin_reg_bind_q, pin_config_q && pin_reg_view_q, pin_triangle_q,
                     pin_used_q};

  assign pin_beat_valid = pin_valid_q && ready_seen_q;

  // skid buffer
  // Two entries in a shift register, entry 0 the head, so the skid head comes
  // straight from flops and its decode starts at the clock edge.
  logic                    skid_push;
  logic                    skid_pop;
  logic [SKID_W-1:0]       skid_head;
  logic [SKID_W-1:0]       skid_tail;
  logic                    skid_head_valid;
  logic                    skid_tail_valid;
  logic [SKID_COUNT_W-1:0] skid_count;
  logic                    skid_empty;
  logic                    skid_head_load;
  logic                    skid_tail_load;
  logic                    skid_kept;

  always_comb begin
    skid_kept      = skid_head_valid && !skid_pop;
    skid_head_load = (skid_push && !skid_kept) || skid_pop;
    skid_tail_load = skid_push && (skid_kept || skid_tail_valid);
    skid_empty     = !skid_head_valid;
    skid_count     = SKID_COUNT_W'(skid_head_valid) + SKID_COUNT_W'(skid_tail_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head_valid <= 1'b0;
      skid_tail_valid <= 1'b0;
    end else begin
      skid_head_valid <= skid_push || skid_kept || skid_tail_valid;
      skid_tail_valid <= skid_tail_load || (skid_tail_valid && !skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_head_load) begin
      skid_head <= skid_tail_valid ? skid_tail : pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_tail_load) begin
      skid_tail <= pin_data;
    end
  end

  // misuse
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && skid_tail_valid && !skid_pop))
        else $error("rast_ingress: skid buffer overflow");
    end
  end

  // head beat
  logic head_valid;
  logic head_taken;

  always_comb begin
    head_valid = !skid_empty || pin_beat_valid;
    skid_pop   = head_taken && !skid_empty;
    skid_push  = pin_beat_valid && !(skid_empty && head_taken);
  end

  // ready
  // tri_ready is set for the next cycle assuming a beat arrives in this one, so
  // the skid buffer holds the beat in the pin register and the one after it.
  logic [SKID_COUNT_W:0] skid_count_next;
  logic                  ready_next;

  always_comb begin
    skid_count_next = (SKID_COUNT_W + 1)'(skid_count)
                    + (SKID_COUNT_W + 1)'(skid_push)
                    - (SKID_COUNT_W + 1)'(skid_pop);
    ready_next      = (skid_count_next + (SKID_COUNT_W + 1)'(tri_ready)) <= (SKID_COUNT_W + 1)'(1);
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tri_ready <= 1'b0;
    end else begin
      tri_ready <= ready_next;
    end
  end

  // decode of the pin register and of the skid head
  // Both sources are decoded in parallel and the skid count picks one result
  // at the end, which keeps the count off the decode logic.
  localparam int SOURCE_PIN = 0;
  localparam int SOURCE_SKID = 1;

  logic [TAG_W-1:0]  tag_q;
  logic [SKID_W-1:0] source_used [2];
  logic [IN_W-1:0]   source_beat [2];
  logic [TILES-1:0]  source_target [2];
  logic [1:0]        source_triangle;
  logic [1:0]        source_bind;
  logic [1:0]        source_bind_bound;

  assign source_used[SOURCE_PIN]  = pin_data;
  assign source_used[SOURCE_SKID] = skid_head;

  for (genvar source = 0; source < 2; source++) begin : g_decode
    logic [USED_W-1:0]      head;
    logic [VIEW_MASK_W-1:0] view_mask;
    logic [3:0]             reg_number;
    logic [TILE_IDX_W-1:0]  tile_index;
    logic                   is_triangle;
    logic                   is_tile_write;
    logic                   is_bind;
    logic [TILES-1:0]       tile_onehot;

    always_comb begin
      head                = source_used[source][USED_W-1:0];
      view_mask           = head[VIEW_MASK_LSB +: VIEW_MASK_W];
      reg_number          = head[REG_LSB +: 4];
      tile_index          = head[TILE_LSB +: TILE_IDX_W];
      is_triangle         = source_used[source][USED_W];
      is_tile_write       = source_used[source][USED_W+1];
      is_bind             = source_used[source][USED_W+2];
      tile_onehot         = TILES'(1) << tile_index;
    end

    // tile beat
    always_comb begin
      source_beat[source]   = '0;
      source_target[source] = (is_tile_write || is_bind) ? tile_onehot : '0;
      if (is_triangle) begin
        source_beat[source][COORDS_W-1:0]      = head[COORDS_W-1:0];
        source_beat[source][COORDS_W +: TAG_W] = tag_q;
        source_target[source]                  = view_mask;
      end else if (is_bind) begin
        source_beat[source][BEAT_CONFIG_BIT]   = 1'b1;
        source_beat[source][REG_LSB +: 4]      = REG_VIEW;
        source_beat[source][VIEW_W:0]          = head[VIEW_W+1:1];
      end else begin
        source_beat[source][BEAT_CONFIG_BIT]   = 1'b1;
        source_beat[source][REG_LSB +: 4]      = reg_number;
        source_beat[source][DATA_W-1:0]        = head[DATA_W-1:0];
      end
      source_triangle[source]   = is_triangle;
      source_bind[source]       = is_bind;
      source_bind_bound[source] = head[0];
    end
  end

  // source choice: the skid head while the skid buffer holds a beat
  logic [IN_W-1:0]  beat;
  logic [TILES-1:0] target;
  logic             is_triangle;
  logic             is_bind;
  logic             bind_bound;

  always_comb begin
    beat        = skid_empty ? source_beat[SOURCE_PIN] : source_beat[SOURCE_SKID];
    target      = skid_empty ? source_target[SOURCE_PIN] : source_target[SOURCE_SKID];
    is_triangle = skid_empty ? source_triangle[SOURCE_PIN] : source_triangle[SOURCE_SKID];
    is_bind     = skid_empty ? source_bind[SOURCE_PIN] : source_bind[SOURCE_SKID];
    bind_bound  = skid_empty ? source_bind_bound[SOURCE_PIN] : source_bind_bound[SOURCE_SKID];
  end

  // decode register
  logic advance;

  always_comb begin
    advance    = !out_valid || out_ready;
    head_taken = head_valid && advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= head_taken;
    end
  end

  // the decode register loads whenever it may advance, taken or not, so its
  // enable comes from the queue's flops; out_valid qualifies the contents
  always_ff @(posedge clk) begin
    if (advance) begin
      out_beat       <= beat;
      out_target     <= target;
      out_bind       <= is_bind;
      out_bind_bound <= bind_bound;
    end
  end

  // triangle tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else if (head_taken && is_triangle) begin
      tag_q <= tag_q + 1'b1;
    end
  end

endmodule
