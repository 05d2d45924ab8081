module tb_top;
  import rast_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = TILE_COLS;
  localparam int VIEWS = 2 ** VIEW_W;

  // clock
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  // ports
  logic                       rst_n;
  logic                       tri_valid;
  logic                       tri_ready;
  logic [BUS_W-1:0]           tri_data;
  logic [CHANNELS-1:0]        cov_valid;
  logic [WORD_W-1:0]          cov_data [CHANNELS];
  logic [CHANNELS-1:0]        cov_credit;
  logic                       cov_link_out;
  logic                       cov_link_in;
  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  rast_top #(
    .STAMP_SAMPLES (16)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_data     (tri_data),
    .cov0_valid   (cov_valid[0]),
    .cov0_data    (cov_data[0]),
    .cov0_credit  (cov_credit[0]),
    .cov1_valid   (cov_valid[1]),
    .cov1_data    (cov_data[1]),
    .cov1_credit  (cov_credit[1]),
    .cov2_valid   (cov_valid[2]),
    .cov2_data    (cov_data[2]),
    .cov2_credit  (cov_credit[2]),
    .cov3_valid   (cov_valid[3]),
    .cov3_data    (cov_data[3]),
    .cov3_credit  (cov_credit[3]),
    .cov_link_out (cov_link_out),
    .cov_link_in  (cov_link_in),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // check bookkeeping
  int    checks;
  int    failures;
  string case_name;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s (t=%0t)", case_name, message, $time);
    end
  endtask

  // packets
  function automatic logic [BUS_W-1:0] triangle(input int serial, input int words,
                                                 input logic [VIEWS-1:0] view_mask);
    logic [BUS_W-1:0] packet;
    packet = '0;
    packet[255:252] = KIND_TRIANGLE;
    packet[23:0]    = 24'(serial);
    packet[29:24]   = 6'(words);
    packet[215:30]  = {6{$urandom()}};
    packet[231:216] = view_mask;
    return packet;
  endfunction

  function automatic logic [BUS_W-1:0] config_write(input int tile, input logic [3:0] number,
                                                     input logic [63:0] data);
    logic [BUS_W-1:0] packet;
    packet = '0;
    packet[255:252] = KIND_CONFIG;
    packet[63:0]    = data;
    packet[67:64]   = number;
    packet[75:72]   = 4'(tile);
    return packet;
  endfunction

  function automatic logic [BUS_W-1:0] bind_write(input int tile, input bit bound,
                                                   input int view, input bit half);
    return config_write(tile, REG_BIND, 64'({half, 4'(view), bound}));
  endfunction

  // reference: binding table, tags and the beats each tile must receive
  bit              bound_ref [TILES];
  logic [3:0]      view_ref  [TILES];
  bit              half_ref  [TILES];
  int              tag_ref;
  logic [IN_W-1:0] beats_expected [TILES][$];
  logic [WORD_W-1:0] words_expected [TILES][$];
  logic [3:0]      tile_view_reg [TILES];
  bit              tile_half_reg [TILES];
  int              last_serial [VIEWS * 2];
  int              words_seen [TILES];
  int              channel_words [CHANNELS];

  task automatic reference_reset();
    for (int t = 0; t < TILES; t++) begin
      bound_ref[t] = 1'b0;
      view_ref[t] = '0;
      half_ref[t] = 1'b0;
      beats_expected[t].delete();
      words_expected[t].delete();
      tile_view_reg[t] = '0;
      tile_half_reg[t] = 1'b0;
    end
    for (int k = 0; k < VIEWS * 2; k++) begin
      last_serial[k] = -1;
    end
    tag_ref = 0;
  endtask

  function automatic logic [IN_W-1:0] config_beat(input logic [3:0] number, input logic [63:0] data);
    logic [IN_W-1:0] beat;
    beat = '0;
    beat[IN_W-1] = 1'b1;
    beat[67:64]  = number;
    beat[63:0]   = data;
    return beat;
  endfunction

  task automatic reference_accept(input logic [BUS_W-1:0] packet);
    logic [3:0] kind;
    logic [3:0] number;
    int tile;
    kind = packet[255:252];
    number = packet[67:64];
    tile = int'(packet[75:72]);
    if (kind == KIND_TRIANGLE) begin
      logic [IN_W-1:0] beat;
      beat = '0;
      beat[215:0] = packet[215:0];
      beat[219:216] = 4'(tag_ref);
      for (int t = 0; t < TILES; t++) begin
        if (bound_ref[t] && packet[216 + view_ref[t]]) begin
          beats_expected[t].push_back(beat);
        end
      end
      tag_ref = (tag_ref + 1) % 16;
    end else if (kind == KIND_CONFIG && number <= REG_VIEW) begin
      beats_expected[tile].push_back(config_beat(number, packet[63:0]));
    end else if (kind == KIND_CONFIG && number == REG_BIND) begin
      bit bound;
      logic [3:0] view;
      bit half;
      bound = packet[0];
      view = packet[4:1];
      half = packet[5];
      for (int t = 0; t < TILES; t++) begin
        if (t != tile && bound && bound_ref[t] && view_ref[t] == view && half_ref[t] == half) begin
          bound_ref[t] = 1'b0;
        end
      end
      bound_ref[tile] = bound;
      view_ref[tile] = view;
      half_ref[tile] = half;
      if (bound) begin
        beats_expected[tile].push_back(config_beat(REG_VIEW, 64'({half, view})));
      end
    end
  endtask

  // triangle bus driver
  logic [BUS_W-1:0] packets [$];
  int               gap_percent;
  int               accepted;
  longint           accept_cycle [int];
  longint           arrival_cycle [int];

  always @(posedge clk) begin
    bit taken;
    if (!rst_n) begin
      tri_valid <= 1'b0;
    end else begin
      taken = tri_valid && tri_ready;
      if (taken) begin
        if (tri_data[255:252] == KIND_TRIANGLE) begin
          accept_cycle[int'(tri_data[23:0])] = cycle;
        end
        reference_accept(tri_data);
        accepted++;
        void'(packets.pop_front());
      end
      if (tri_valid && !taken) begin
        tri_valid <= 1'b1;
      end else if (packets.size() > 0 && $urandom_range(99) >= gap_percent) begin
        tri_valid <= 1'b1;
        tri_data  <= packets[0];
      end else begin
        tri_valid <= 1'b0;
      end
    end
  end

  // tile input monitors, on each tile's gated clock
  for (genvar t = 0; t < TILES; t++) begin : g_tile_monitor
    always @(posedge dut.tile_clk[t]) begin
      if (dut.tile_rst_n[t] && dut.in_valid[t]) begin
        logic [IN_W-1:0] beat;
        beat = dut.in_data[t % TILE_COLS];
        if (beats_expected[t].size() == 0) begin
          check(1'b0, $sformatf("tile %0d received an unexpected beat %h", t, beat));
        end else begin
          logic [IN_W-1:0] expected;
          expected = beats_expected[t].pop_front();
          check(beat == expected, $sformatf("tile %0d beat %h, expected %h", t, beat, expected));
          if (beat[IN_W-1]) begin
            if (beat[67:64] == REG_VIEW) begin
              tile_view_reg[t] = beat[3:0];
              tile_half_reg[t] = beat[4];
            end
          end else begin
            if (!arrival_cycle.exists(int'(beat[23:0]))) begin
              arrival_cycle[int'(beat[23:0])] = cycle;
            end
            for (int i = 0; i < int'(beat[29:24]); i++) begin
              logic [WORD_W-1:0] word;
              word = '0;
              word[15:0]  = 16'(1) << t;
              word[42:32] = beat[10:0];
              word[53:43] = 11'(i);
              word[57:54] = tile_view_reg[t];
              word[59:58] = {1'b0, tile_half_reg[t]};
              word[63:60] = beat[219:216];
              words_expected[t].push_back(word);
            end
          end
        end
      end
    end
  end

  // pixel dispatch, one a channel
  int  dispatch_held [CHANNELS];
  int  dispatch_pending [CHANNELS];
  bit  dispatch_granted [CHANNELS];
  int  return_delay [CHANNELS];
  bit  withhold [CHANNELS];
  int  retire_at [CHANNELS][$];
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The unit resets at the row crossings (each tile's, from its column's
  // broadcast chain) and each merge stage's reset (from the merge chain) must
  // equal the strip copy of ingress in every cycle. They are checked from
  // cycle 12, once the first 16-cycle reset has passed the synchronizer and
  // the distribution (2 + 5 edges).
  localparam int RESET_ALIGN_FROM = 12;

  logic [TILES-1:0] merge_unit_rst_n;

  `define TB_TOP_MERGE_RESETS(COL) \
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_merge_reset_c``COL \
      assign merge_unit_rst_n[TILE_COLS * row + COL] = dut.u_merge_c``COL.unit_rst_n[row]; \
    end

  `TB_TOP_MERGE_RESETS(0)
  `TB_TOP_MERGE_RESETS(1)
  `TB_TOP_MERGE_RESETS(2)
  `TB_TOP_MERGE_RESETS(3)

  `undef TB_TOP_MERGE_RESETS

  always @(posedge clk) begin
    if (cycle >= RESET_ALIGN_FROM) begin
      check(dut.crossing_rst_n == {TILES{dut.ingress_rst_n}},
            $sformatf("reset alignment: crossing resets %b against the strip copy %b",
                      dut.crossing_rst_n, dut.ingress_rst_n));
      check(merge_unit_rst_n == {TILES{dut.ingress_rst_n}},
            $sformatf("reset alignment: merge stage resets %b against the strip copy %b",
                      merge_unit_rst_n, dut.ingress_rst_n));
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_dispatch
    always @(posedge clk) begin
      bit link_seen;
      link_seen = cov_link_out && cov_link_in;

      // words arriving
      if (cov_valid[k]) begin
        logic [WORD_W-1:0] word;
        int tile;
        int key;
        word = cov_data[k];
        check(link_seen, $sformatf("channel %0d sent a word while the link is down", k));
        dispatch_held[k]++;
        check(dispatch_held[k] <= CHANNEL_CREDITS,
              $sformatf("channel %0d overran pixel dispatch (%0d words held)", k, dispatch_held[k]));
        retire_at[k].push_back(cycle + return_delay[k]);
        channel_words[k]++;
        tile = -1;
        for (int t = 0; t < TILES; t++) begin
          if (word[t]) begin
            tile = t;
          end
        end
        if (tile < 0 || word[15:0] != 16'(1) << tile) begin
          check(1'b0, $sformatf("channel %0d word %h names no single tile", k, word));
        end else begin
          check(tile % TILE_COLS == k, $sformatf("tile %0d word on channel %0d", tile, k));
          words_seen[tile]++;
          if (words_expected[tile].size() == 0) begin
            check(1'b0, $sformatf("tile %0d sent an unexpected word %h", tile, word));
          end else begin
            logic [WORD_W-1:0] expected;
            expected = words_expected[tile].pop_front();
            check(word == expected, $sformatf("tile %0d word %h, expected %h", tile, word, expected));
          end
          key = 2 * int'(word[57:54]) + int'(word[58]);
          check(int'(word[42:32]) >= last_serial[key],
                $sformatf("view %0d half %0d: word of triangle %0d after one of triangle %0d",
                          word[57:54], word[58], word[42:32], last_serial[key]));
          last_serial[key] = int'(word[42:32]);
        end
      end

      // entries freed
      while (retire_at[k].size() > 0 && retire_at[k][0] <= cycle) begin
        void'(retire_at[k].pop_front());
        dispatch_held[k]--;
        if (dispatch_granted[k]) begin
          dispatch_pending[k]++;
        end
      end

      // link-up grants its free entries afresh
      if (!link_seen) begin
        dispatch_granted[k] = 1'b0;
        dispatch_pending[k] = 0;
      end else if (!dispatch_granted[k]) begin
        dispatch_granted[k] = 1'b1;
        dispatch_pending[k] = CHANNEL_CREDITS - dispatch_held[k];
      end

      if (dispatch_pending[k] > 0 && !withhold[k]) begin
        cov_credit[k] <= 1'b1;
        dispatch_pending[k]--;
      end else begin
        cov_credit[k] <= 1'b0;
      end
    end
  end

  // helpers
  task automatic set_return_delay(input int delay);
    for (int k = 0; k < CHANNELS; k++) begin
      return_delay[k] = delay;
      withhold[k] = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // 16 cycles of rst_n low, after which pixel dispatch holds the given words
  task automatic block_reset(input int held);
    rst_n <= 1'b0;
    wait_cycles(16);
    reference_reset();
    packets.delete();
    for (int k = 0; k < CHANNELS; k++) begin
      retire_at[k].delete();
      dispatch_held[k] = held;
    end
    rst_n <= 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = (packets.size() > 0) || tri_valid;
      for (int t = 0; t < TILES; t++) begin
        busy |= (beats_expected[t].size() > 0) || (words_expected[t].size() > 0);
      end
    end while (busy && waited < limit);
    check(!busy, $sformatf("traffic still outstanding after %0d cycles", limit));
    for (int t = 0; t < TILES; t++) begin
      if (beats_expected[t].size() > 0 || words_expected[t].size() > 0) begin
        $display("  tile %0d: %0d beats and %0d words outstanding, state %0d",
                 t, beats_expected[t].size(), words_expected[t].size(), dut.u_bind.state[t]);
      end
    end
  endtask

  function automatic int stereo_view(input int tile);
    int row;
    int col;
    row = tile / TILE_COLS;
    col = tile % TILE_COLS;
    return 4 * (col / 2) + row;
  endfunction

  task automatic bind_stereo();
    for (int t = 0; t < TILES; t++) begin
      packets.push_back(bind_write(t, 1'b1, stereo_view(t), (t % TILE_COLS) % 2));
    end
  endtask

  task automatic random_triangles(input int count, input int max_words, inout int serial);
    for (int i = 0; i < count; i++) begin
      logic [VIEWS-1:0] mask;
      mask = VIEWS'($urandom()) & VIEWS'(16'h00ff);
      packets.push_back(triangle(serial, $urandom_range(max_words), mask));
      serial++;
    end
  endtask

  task automatic bind_queue(input logic [BUS_W-1:0] bind_packet, input logic [VIEWS-1:0] mask);
    int start;
    cov_link_in <= 1'b0;
    start = accepted;
    packets.push_back(bind_packet);
    for (int i = 0; i < 10; i++) begin
      packets.push_back(triangle(serial, 3, (i % 2 == 0) ? mask : 16'h00ff));
      serial++;
    end
    wait_cycles(400);
    $display("case %s: %0d of 11 packets taken with the link down, queue occupancy %b",
             case_name, accepted - start, dut.u_queue.occupied_q);
    check(dut.u_queue.occupied_q == '1 && dut.u_queue.head_bind,
          $sformatf("queue occupancy %b behind a waiting BIND, four entries expected", dut.u_queue.occupied_q));
    cov_link_in <= 1'b1;
    wait_drained(4000);
  endtask

  // cases
  int serial;

  initial begin
    int ready_delay;
    int start_words;
    longint start_cycle;
    int window;
    int delivered;
    int share [TILES];

    checks = 0;
    failures = 0;
    serial = 0;
    accepted = 0;
    cycle = 0;
    gap_percent = 0;
    set_return_delay(2);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cov_link_in = 1'b0;
    cov_credit = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      dispatch_held[k] = 0;
      dispatch_pending[k] = 0;
      dispatch_granted[k] = 1'b0;
      channel_words[k] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      words_seen[t] = 0;
    end
    reference_reset();

    // reset length and ports in reset
    case_name = "reset_ports";
    rst_n <= 1'b0;
    wait_cycles(16);
    check(!tri_ready && !cov_link_out && (cov_valid == '0), "tri_ready, cov_link_out or a cov_valid high in reset");
    rst_n <= 1'b1;
    cov_link_in <= 1'b1;
    ready_delay = 0;
    while (!tri_ready && ready_delay < 40) begin
      @(posedge clk);
      ready_delay++;
      check(cov_valid == '0, "cov_valid high before tri_ready");
    end
    $display("case %s: tri_ready rose %0d cycles after rst_n", case_name, ready_delay);
    check(ready_delay >= 8 && ready_delay < 40, $sformatf("tri_ready rose after %0d cycles, expected 8 or more", ready_delay));

    // a BIND in the first cycle of tri_ready
    case_name = "bind_first_cycle";
    packets.push_back(bind_write(5, 1'b1, 3, 1'b1));
    packets.push_back(triangle(serial, 4, 16'h0008));
    serial++;
    wait_drained(400);
    check(bound_ref[5] && dut.u_bind.tile_bound[5], "tile 5 is not bound");

    // register writes wake unbound tiles
    case_name = "config_writes";
    for (int t = 0; t < TILES; t++) begin
      packets.push_back(config_write(t, REG_LENS, 64'(t)));
      packets.push_back(config_write(t, REG_EXTENT, 64'h8080));
    end
    packets.push_back(config_write(2, 4'd7, 64'h1234));
    wait_drained(2000);

    // discarded packets: a triangle for an unbound view still takes a tag
    case_name = "discards";
    packets.push_back(triangle(serial, 3, 16'h0100));
    serial++;
    packets.push_back(BUS_W'(KIND_MARKER) << 252);
    packets.push_back(BUS_W'(4'hf) << 252);
    packets.push_back(config_write(9, 4'd12, 64'h55));
    packets.push_back(triangle(serial, 3, 16'h0008));
    serial++;
    wait_drained(2000);

    // stereo binding and random triangles
    case_name = "stereo_traffic";
    bind_stereo();
    random_triangles(300, 20, serial);
    wait_drained(20000);

    // acceptance to the tile input register, no contention
    case_name = "latency";
    packets.push_back(triangle(serial, 2, 16'h0001));
    wait_drained(500);
    $display("case %s: %0d cycles from acceptance to the tile input register",
             case_name, arrival_cycle[serial] - accept_cycle[serial]);
    check(arrival_cycle[serial] - accept_cycle[serial] <= 7,
          $sformatf("%0d cycles to the tile input register, the plan allows 7", arrival_cycle[serial] - accept_cycle[serial]));
    serial++;

    // unbind one cycle after the last issue, with traffic for the tile
    case_name = "unbind_after_issue";
    packets.push_back(triangle(serial, 30, 16'h0001));
    serial++;
    packets.push_back(bind_write(0, 1'b0, 0, 1'b0));
    packets.push_back(triangle(serial, 5, 16'h0001));
    serial++;
    wait_drained(3000);
    check(!dut.u_bind.tile_bound[0], "tile 0 still bound");

    // View 1 half 1 moves from tile 5 (column 1) to tile 4 (column 0) while
    // channel 1 returns credits after 1000 cycles, so tile 5's last four
    // words still wait in column 1 when tile 5 is asleep. View 0 half 0 then
    // moves to tile 12 in the same column as its last holder, with credits
    // withheld.
    case_name = "view_half_moves";
    return_delay[1] = 1000;
    packets.push_back(triangle(serial, 20, 16'h0002));
    serial++;
    packets.push_back(bind_write(4, 1'b1, stereo_view(5), 1'b1));
    packets.push_back(triangle(serial, 12, 16'h0002));
    serial++;
    wait_drained(8000);
    withhold[0] = 1'b1;
    packets.push_back(triangle(serial, 40, 16'h0001));
    serial++;
    packets.push_back(bind_write(12, 1'b1, 0, 1'b0));
    packets.push_back(triangle(serial, 12, 16'h0001));
    serial++;
    wait_cycles(300);
    withhold[0] = 1'b0;
    wait_drained(8000);
    set_return_delay(2);
    check(dut.u_bind.tile_bound[4] && !dut.u_bind.tile_bound[5], "view 1 half 1 did not move from tile 5 to tile 4");
    check(dut.u_bind.tile_bound[12] && dut.u_bind.tile_view[12] == 0, "view 0 half 0 did not move to tile 12");

    // tile write then a bind of that tile
    case_name = "write_then_bind";
    packets.push_back(config_write(0, REG_SCALE_INNER, 64'h7f007f00));
    packets.push_back(bind_write(0, 1'b1, 0, 1'b0));
    packets.push_back(triangle(serial, 6, 16'h0001));
    serial++;
    wait_drained(3000);
    check(dut.u_bind.tile_bound[0] && !dut.u_bind.tile_bound[12], "view 0 half 0 did not move back to tile 0");

    // random traffic with gaps, binds and slow credit return
    case_name = "mixed_random";
    gap_percent = 30;
    set_return_delay(6);
    bind_stereo();
    for (int i = 0; i < 10; i++) begin
      random_triangles(30, 12, serial);
      packets.push_back(config_write($urandom_range(TILES - 1), REG_LENS, 64'($urandom())));
      if (i % 3 == 2) begin
        int tile;
        tile = $urandom_range(TILES - 1);
        packets.push_back(bind_write(tile, 1'b1, $urandom_range(7), $urandom_range(1)));
      end
    end
    wait_drained(40000);
    gap_percent = 0;
    set_return_delay(2);

    // a lone tile in the north row sends one word a cycle
    case_name = "lone_tile_rate";
    for (int t = 0; t < TILES; t++) begin
      if (t != 12) begin
        packets.push_back(bind_write(t, 1'b0, 0, 1'b0));
      end
    end
    packets.push_back(bind_write(12, 1'b1, 0, 1'b0));
    wait_drained(5000);
    start_words = channel_words[0];
    for (int i = 0; i < 60; i++) begin
      packets.push_back(triangle(serial, 63, 16'h0001));
      serial++;
    end
    wait_cycles(300);
    start_words = channel_words[0];
    start_cycle = cycle;
    wait_cycles(2000);
    window = int'(cycle - start_cycle);
    delivered = channel_words[0] - start_words;
    $display("case %s: %0d words in %0d cycles on channel 0", case_name, delivered, window);
    check(delivered * 100 >= window * 97, $sformatf("lone tile delivered %0d words in %0d cycles", delivered, window));
    wait_drained(8000);

    // four words a cycle with every tile loaded, a quarter to each tile
    case_name = "full_rate";
    bind_stereo();
    wait_drained(5000);
    for (int i = 0; i < 40; i++) begin
      packets.push_back(triangle(serial, 63, 16'h00ff));
      serial++;
    end
    wait_cycles(400);
    for (int t = 0; t < TILES; t++) begin
      share[t] = words_seen[t];
    end
    start_words = channel_words[0] + channel_words[1] + channel_words[2] + channel_words[3];
    start_cycle = cycle;
    wait_cycles(2000);
    window = int'(cycle - start_cycle);
    delivered = channel_words[0] + channel_words[1] + channel_words[2] + channel_words[3] - start_words;
    $display("case %s: %0d words in %0d cycles on four channels", case_name, delivered, window);
    check(delivered * 100 >= window * 4 * 97, $sformatf("block delivered %0d words in %0d cycles", delivered, window));
    for (int t = 0; t < TILES; t++) begin
      share[t] = words_seen[t] - share[t];
      check(share[t] * 100 >= window * 22 && share[t] * 100 <= window * 28,
            $sformatf("tile %0d sent %0d words in %0d cycles, expected a quarter", t, share[t], window));
    end
    wait_drained(40000);

    // pixel dispatch reset alone, with the block idle
    case_name = "dispatch_reset";
    cov_link_in <= 1'b0;
    wait_cycles(3);
    for (int k = 0; k < CHANNELS; k++) begin
      retire_at[k].delete();
      dispatch_held[k] = 0;
    end
    wait_cycles(5);
    check(dut.u_merge_c0.u_stage_r0.down_count == 0, "channel credits not held at 0 with cov_link_in low");
    cov_link_in <= 1'b1;
    wait_cycles(40);
    check(dut.u_merge_c0.u_stage_r0.down_count == 5'(CHANNEL_CREDITS),
          $sformatf("channel 0 holds %0d credits after link-up", dut.u_merge_c0.u_stage_r0.down_count));
    random_triangles(40, 20, serial);
    wait_drained(8000);

    // With the link down a BIND waits at the queue head for its credits,
    // and the queue fills behind it. Tile 3 takes view 1 half 0 from tile 4,
    // then tile 2 is unbound with a triangle of its view right behind.
    case_name = "bind_queue";
    bind_queue(bind_write(3, 1'b1, 1, 1'b0), 16'h0012);
    bind_queue(bind_write(2, 1'b0, 0, 1'b0), 16'h0010);
    bind_stereo();
    random_triangles(20, 10, serial);
    wait_drained(4000);

    // block reset in mid-traffic, then a credit pulse in the first cycle
    case_name = "reset_mid_traffic";
    random_triangles(100, 30, serial);
    wait_cycles(150);
    block_reset(0);
    @(posedge clk);
    force cov_credit = '1;
    @(posedge clk);
    release cov_credit;
    ready_delay = 0;
    while (!tri_ready) begin
      @(posedge clk);
      ready_delay++;
    end
    check(ready_delay >= 7, $sformatf("tri_ready rose %0d cycles after reset", ready_delay));
    wait_cycles(40);
    check(dut.u_merge_c0.u_stage_r0.down_count == 5'(CHANNEL_CREDITS),
          $sformatf("channel 0 holds %0d credits after reset", dut.u_merge_c0.u_stage_r0.down_count));
    serial = 0;
    bind_stereo();
    random_triangles(100, 20, serial);
    wait_drained(20000);

    // A block reset with pixel dispatch holding one word and a credit pulse at
    // every edge up to the one at which cov_link_out rises. The pulses are
    // forced from the falling edges, so the last one meets that edge.
    case_name = "link_rise_pulse";
    block_reset(1);
    @(negedge clk);
    while (!cov_link_out) begin
      force cov_credit = '1;
      @(negedge clk);
    end
    release cov_credit;
    cov_credit = '0;
    wait_cycles(40);
    check(dut.u_merge_c0.u_stage_r0.down_count == 5'(CHANNEL_CREDITS - 1)
          && dut.u_merge_c1.u_stage_r0.down_count == 5'(CHANNEL_CREDITS - 1)
          && dut.u_merge_c2.u_stage_r0.down_count == 5'(CHANNEL_CREDITS - 1)
          && dut.u_merge_c3.u_stage_r0.down_count == 5'(CHANNEL_CREDITS - 1),
          $sformatf("channels hold %0d, %0d, %0d and %0d credits, pixel dispatch has %0d entries free",
                    dut.u_merge_c0.u_stage_r0.down_count, dut.u_merge_c1.u_stage_r0.down_count,
                    dut.u_merge_c2.u_stage_r0.down_count, dut.u_merge_c3.u_stage_r0.down_count,
                    CHANNEL_CREDITS - 1));

    // end
    $display("TB_TOP %s: %0d checks, %0d failures, %0d packets accepted",
             (failures == 0) ? "PASS" : "FAIL", checks, failures, accepted);
    $finish;
  end

  // time-out
  initial begin
    #500000;
    $display("TB_TOP FAIL: time-out");
    $finish;
  end

endmodule
