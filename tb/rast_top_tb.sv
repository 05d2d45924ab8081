`timescale 1ns / 1ps

module rast_top_tb;
  import rast_pkg::*;

  // vector files
  localparam int SCRIPT_LINES = 4096;
  localparam int EXPECT_LINES = 32768;
  localparam int OWNER_LINES = 4096;
  localparam int WINDOWS = 64;
  localparam int PHASES = 16;
  localparam int CASES = 64;
  localparam int VIEW_HALVES = 32;
  localparam int CHANNELS = TILE_COLS;
  localparam int PHASE_END = 255;
  localparam int PHASE_UNLOADED = 254;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_CREDIT = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_LINK = 8'h06;
  localparam logic [7:0] OP_FULL = 8'h07;
  localparam logic [7:0] OP_CASE = 8'h08;
  localparam logic [7:0] OP_FIGURES = 8'h09;
  localparam logic [7:0] OP_HELD = 8'h0a;
  localparam logic [7:0] OP_RISE = 8'h0b;
  localparam logic [7:0] OP_UNLOADED = 8'hff;

  // expected word flags
  localparam int FLAG_MARKER_START = 0;
  localparam int FLAG_MARKER_END = 1;
  localparam int FLAG_LOAD = 2;
  localparam int FLAG_RATE = 3;

  // the specification's reset figures
  localparam int RESET_CYCLES = 16;
  localparam int READY_HOLD_CYCLES = 8;

  // Outputs are judged from the 8th cycle of rst_n low, because the reset
  // passes the synchronizer and the distribution pipeline before it reaches
  // them.
  localparam int RESET_SETTLE_CYCLES = 8;

  // Bench limits. A run may take ten times its longest vectors, and a wait
  // fails after 3,000 cycles with no transfer and no word, longer than any
  // walk in the vectors. The 200 cycles after the last expected word exceed
  // the merge path and a credit loop, so a late extra word is seen.
  localparam int RUN_CYCLES = 60000;
  localparam int STALL_CYCLES = 3000;
  localparam int LINK_UP_CYCLES = 64;
  localparam int TAIL_CYCLES = 200;

  // a mismatch is looked up this far ahead in the stream to tell a lost word
  localparam int LOST_SEARCH_WORDS = 64;

  // A merge stage that makes a word wait sends the winner one cycle ahead of
  // it, so a marker word with no other word in the 4 cycles before it and
  // credits in hand did not wait.
  localparam int MARKER_GAP_CYCLES = 4;

  // each tile of a busy column gets a fair share of the channel, less the
  // round-robin phase at the two ends of the window
  localparam int SHARE_SLACK_WORDS = 8;

  // window of the workload figures, from the specification
  localparam int FIGURE_WINDOW_CYCLES = 2000;

  // the requirements' tile setup interval
  localparam int SETUP_INTERVAL_CYCLES = 8;
  localparam int INTERVAL_FIRST_WORD = 8;
  localparam int INTERVAL_LAST_WORD = 40;

  // ports
  logic                 clk;
  logic                 rst_n;
  logic                 tri_valid;
  logic                 tri_ready;
  logic [BUS_W-1:0]     tri_data;
  logic [CHANNELS-1:0]  cov_valid;
  logic [WORD_W-1:0]    cov_data [CHANNELS];
  logic [CHANNELS-1:0]  cov_credit;
  logic                 cov_link_out;
  logic                 cov_link_in;
  logic                 scan_en;
  logic                 test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  rast_top dut (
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

  // vectors
  logic [287:0] script [SCRIPT_LINES];
  logic [87:0]  expect_line [EXPECT_LINES];
  logic [39:0]  owner_line [OWNER_LINES];
  logic [35:0]  tested_line [WINDOWS];
  logic [255:0] case_name [CASES];

  int tile_first [PHASES][TILES];
  int tile_count [PHASES][TILES];
  int owner_first [PHASES][VIEW_HALVES];
  int owner_count [PHASES][VIEW_HALVES];
  int arrival [EXPECT_LINES];
  int expect_total;
  int window_total;

  // marker windows as the bench measured them
  int window_span [WINDOWS];
  int window_case [WINDOWS];

  // run state
  string test_name;
  string cases_dir;
  real   period_ns;
  int    cycle;
  int    current_case;
  bit    armed;
  bit    failed;
  bit    figures_requested;
  bit    deferred;
  int    deferred_case;
  string deferred_text;
  int    phase;
  int    reset_low_cycles;
  int    since_release;
  bit    rst_seen;
  bit    link_seen;
  int    last_progress_cycle;

  // stream state of the current phase
  int delivered [TILES];
  int segment [VIEW_HALVES];
  int segment_words [VIEW_HALVES];

  // pixel dispatch
  int entry_cycle [CHANNELS][CHANNEL_CREDITS];
  int entry_head [CHANNELS];
  int used [CHANNELS];
  int pending [CHANNELS];
  int granted [CHANNELS];
  int keep [CHANNELS];
  int credit_delay [CHANNELS];
  bit pulse_driven [CHANNELS];
  int last_word_cycle [CHANNELS];
  int last_starved_cycle [CHANNELS];
  bit link_previous;
  bit link_in_before;
  bit link_in_earlier;
  bit dispatch_reset;
  bit stray_pulses;

  // failure report

  function automatic string case_text(int index);
    string text;
    text = "";
    if (index < 0 || index >= CASES) begin
      return "bench";
    end
    for (int i = 31; i >= 0; i--) begin
      if (case_name[index][8*i +: 8] != 8'h00) begin
        text = $sformatf("%s%c", text, case_name[index][8*i +: 8]);
      end
    end
    if (text == "") begin
      return "bench";
    end
    return text;
  endfunction

  function automatic void fail(int case_index, string what);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", case_text(case_index), what, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // a failure of a measured figure waits until the figures are printed
  function automatic void fail_later(int case_index, string what);
    if (!deferred) begin
      deferred_case = case_index;
      deferred_text = what;
    end
    deferred = 1'b1;
  endfunction

  // expected line fields

  function automatic int line_case(int index);
    return int'(expect_line[index][87:80]);
  endfunction

  function automatic int line_phase(int index);
    return int'(expect_line[index][79:72]);
  endfunction

  function automatic int line_tile(int index);
    return int'(expect_line[index][71:68]);
  endfunction

  function automatic bit line_flag(int index, int flag);
    return expect_line[index][64 + flag];
  endfunction

  function automatic logic [WORD_W-1:0] line_word(int index);
    return expect_line[index][63:0];
  endfunction

  // vector loading

  function automatic void load_vectors();
    string stem;
    stem = {cases_dir, "/", test_name};

    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script[i] = {OP_UNLOADED, 280'b0};
    end
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_line[i] = {8'h00, 8'(PHASE_UNLOADED), 72'b0};
      arrival[i] = -1;
    end
    for (int i = 0; i < OWNER_LINES; i++) begin
      owner_line[i] = {8'(PHASE_UNLOADED), 32'b0};
    end
    for (int i = 0; i < WINDOWS; i++) begin
      tested_line[i] = '1;
    end
    for (int i = 0; i < CASES; i++) begin
      case_name[i] = '0;
    end

    $readmemh({stem, ".script.hex"}, script);
    $readmemh({stem, ".expect.hex"}, expect_line);
    $readmemh({stem, ".owner.hex"}, owner_line);
    $readmemh({stem, ".tested.hex"}, tested_line);

    check_script(stem);
    index_expect(stem);
    index_owners(stem);
    window_total = 0;
    while (window_total < WINDOWS && tested_line[window_total] != '1) begin
      window_total++;
    end
  endfunction

  function automatic int window_tile(int window);
    return int'(tested_line[window][35:32]);
  endfunction

  function automatic int window_stamps(int window);
    return int'(tested_line[window][31:0]);
  endfunction

  function automatic void check_script(string stem);
    bit ended;
    ended = 1'b0;
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      if (script[i][287:280] == OP_UNLOADED) begin
        break;
      end
      if (script[i][287:280] == OP_END) begin
        ended = 1'b1;
        break;
      end
      if (script[i][287:280] == OP_CASE) begin
        if (int'(script[i][279:256]) >= CASES) begin
          fail(-1, $sformatf("vectors: %s.script.hex line %0d names case %0d", stem, i, int'(script[i][279:256])));
        end
        case_name[int'(script[i][279:256])] = script[i][255:0];
      end
    end
    if (!ended) begin
      fail(-1, $sformatf("vectors: %s.script.hex missing or has no END line", stem));
    end
  endfunction

  function automatic void index_expect(string stem);
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < TILES; t++) begin
        tile_first[p][t] = 0;
        tile_count[p][t] = 0;
      end
    end
    expect_total = -1;
    for (int i = 0; i < EXPECT_LINES; i++) begin
      if (line_phase(i) == PHASE_END) begin
        expect_total = i;
        break;
      end
      if (line_phase(i) == PHASE_UNLOADED) begin
        break;
      end
      if (line_phase(i) >= PHASES) begin
        fail(-1, $sformatf("vectors: %s.expect.hex line %0d has phase %0d", stem, i, line_phase(i)));
      end
      if (tile_count[line_phase(i)][line_tile(i)] == 0) begin
        tile_first[line_phase(i)][line_tile(i)] = i;
      end
      tile_count[line_phase(i)][line_tile(i)]++;
    end
    if (expect_total < 0) begin
      fail(-1, $sformatf("vectors: %s.expect.hex missing, cut short or longer than %0d lines", stem, EXPECT_LINES));
    end
  endfunction

  function automatic void index_owners(string stem);
    bit ended;
    int p;
    int view_half;
    ended = 1'b0;
    for (int q = 0; q < PHASES; q++) begin
      for (int v = 0; v < VIEW_HALVES; v++) begin
        owner_first[q][v] = 0;
        owner_count[q][v] = 0;
      end
    end
    for (int i = 0; i < OWNER_LINES; i++) begin
      p = int'(owner_line[i][39:32]);
      if (p == PHASE_END) begin
        ended = 1'b1;
        break;
      end
      if (p == PHASE_UNLOADED) begin
        break;
      end
      if (p >= PHASES) begin
        fail(-1, $sformatf("vectors: %s.owner.hex line %0d has phase %0d", stem, i, p));
      end
      view_half = 2 * int'(owner_line[i][31:28]) + int'(owner_line[i][24]);
      if (owner_count[p][view_half] == 0) begin
        owner_first[p][view_half] = i;
      end
      owner_count[p][view_half]++;
    end
    if (!ended) begin
      fail(-1, $sformatf("vectors: %s.owner.hex missing, cut short or longer than %0d lines", stem, OWNER_LINES));
    end
  endfunction

  function automatic int owner_tile(int index);
    return int'(owner_line[index][23:20]);
  endfunction

  function automatic int owner_words(int index);
    return int'(owner_line[index][19:0]);
  endfunction

  // stream state

  function automatic void start_phase();
    phase++;
    if (phase >= PHASES) begin
      fail(current_case, $sformatf("more than %0d resets", PHASES - 1));
    end
    for (int t = 0; t < TILES; t++) begin
      delivered[t] = 0;
    end
    for (int v = 0; v < VIEW_HALVES; v++) begin
      segment[v] = 0;
      segment_words[v] = 0;
    end
  endfunction

  function automatic int stream_index(int tile);
    return tile_first[phase][tile] + delivered[tile];
  endfunction

  // split a channel word to its tile and compare

  function automatic void take_word(int channel, logic [WORD_W-1:0] word);
    int view;
    int half;
    int view_half;
    int first;
    int owner;
    int tile;
    int index;
    view = int'(word[57:54]);
    half = int'({word[36] ^ word[47]});
    view_half = 2 * view + half;
    first = owner_first[phase][view_half];

    // owner of the view-half now
    while (segment[view_half] < owner_count[phase][view_half]
           && segment_words[view_half] == owner_words(first + segment[view_half])) begin
      segment[view_half]++;
      segment_words[view_half] = 0;
    end
    if (segment[view_half] >= owner_count[phase][view_half]) begin
      fail(current_case, $sformatf("channel %0d: extra word %h, view %0d half %0d has no word left in this phase",
                                   channel, word, view, half));
    end
    owner = first + segment[view_half];
    tile = owner_tile(owner);

    // channel and per-pixel order
    if (tile % CHANNELS != channel) begin
      for (int s = segment[view_half] + 1; s < owner_count[phase][view_half]; s++) begin
        if (owner_tile(first + s) % CHANNELS == channel) begin
          fail(line_case(stream_index(tile)),
               $sformatf("per-pixel order: word %h of tile %0d (view %0d half %0d) came before %0d words of tile %0d",
                         word, owner_tile(first + s), view, half,
                         owner_words(owner) - segment_words[view_half], tile));
        end
      end
      fail(line_case(stream_index(tile)),
           $sformatf("word %h for view %0d half %0d on channel %0d, but tile %0d owns it on channel %0d",
                     word, view, half, channel, tile, tile % CHANNELS));
    end

    // in-order compare with the tile's stream
    index = stream_index(tile);
    if (line_word(index) != word) begin
      check_overtake(view_half, tile, word);
      for (int ahead = 1; ahead < LOST_SEARCH_WORDS; ahead++) begin
        if (delivered[tile] + ahead < tile_count[phase][tile] && line_word(index + ahead) == word) begin
          fail(line_case(index), $sformatf("tile %0d word %0d: expected %h got its word %0d; words lost or out of order",
                                           tile, delivered[tile], line_word(index), delivered[tile] + ahead));
        end
      end
      fail(line_case(index), $sformatf("tile %0d word %0d: expected %h got %h",
                                       tile, delivered[tile], line_word(index), word));
    end

    arrival[index] = cycle;
    delivered[tile]++;
    segment_words[view_half]++;
    if (line_flag(index, FLAG_MARKER_START) || line_flag(index, FLAG_MARKER_END)) begin
      check_marker(channel, tile, index);
    end
  endfunction

  // a word of a later owner of the view-half, ahead of the current owner's
  function automatic void check_overtake(int view_half, int tile, logic [WORD_W-1:0] word);
    int first;
    int later;
    first = owner_first[phase][view_half];
    for (int s = segment[view_half] + 1; s < owner_count[phase][view_half]; s++) begin
      later = owner_tile(first + s);
      if (delivered[later] < tile_count[phase][later] && line_word(stream_index(later)) == word) begin
        fail(line_case(stream_index(tile)),
             $sformatf("per-pixel order: word %h of tile %0d (view %0d half %0d) came before %0d words of tile %0d",
                       word, later, view_half / 2, view_half % 2,
                       owner_words(first + segment[view_half]) - segment_words[view_half], tile));
      end
    end
  endfunction

  function automatic void check_marker(int channel, int tile, int index);
    if (cycle - last_word_cycle[channel] <= MARKER_GAP_CYCLES) begin
      fail(line_case(index), $sformatf("marker word of tile %0d may have waited: channel %0d carried a word %0d cycles before",
                                       tile, channel, cycle - last_word_cycle[channel]));
    end
    if (cycle - last_starved_cycle[channel] <= MARKER_GAP_CYCLES) begin
      fail(line_case(index), $sformatf("marker word of tile %0d may have waited: channel %0d had no credit %0d cycles before",
                                       tile, channel, cycle - last_starved_cycle[channel]));
    end
  endfunction

  // clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // reset, link and output checks

  function automatic void check_reset();
    if (!rst_n) begin
      reset_low_cycles++;
      since_release = 0;
      rst_seen = 1'b1;
      if (reset_low_cycles >= RESET_SETTLE_CYCLES) begin
        armed = 1'b1;
        if (tri_ready) begin
          fail(current_case, $sformatf("tri_ready high in cycle %0d of reset", reset_low_cycles));
        end
        if (cov_valid != '0) begin
          fail(current_case, $sformatf("cov_valid %b in cycle %0d of reset", cov_valid, reset_low_cycles));
        end
        if (cov_link_out) begin
          fail(current_case, $sformatf("cov_link_out high in cycle %0d of reset", reset_low_cycles));
        end
      end
      return;
    end
    if (!rst_seen) begin
      return;
    end
    if (since_release == 0) begin
      start_phase();
      link_seen = 1'b0;
    end
    reset_low_cycles = 0;
    since_release++;
    if (since_release <= READY_HOLD_CYCLES && tri_ready) begin
      fail(current_case, $sformatf("tri_ready high %0d cycles after rst_n rose", since_release));
    end
    if (since_release <= READY_HOLD_CYCLES && cov_link_out) begin
      fail(current_case, $sformatf("cov_link_out high %0d cycles after rst_n rose", since_release));
    end
    if (cov_link_out) begin
      link_seen = 1'b1;
    end
    if (since_release == LINK_UP_CYCLES && !link_seen) begin
      fail(current_case, $sformatf("cov_link_out still low %0d cycles after rst_n rose", LINK_UP_CYCLES));
    end
  endfunction

  // a pulse driven now is sampled at a clock edge where the block is in reset
  function automatic bit in_reset_window();
    if (!rst_n) begin
      return reset_low_cycles >= RESET_SETTLE_CYCLES - 1;
    end
    return since_release < READY_HOLD_CYCLES;
  endfunction

  // pixel dispatch and channel monitor

  always @(posedge clk) begin
    bit link;
    cycle = cycle + 1;
    check_reset();
    if (tri_valid && tri_ready && rst_n) begin
      last_progress_cycle = cycle;
    end
    link = cov_link_out && cov_link_in;

    for (int k = 0; k < CHANNELS; k++) begin
      // Word against a credit. The block registers cov_link_in at its pin and
      // drives each word on the value that it registered an edge earlier, so
      // cov_link_in of two edges before counts here.
      if (armed && cov_valid[k]) begin
        if (!cov_link_out || !link_in_earlier) begin
          fail(current_case, $sformatf("channel %0d: word %h while the link is down", k, cov_data[k]));
        end
        if (granted[k] == 0) begin
          fail(current_case, $sformatf("channel %0d: word %h without a credit; pixel dispatch holds %0d words",
                                       k, cov_data[k], used[k]));
        end
        granted[k]--;
        entry_cycle[k][(entry_head[k] + used[k]) % CHANNEL_CREDITS] = cycle;
        used[k]++;
        take_word(k, cov_data[k]);
        last_word_cycle[k] = cycle;
        last_progress_cycle = cycle;
      end

      // credit pulse that the block took at this edge
      if (pulse_driven[k] && link) begin
        granted[k]++;
      end

      // Link-up grants the free entries afresh. Credits granted before the
      // link fell stay good for the word seen at the next edge, which the
      // block launched before it saw the fall.
      if (!link) begin
        pending[k] = 0;
        if (!link_previous) begin
          granted[k] = 0;
        end
      end else if (!link_previous) begin
        pending[k] = CHANNEL_CREDITS - used[k];
        granted[k] = 0;
      end

      // entries leave pixel dispatch after the credit delay
      if (used[k] > keep[k] && entry_cycle[k][entry_head[k]] + credit_delay[k] <= cycle + 1) begin
        entry_head[k] = (entry_head[k] + 1) % CHANNEL_CREDITS;
        used[k]--;
        if (link) begin
          pending[k]++;
        end
      end

      // One pulse a cycle. Stray pulses fall where the outputs are judged to
      // be in reset and in the cycles before tri_ready may rise, where the
      // block must ignore them.
      pulse_driven[k] = 1'b0;
      cov_credit[k] <= 1'b0;
      if (link && pending[k] > 0) begin
        pending[k]--;
        pulse_driven[k] = 1'b1;
        cov_credit[k] <= 1'b1;
      end else if (stray_pulses && in_reset_window()) begin
        cov_credit[k] <= 1'b1;
      end

      // credits granted before stay good for one edge, see above
      if (dispatch_reset) begin
        used[k] = 0;
        pending[k] = 0;
        entry_head[k] = 0;
        pulse_driven[k] = 1'b0;
        cov_credit[k] <= 1'b0;
      end

      if (granted[k] == 0) begin
        last_starved_cycle[k] = cycle;
      end
    end

    link_previous = link;
    link_in_earlier = link_in_before;
    link_in_before = cov_link_in;
    cov_link_in <= !dispatch_reset;
  end

  // watchdog

  always @(posedge clk) begin
    if (cycle >= RUN_CYCLES) begin
      fail(current_case, $sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
    end
  end

  // script driver

  // The driver works on the falling edge, so what it sees there is what the
  // next rising edge samples, and what it drives is stable around that edge.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  // cycles with no transfer and no word since a wait began
  function automatic int quiet_cycles(int start);
    if (last_progress_cycle > start) begin
      return cycle - last_progress_cycle;
    end
    return cycle - start;
  endfunction

  task automatic send(logic [23:0] idle_cycles, logic [BUS_W-1:0] packet);
    int start;
    repeat (int'(idle_cycles)) begin
      next_cycle();
    end
    tri_valid = 1'b1;
    tri_data = packet;
    start = cycle;
    while (!(tri_ready && rst_n)) begin
      next_cycle();
      if (quiet_cycles(start) > STALL_CYCLES) begin
        fail(current_case, $sformatf("watchdog: tri_ready low and no word for %0d cycles", STALL_CYCLES));
      end
    end
    next_cycle();
    tri_valid = 1'b0;
  endtask

  function automatic string short_tiles(logic [255:0] counts);
    string text;
    text = "";
    for (int t = 0; t < TILES; t++) begin
      if (delivered[t] < int'(counts[16*t +: 16])) begin
        text = $sformatf("%s tile %0d has %0d of %0d;", text, t, delivered[t], int'(counts[16*t +: 16]));
      end
    end
    return text;
  endfunction

  task automatic sync(logic [255:0] counts);
    bit done;
    int start;
    start = cycle;
    do begin
      done = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        if (delivered[t] < int'(counts[16*t +: 16])) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        next_cycle();
        if (quiet_cycles(start) > STALL_CYCLES) begin
          fail(current_case, $sformatf("words missing after %0d quiet cycles:%s", STALL_CYCLES, short_tiles(counts)));
        end
      end
    end while (!done);
  endtask

  task automatic wait_full(logic [23:0] argument);
    int mask;
    int target;
    int quiet;
    int start;
    bit done;
    mask = int'(argument[3:0]);
    target = int'(argument[8:4]);
    quiet = int'(argument[23:12]);
    start = cycle;
    do begin
      done = 1'b1;
      for (int k = 0; k < CHANNELS; k++) begin
        if (mask[k] && used[k] != target) begin
          done = 1'b0;
          if (cycle - start > quiet && cycle - last_word_cycle[k] > quiet) begin
            fail(current_case, $sformatf("channel %0d: pixel dispatch holds %0d words, %0d expected; no word for %0d cycles",
                                         k, used[k], target, quiet));
          end
        end
      end
      if (!done) begin
        next_cycle();
      end
    end while (!done);
  endtask

  task automatic set_credit(logic [23:0] argument);
    for (int k = 0; k < CHANNELS; k++) begin
      if (argument[k]) begin
        keep[k] = int'(argument[8:4]);
        credit_delay[k] = int'(argument[23:12]);
      end
    end
  endtask

  task automatic block_reset(logic [23:0] argument);
    rst_n = 1'b0;
    tri_valid = 1'b0;
    stray_pulses = argument[17];
    dispatch_reset = argument[16];
    repeat (int'(argument[15:0])) begin
      next_cycle();
    end
    rst_n = 1'b1;
    dispatch_reset = 1'b0;
  endtask

  task automatic link_reset(logic [23:0] argument);
    stray_pulses = 1'b0;
    dispatch_reset = 1'b1;
    repeat (int'(argument[15:0])) begin
      next_cycle();
    end
    dispatch_reset = 1'b0;
  endtask

  // Pixel dispatch holds cov_link_in low while the SEND lines after line are
  // offered back to back, so a BIND among them waits at the queue head for
  // its credits. At least [11:8] of the [7:0] packets must be taken in the
  // [23:12] cycles before the link returns; the rest follow it.
  task automatic held_link(inout int line, input logic [23:0] argument);
    int count;
    int minimum;
    int hold;
    int taken;
    int start;
    count = int'(argument[7:0]);
    minimum = int'(argument[11:8]);
    hold = int'(argument[23:12]);
    for (int i = line + 1; i <= line + count; i++) begin
      if (script[i][287:280] != OP_SEND) begin
        fail(-1, $sformatf("vectors: script line %0d is not one of the %0d packets of a held link", i, count));
      end
    end

    stray_pulses = 1'b0;
    dispatch_reset = 1'b1;
    taken = 0;
    start = cycle;
    while (taken < count || dispatch_reset) begin
      tri_valid = (taken < count);
      if (taken < count) begin
        tri_data = script[line + 1 + taken][255:0];
        if (tri_ready && rst_n) begin
          taken++;
        end
      end
      next_cycle();

      if (dispatch_reset && cycle - start >= hold) begin
        $display("held link: %0d of %0d packets taken in %0d cycles", taken, count, hold);
        if (taken < minimum) begin
          fail(current_case, $sformatf("held link: tri_ready low with %0d of %0d packets taken in %0d cycles, at least %0d expected",
                                       taken, count, hold, minimum));
        end
        dispatch_reset = 1'b0;
        start = cycle;
      end
      if (!dispatch_reset && quiet_cycles(start) > STALL_CYCLES) begin
        fail(current_case, $sformatf("watchdog: tri_ready low and no word for %0d cycles", STALL_CYCLES));
      end
    end
    tri_valid = 1'b0;
    line += count;
  endtask

  // A reset of the block alone, then a pulse on every credit pin at each edge
  // up to and including the one at which cov_link_out rises. Each pulse is
  // driven at the falling edge from the cov_link_out that the next rising edge
  // sees, so the last one lands on that edge in whichever cycle it comes.
  task automatic rise_pulses(logic [23:0] argument);
    block_reset({8'h00, argument[15:0]});
    while (!cov_link_out) begin
      cov_credit = '1;
      next_cycle();
    end
  endtask

  task automatic run_script();
    logic [7:0] op;
    logic [23:0] argument;
    logic [BUS_W-1:0] payload;
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      op = script[i][287:280];
      argument = script[i][279:256];
      payload = script[i][255:0];
      case (op)
        OP_END: begin
          return;
        end
        OP_SEND: begin
          send(argument, payload);
        end
        OP_IDLE: begin
          repeat (int'(argument)) begin
            next_cycle();
          end
        end
        OP_SYNC: begin
          sync(payload);
        end
        OP_CREDIT: begin
          set_credit(argument);
        end
        OP_RESET: begin
          block_reset(argument);
        end
        OP_LINK: begin
          link_reset(argument);
        end
        OP_FULL: begin
          wait_full(argument);
        end
        OP_CASE: begin
          current_case = int'(argument);
        end
        OP_FIGURES: begin
          figures_requested = 1'b1;
        end
        OP_HELD: begin
          held_link(i, argument);
        end
        OP_RISE: begin
          rise_pulses(argument);
        end
        default: begin
          fail(current_case, $sformatf("vectors: script line %0d has operation %h", i, op));
        end
      endcase
    end
  endtask

  // end of run

  task automatic finish_phase();
    logic [255:0] counts;
    counts = '0;
    for (int t = 0; t < TILES; t++) begin
      counts[16*t +: 16] = 16'(tile_count[phase][t]);
    end
    sync(counts);
    repeat (TAIL_CYCLES) begin
      next_cycle();
    end
  endtask

  function automatic void check_rates();
    int group_start;
    int words;
    for (int i = 0; i < expect_total; i++) begin
      if (!line_flag(i, FLAG_RATE)) begin
        continue;
      end
      if (i == 0 || !line_flag(i - 1, FLAG_RATE) || line_tile(i - 1) != line_tile(i)
          || line_case(i - 1) != line_case(i) || line_phase(i - 1) != line_phase(i)) begin
        group_start = i;
      end
      if (i + 1 < expect_total && line_flag(i + 1, FLAG_RATE) && line_tile(i + 1) == line_tile(i)
          && line_case(i + 1) == line_case(i) && line_phase(i + 1) == line_phase(i)) begin
        continue;
      end
      words = i - group_start + 1;
      if (arrival[group_start] < 0 || arrival[i] < 0) begin
        fail(line_case(i), $sformatf("tile %0d: rate words not delivered", line_tile(i)));
      end
      $display("tile %0d: %0d words in %0d cycles", line_tile(i), words, arrival[i] - arrival[group_start] + 1);
      if (arrival[i] - arrival[group_start] != words - 1) begin
        fail(line_case(i), $sformatf("tile %0d: %0d words took %0d cycles, one word a cycle expected",
                                     line_tile(i), words, arrival[i] - arrival[group_start] + 1));
      end
    end
  endfunction

  function automatic void check_shares();
    int first [TILES];
    int last [TILES];
    int count [TILES];
    int window_start;
    int window_end;
    int total;
    int tiles;
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < TILES; t++) begin
        first[t] = -1;
        last[t] = -1;
        count[t] = 0;
      end
      for (int i = 0; i < expect_total; i++) begin
        if (line_phase(i) == p && line_flag(i, FLAG_LOAD) && arrival[i] >= 0) begin
          if (first[line_tile(i)] < 0 || arrival[i] < first[line_tile(i)]) begin
            first[line_tile(i)] = arrival[i];
          end
          if (arrival[i] > last[line_tile(i)]) begin
            last[line_tile(i)] = arrival[i];
          end
        end
      end
      for (int k = 0; k < CHANNELS; k++) begin
        window_start = -1;
        window_end = RUN_CYCLES;
        tiles = 0;
        for (int t = k; t < TILES; t += CHANNELS) begin
          if (first[t] >= 0) begin
            tiles++;
            window_start = (first[t] > window_start) ? first[t] : window_start;
            window_end = (last[t] < window_end) ? last[t] : window_end;
          end
        end
        if (tiles < 2) begin
          continue;
        end
        if (window_start > window_end) begin
          fail(-1, $sformatf("channel %0d: under load one tile finished before another began", k));
        end
        total = 0;
        for (int i = 0; i < expect_total; i++) begin
          if (line_phase(i) == p && line_flag(i, FLAG_LOAD) && line_tile(i) % CHANNELS == k
              && arrival[i] >= window_start && arrival[i] <= window_end) begin
            count[line_tile(i)]++;
            total++;
          end
        end
        for (int t = k; t < TILES; t += CHANNELS) begin
          if (first[t] >= 0 && count[t] < total / tiles - SHARE_SLACK_WORDS) begin
            fail(-1, $sformatf("channel %0d: tile %0d got %0d of %0d words under load, a fair share is %0d",
                               k, t, count[t], total, total / tiles));
          end
        end
      end
    end
  endfunction

  // Stamps tested between a tile's two marker words. A marker is the first
  // stamp of its walk and the vectors keep the tile's stamp tester busy from
  // one marker to the next, one stamp a cycle, so the cycles between the two
  // marker words equal the stamps that the model tests in between, exactly.
  // A descent that admits a region too many or too few moves the second
  // marker, though no coverage word changes, and so does any wait of the
  // stamp tester, such as a tile held up behind another tile of its
  // broadcast. A tile may have several windows, each from a start marker to
  // the next end marker and listed in NAME.tested.hex in the order of the
  // expected words. Every window prints its line, and the run fails after
  // the last on the first window that differs.
  function automatic void check_tested();
    int start_index [TILES];
    int window;
    int tile;
    int span;
    int differing;
    int first_case;
    string first_text;
    string text;
    differing = 0;
    first_case = -1;
    first_text = "";
    window = 0;
    for (int t = 0; t < TILES; t++) begin
      start_index[t] = -1;
    end
    for (int i = 0; i < expect_total; i++) begin
      tile = line_tile(i);
      if (line_flag(i, FLAG_MARKER_START)) begin
        if (start_index[tile] >= 0) begin
          fail(-1, $sformatf("vectors: tile %0d has two start markers in a row", tile));
        end
        start_index[tile] = i;
      end
      if (!line_flag(i, FLAG_MARKER_END)) begin
        continue;
      end
      if (start_index[tile] < 0) begin
        fail(-1, $sformatf("vectors: tile %0d has an end marker with no start marker", tile));
      end
      if (window >= window_total || window_tile(window) != tile) begin
        fail(-1, $sformatf("vectors: marker window %0d of tile %0d has no line in the tested stamps file", window, tile));
      end
      if (arrival[start_index[tile]] < 0 || arrival[i] < 0) begin
        fail(line_case(i), $sformatf("tile %0d: marker words not delivered", tile));
      end
      span = arrival[i] - arrival[start_index[tile]];
      window_span[window] = span;
      window_case[window] = line_case(i);
      text = $sformatf("tile %0d: %0d cycles between its marker words, the model tests %0d stamps",
                       tile, span, window_stamps(window));
      if (span == window_stamps(window)) begin
        $display("%s: %s", case_text(line_case(i)), text);
      end else begin
        $display("%s: %s; differs", case_text(line_case(i)), text);
        if (differing == 0) begin
          first_case = line_case(i);
          first_text = text;
        end
        differing++;
      end
      start_index[tile] = -1;
      window++;
    end
    for (int t = 0; t < TILES; t++) begin
      if (start_index[t] >= 0) begin
        fail(-1, $sformatf("vectors: tile %0d has a start marker with no end marker", t));
      end
    end
    if (window != window_total) begin
      fail(-1, $sformatf("vectors: %0d marker windows, the tested stamps file lists %0d", window, window_total));
    end
    if (differing > 0) begin
      fail_later(first_case, $sformatf("%s; the tile tested other stamps than the model or its stamp tester waited (%0d of %0d windows differ)",
                                       first_text, differing, window_total));
    end
  endfunction

  function automatic void print_figures();
    longint tile_worst [TILES];
    longint tested_sum;
    longint rate;
    longint worst;
    int first [CHANNELS];
    int last [CHANNELS];
    int window_start;
    int window_end;
    int window_cycles;
    longint words;

    // Tested stamps from the marker windows. A tile's rate is its slowest
    // window, the block figure sums the tiles and the tile figure is the
    // slowest window of all.
    for (int t = 0; t < TILES; t++) begin
      tile_worst[t] = -1;
    end
    worst = -1;
    for (int w = 0; w < window_total; w++) begin
      if (window_span[w] < FIGURE_WINDOW_CYCLES) begin
        fail(window_case[w], $sformatf("tile %0d: marker window of %0d cycles, at least %0d needed",
                                       window_tile(w), window_span[w], FIGURE_WINDOW_CYCLES));
      end
      rate = (1000 * longint'(window_stamps(w))) / longint'(window_span[w]);
      $display("%s: tile %0d: %0d stamps tested in %0d cycles, %0d per 1000 cycles",
               case_text(window_case[w]), window_tile(w), window_stamps(w), window_span[w], rate);
      if (tile_worst[window_tile(w)] < 0 || rate < tile_worst[window_tile(w)]) begin
        tile_worst[window_tile(w)] = rate;
      end
      worst = (worst < 0 || rate < worst) ? rate : worst;
    end
    tested_sum = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_worst[t] < 0) begin
        fail(-1, $sformatf("tile %0d has no marker window", t));
      end
      tested_sum += tile_worst[t];
    end

    // delivered words while every channel is busy
    for (int k = 0; k < CHANNELS; k++) begin
      first[k] = -1;
      last[k] = -1;
    end
    for (int i = 0; i < expect_total; i++) begin
      if (line_flag(i, FLAG_LOAD) && arrival[i] >= 0) begin
        if (first[line_tile(i) % CHANNELS] < 0 || arrival[i] < first[line_tile(i) % CHANNELS]) begin
          first[line_tile(i) % CHANNELS] = arrival[i];
        end
        if (arrival[i] > last[line_tile(i) % CHANNELS]) begin
          last[line_tile(i) % CHANNELS] = arrival[i];
        end
      end
    end
    window_start = 0;
    window_end = RUN_CYCLES;
    for (int k = 0; k < CHANNELS; k++) begin
      if (first[k] < 0) begin
        fail(-1, $sformatf("channel %0d delivered no word of the delivered-stamps stream", k));
      end
      window_start = (first[k] + 1 > window_start) ? first[k] + 1 : window_start;
      window_end = (last[k] < window_end) ? last[k] : window_end;
    end
    if (window_end - window_start + 1 < FIGURE_WINDOW_CYCLES) begin
      fail(-1, $sformatf("delivered-stamps window of %0d cycles, at least %0d needed",
                         window_end - window_start + 1, FIGURE_WINDOW_CYCLES));
    end
    words = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (line_flag(i, FLAG_LOAD) && arrival[i] >= window_start && arrival[i] <= window_end) begin
        words++;
      end
    end
    window_cycles = window_end - window_start + 1;
    $display("delivered %0d words in %0d cycles", words, window_cycles);
    $display("FIGURE tested_stamps_per_kcycle %0d", tested_sum);
    $display("FIGURE tile_stamps_per_kcycle %0d", worst);
    $display("FIGURE delivered_stamps_per_kcycle %0d", (1000 * words) / longint'(window_cycles));
  endfunction

  // Setup interval of one tile: its words of each case named setup_interval_*
  // come one a triangle, and the stream's interval is the cycles from the 8th
  // to the 40th divided by 32, rounded up (interface specification, Bench
  // figures). The figure is the largest over the streams, and the run fails
  // if that is above the bound.
  function automatic void print_interval();
    string text;
    int count;
    int first;
    int last;
    int interval;
    int worst;
    int worst_case;
    worst = -1;
    worst_case = -1;
    for (int c = 0; c < CASES; c++) begin
      text = case_text(c);
      if (text.len() < 15 || text.substr(0, 14) != "setup_interval_") begin
        continue;
      end
      for (int t = 0; t < TILES; t++) begin
        count = 0;
        first = -1;
        last = -1;
        for (int i = 0; i < expect_total; i++) begin
          if (line_case(i) == c && line_tile(i) == t) begin
            count++;
            if (count == INTERVAL_FIRST_WORD) first = arrival[i];
            if (count == INTERVAL_LAST_WORD) last = arrival[i];
          end
        end
        if (count == 0) begin
          continue;
        end
        if (first < 0 || last < 0) begin
          fail(c, $sformatf("tile %0d: %0d interval words, %0d needed", t, count, INTERVAL_LAST_WORD));
        end
        interval = (last - first + INTERVAL_LAST_WORD - INTERVAL_FIRST_WORD - 1)
                   / (INTERVAL_LAST_WORD - INTERVAL_FIRST_WORD);
        $display("%s: tile %0d: %0d triangles in %0d cycles, interval %0d", text, t,
                 INTERVAL_LAST_WORD - INTERVAL_FIRST_WORD, last - first, interval);
        if (interval > worst) begin
          worst = interval;
          worst_case = c;
        end
      end
    end
    if (worst < 0) begin
      return;
    end
    $display("FIGURE setup_interval_cycles %0d", worst);
    if (worst > SETUP_INTERVAL_CYCLES) begin
      fail_later(worst_case, $sformatf("setup interval of %0d cycles, at most %0d", worst, SETUP_INTERVAL_CYCLES));
    end
  endfunction

  // main sequence

  initial begin
    rst_n = 1'b0;
    tri_valid = 1'b0;
    tri_data = '0;
    cov_credit = '0;
    cov_link_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    current_case = -1;
    armed = 1'b0;
    failed = 1'b0;
    figures_requested = 1'b0;
    deferred = 1'b0;
    deferred_case = -1;
    deferred_text = "";
    phase = -1;
    reset_low_cycles = 0;
    since_release = 0;
    rst_seen = 1'b0;
    link_seen = 1'b0;
    last_progress_cycle = 0;
    link_previous = 1'b0;
    link_in_before = 1'b0;
    link_in_earlier = 1'b0;
    dispatch_reset = 1'b1;
    stray_pulses = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      entry_head[k] = 0;
      used[k] = 0;
      pending[k] = 0;
      granted[k] = 0;
      keep[k] = 0;
      credit_delay[k] = 2;
      pulse_driven[k] = 1'b0;
      last_word_cycle[k] = -RUN_CYCLES;
      last_starved_cycle[k] = -RUN_CYCLES;
      for (int e = 0; e < CHANNEL_CREDITS; e++) begin
        entry_cycle[k][e] = 0;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      delivered[t] = 0;
    end
    for (int v = 0; v < VIEW_HALVES; v++) begin
      segment[v] = 0;
      segment_words[v] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail(-1, "no +test=NAME");
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/top";
    end
    load_vectors();

    // Both sides leave reset together. Rising edges are counted, because a
    // start from random state can give a falling edge at time zero.
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    next_cycle();
    rst_n = 1'b1;
    dispatch_reset = 1'b0;

    run_script();
    finish_phase();
    check_rates();
    check_shares();
    check_tested();
    print_interval();
    if (figures_requested) begin
      print_figures();
    end
    $display("FIGURE cycles %0d", cycle);
    if (deferred) begin
      fail(deferred_case, deferred_text);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
