module tb_walk;
  import rast_pkg::*;

  parameter int STAMP_SAMPLES = 16;

  localparam int MAX_TRIANGLES = 4096;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_CASES = 64;
  localparam int KIND_RATE = 1;
  localparam int KIND_INTERVAL = 2;
  localparam int KIND_LATENCY = 3;
  localparam int INTERVAL_FIRST = 7;
  localparam int INTERVAL_LAST = 39;
  localparam int INTERVAL_BOUND = 8;
  localparam int INTERVAL_STAMPS = 4;
  localparam int DRAIN_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int RESET_CYCLES = 16;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic res_valid = 1'b0;
  logic res_ready;
  setup_result_t res;
  logic word_valid;
  logic word_ready;
  logic [63:0] word;
  logic region_busy;
  logic stamp_busy;

  logic              head_valid;
  logic [2:0][EVAL_W-1:0] head_value;
  logic [15:0]       head_regions;
  logic [15:0]       head_scales;
  logic [4:0]        head_x;
  logic [4:0]        head_y;
  logic              head_parity;
  logic              next_valid;
  logic [15:0]       next_regions;
  logic [15:0]       next_scales;
  logic              next_parity;
  logic              head_pop;
  logic              set_valid;
  logic [2:0][EDGE_W-1:0] set_a;
  logic [2:0][EDGE_W+1:0] set_a3;
  logic [2:0][EDGE_W+2:0] set_a5;
  logic [2:0][EDGE_W+2:0] set_a7;
  logic [2:0][EDGE_W-1:0] set_b;
  logic [2:0][EDGE_W+1:0] set_b3;
  logic [2:0][EDGE_W:0]   set_g;
  logic [2:0]        set_a_pos;
  logic [2:0]        set_b_pos;
  logic [TAG_W-1:0]  set_tag;
  logic [VIEW_W-1:0] set_view;
  logic              set_take;

  rast_region #(
    .STAMP_SAMPLES (STAMP_SAMPLES)
  ) u_region (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res          (res),
    .head_valid   (head_valid),
    .head_value   (head_value),
    .head_regions (head_regions),
    .head_scales  (head_scales),
    .head_x       (head_x),
    .head_y       (head_y),
    .head_parity  (head_parity),
    .next_valid   (next_valid),
    .next_regions (next_regions),
    .next_scales  (next_scales),
    .next_parity  (next_parity),
    .head_pop     (head_pop),
    .set_valid    (set_valid),
    .set_a        (set_a),
    .set_a3       (set_a3),
    .set_a5       (set_a5),
    .set_a7       (set_a7),
    .set_b        (set_b),
    .set_b3       (set_b3),
    .set_g        (set_g),
    .set_a_pos    (set_a_pos),
    .set_b_pos    (set_b_pos),
    .set_tag      (set_tag),
    .set_view     (set_view),
    .set_take     (set_take),
    .busy         (region_busy)
  );

  rast_stamp #(
    .STAMP_SAMPLES (STAMP_SAMPLES)
  ) u_stamp (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_value   (head_value),
    .head_regions (head_regions),
    .head_scales  (head_scales),
    .head_x       (head_x),
    .head_y       (head_y),
    .head_parity  (head_parity),
    .next_valid   (next_valid),
    .next_regions (next_regions),
    .next_scales  (next_scales),
    .next_parity  (next_parity),
    .head_pop     (head_pop),
    .set_valid    (set_valid),
    .set_a        (set_a),
    .set_a3       (set_a3),
    .set_a5       (set_a5),
    .set_a7       (set_a7),
    .set_b        (set_b),
    .set_b3       (set_b3),
    .set_g        (set_g),
    .set_a_pos    (set_a_pos),
    .set_b_pos    (set_b_pos),
    .set_tag      (set_tag),
    .set_view     (set_view),
    .set_take     (set_take),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word         (word),
    .busy         (stamp_busy)
  );

  // cases
  setup_result_t tri_res [MAX_TRIANGLES];
  int            tri_gap [MAX_TRIANGLES];
  int            tri_case [MAX_TRIANGLES];
  int            tri_words [MAX_TRIANGLES];
  int            tri_stamps [MAX_TRIANGLES];
  int            tri_first_word [MAX_TRIANGLES];
  logic [63:0]   expected [MAX_WORDS];
  string         case_name [MAX_CASES];
  int            case_kind [MAX_CASES];
  int            triangles = 0;
  int            words_expected = 0;
  int            cases = 0;

  function automatic void read_cases(input string path);
    int    file;
    int    count;
    string record;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_walk: cannot open %s", path);
    end
    forever begin
      count = $fscanf(file, "%s", record);
      if (count != 1) begin
        $fatal(1, "tb_walk: %s ends without an E record", path);
      end
      if (record == "E") begin
        break;
      end else if (record == "C") begin
        count = $fscanf(file, "%s %h", case_name[cases], case_kind[cases]);
        if (count != 2) begin
          $fatal(1, "tb_walk: bad case record in %s", path);
        end
        cases++;
      end else if (record == "T") begin
        read_triangle(file, path);
      end else if (record == "W") begin
        count = $fscanf(file, "%h", expected[words_expected]);
        if (count != 1) begin
          $fatal(1, "tb_walk: bad word record in %s", path);
        end
        words_expected++;
      end else begin
        $fatal(1, "tb_walk: unknown record %s in %s", record, path);
      end
    end
    $fclose(file);
  endfunction

  function automatic void read_triangle(input int file, input string path);
    int               count;
    logic [EVAL_W-1:0] field [31];
    setup_result_t    value;
    for (int i = 0; i < 31; i++) begin
      count = $fscanf(file, "%h", field[i]);
      if (count != 1) begin
        $fatal(1, "tb_walk: bad triangle record %0d in %s", triangles, path);
      end
    end
    value = '0;
    for (int e = 0; e < 3; e++) begin
      value.edges[e].a = field[2 + 3 * e][EDGE_W-1:0];
      value.edges[e].b = field[3 + 3 * e][EDGE_W-1:0];
      value.edges[e].c = field[4 + 3 * e];
    end
    value.tag       = field[1][TAG_W-1:0];
    value.cfg.ext_x = field[11][EXT_W-1:0];
    value.cfg.ext_y = field[12][EXT_W-1:0];
    value.cfg.neg_x = field[13][0];
    value.cfg.neg_y = field[14][0];
    value.cfg.inner = '{x0: field[15][6:0], x1: field[16][6:0], y0: field[17][6:0], y1: field[18][6:0]};
    value.cfg.outer = '{x0: field[19][6:0], x1: field[20][6:0], y0: field[21][6:0], y1: field[22][6:0]};
    value.cfg.view  = field[23][VIEW_W-1:0];
    value.cfg.half  = field[24][0];
    value.window    = '{x_low: field[27][EXT_W-1:0], x_high: field[28][EXT_W-1:0],
                        y_low: field[29][EXT_W-1:0], y_high: field[30][EXT_W-1:0]};
    tri_res[triangles]        = value;
    tri_gap[triangles]        = int'(field[0]);
    tri_case[triangles]       = cases - 1;
    tri_words[triangles]      = int'(field[25]);
    tri_stamps[triangles]     = int'(field[26]);
    tri_first_word[triangles] = words_expected;
    triangles++;
  endfunction

  // clock, reset, stalls
  int cycle = 0;
  int stall_percent = 0;
  int latency_bound = 7;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    word_ready <= ($urandom_range(99) >= stall_percent);
  end

  // driver
  int offered = 0;
  int accepted = 0;
  int gap_left = 0;
  int accept_cycle [MAX_TRIANGLES];

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid && res_ready) begin
        accept_cycle[accepted] = cycle;
        accepted++;
        res_valid <= 1'b0;
        if (offered < triangles) begin
          gap_left = tri_gap[offered];
        end
      end
      if (!res_valid || res_ready) begin
        if (offered < triangles && gap_left == 0) begin
          res       <= tri_res[offered];
          res_valid <= 1'b1;
          offered++;
        end else if (gap_left > 0) begin
          gap_left--;
        end
      end
    end
  end

  // words in order
  int words_seen = 0;

  always @(posedge clk) begin
    if (rst_n && word_valid && word_ready) begin
      if (words_seen >= words_expected) begin
        $error("tb_walk: extra word %016h after %0d words", word, words_seen);
        errors++;
      end else if (word !== expected[words_seen]) begin
        $error("tb_walk: case %s word %0d is %016h, model %016h",
               case_name[case_of_word(words_seen)], words_seen, word, expected[words_seen]);
        errors++;
      end
      words_seen++;
    end
  end

  function automatic int case_of_word(input int index);
    for (int t = triangles - 1; t >= 0; t--) begin
      if (tri_first_word[t] <= index && tri_words[t] > 0) begin
        return tri_case[t];
      end
    end
    return 0;
  endfunction

  // stamps tested, grouped by triangle in walk order
  int stamp_triangle = 0;
  int stamp_count [MAX_TRIANGLES];
  int case_first_stamp [MAX_CASES];
  int case_last_stamp [MAX_CASES];
  int case_stamps [MAX_CASES];
  int stamps_seen = 0;

  always @(posedge clk) begin
    if (rst_n && u_stamp.stamp_tested) begin
      int c;
      while (stamp_triangle < triangles
             && (tri_stamps[stamp_triangle] == stamp_count[stamp_triangle]
                 || u_stamp.rows_tag != tri_res[stamp_triangle].tag)) begin
        stamp_triangle++;
      end
      if (stamp_triangle >= triangles) begin
        $error("tb_walk: stamp of tag %0d tested after the last triangle", u_stamp.rows_tag);
        errors++;
      end else begin
        stamp_count[stamp_triangle]++;
        c = tri_case[stamp_triangle];
        if (case_stamps[c] == 0) begin
          case_first_stamp[c] = cycle;
        end
        case_last_stamp[c] = cycle;
        case_stamps[c]++;
      end
      stamps_seen++;
    end
  end

  // latency to the first level-3 test
  int latency [MAX_TRIANGLES];

  always @(posedge clk) begin
    if (rst_n && u_region.first_region_test) begin
      latency[accepted - 1] = cycle - accept_cycle[accepted - 1];
    end
  end

  // checks at the end
  task automatic check_end();
    int total_stamps;
    for (int t = 0; t < triangles; t++) begin
      if (stamp_count[t] != tri_stamps[t]) begin
        $error("tb_walk: case %s triangle %0d tested %0d stamps, model %0d",
               case_name[tri_case[t]], t, stamp_count[t], tri_stamps[t]);
        errors++;
      end
    end
    if (words_seen != words_expected) begin
      $error("tb_walk: %0d words seen, model %0d", words_seen, words_expected);
      errors++;
    end
    total_stamps = 0;
    for (int t = 0; t < triangles; t++) begin
      total_stamps += tri_stamps[t];
    end
    if (stamps_seen != total_stamps) begin
      $error("tb_walk: %0d stamps tested, model %0d", stamps_seen, total_stamps);
      errors++;
    end
    if (stall_percent == 0) begin
      check_figures();
    end
  endtask

  function automatic int interval_stamps(input int first);
    int most;
    most = 0;
    for (int t = first; t <= first + INTERVAL_LAST; t++) begin
      most = (tri_stamps[t] > most) ? tri_stamps[t] : most;
    end
    return most;
  endfunction

  // figures, judged only without stalls
  task automatic check_figures();
    int first;
    int span;
    for (int c = 0; c < cases; c++) begin
      if (case_kind[c] == KIND_RATE) begin
        span = case_last_stamp[c] - case_first_stamp[c] + 1;
        $display("FIGURE walk_rate_bubbles %0d", span - case_stamps[c]);
        if (span != case_stamps[c]) begin
          $error("tb_walk: case %s tested %0d stamps in %0d cycles", case_name[c],
                 case_stamps[c], span);
          errors++;
        end
      end else if (case_kind[c] == KIND_INTERVAL) begin
        first = 0;
        while (tri_case[first] != c) begin
          first++;
        end
        span = accept_cycle[first + INTERVAL_LAST] - accept_cycle[first + INTERVAL_FIRST];
        $display("FIGURE walk_setup_interval %0d",
                 (span + INTERVAL_LAST - INTERVAL_FIRST - 1) / (INTERVAL_LAST - INTERVAL_FIRST));
        // The bound holds for triangles of at most 4 stamps. With 8-sample
        // stamps a scale-2 region has 8, and the figure is only reported.
        if (interval_stamps(first) <= INTERVAL_STAMPS
            && span > INTERVAL_BOUND * (INTERVAL_LAST - INTERVAL_FIRST)) begin
          $error("tb_walk: case %s accepts 32 triangles in %0d cycles", case_name[c], span);
          errors++;
        end
      end else if (case_kind[c] == KIND_LATENCY) begin
        for (int t = 0; t < triangles; t++) begin
          if (tri_case[t] == c) begin
            $display("FIGURE walk_latency_%0d %0d", t, latency[t]);
            if (latency[t] == 0 || latency[t] > latency_bound) begin
              $error("tb_walk: case %s triangle %0d first region test after %0d cycles",
                     case_name[c], t, latency[t]);
              errors++;
            end
          end
        end
      end
    end
  endtask

  // run
  initial begin
    string path;
    int    seed;
    int    idle;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "tb_walk: +cases=FILE is required");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("latency=%d", latency_bound));
    read_cases(path);
    for (int t = 0; t < triangles; t++) begin
      stamp_count[t] = 0;
      latency[t] = 0;
    end
    for (int c = 0; c < cases; c++) begin
      case_stamps[c] = 0;
    end
    gap_left = (triangles > 0) ? tri_gap[0] : 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    idle = 0;
    while (idle < DRAIN_CYCLES) begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        $error("tb_walk: watchdog after %0d cycles, %0d of %0d triangles accepted",
               cycle, accepted, triangles);
        errors++;
        break;
      end
      if (accepted == triangles && !region_busy && !stamp_busy) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    check_end();
    $display("tb_walk: %0d samples, %0d triangles, %0d words, %0d stamps, %0d cycles",
             STAMP_SAMPLES, triangles, words_seen, stamps_seen, cycle);
    if (errors == 0) begin
      $display("tb_walk: PASS");
    end else begin
      $display("tb_walk: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
