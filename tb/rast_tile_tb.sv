`timescale 1ns / 1ps

module rast_tile_tb;
  import rast_pkg::*;

  // vector layout
  localparam int OP_W = 8 + 32 + IN_W;
  localparam int EXPECT_W = 16 + WORD_W;
  localparam int NAME_W = 256;
  localparam int MAX_OPS = 2048;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_CASES = 256;
  localparam int MAX_WINDOWS = 24;
  localparam int WINDOW_FIELDS = 4;
  localparam int INFO_COUNT = 5 + WINDOW_FIELDS * MAX_WINDOWS;
  localparam logic [31:0] NO_WORD = 32'hFFFF_FFFF;

  // operation codes
  localparam logic [7:0] OP_CASE = 8'd1;
  localparam logic [7:0] OP_BEAT = 8'd2;
  localparam logic [7:0] OP_GAP = 8'd3;
  localparam logic [7:0] OP_WAIT_WORDS = 8'd4;
  localparam logic [7:0] OP_SLEEP = 8'd5;
  localparam logic [7:0] OP_WAKE = 8'd6;
  localparam logic [7:0] OP_CREDIT = 8'd7;
  localparam logic [7:0] OP_RESET = 8'd8;
  localparam logic [7:0] OP_CHECK_CREDITS = 8'd9;

  // info fields, then per figure window its kind, first word, last word and
  // the stamps the model tests between them
  localparam int INFO_OPS = 0;
  localparam int INFO_WORDS = 1;
  localparam int INFO_WATCHDOG = 2;
  localparam int INFO_WINDOWS = 4;
  localparam int INFO_WINDOW_BASE = 5;
  localparam logic [31:0] WINDOW_RATE = 0;
  localparam logic [31:0] WINDOW_INTERVAL = 1;

  // The bench stands in for the top. Beats and sleep reach the tile
  // BCAST_STAGES + 1 cycles after the issue decision, and in_ready and idle
  // come back RETURN_STAGES cycles late.
  localparam int ISSUE_STAGES = BCAST_STAGES + 1;
  localparam longint IDLE_SETTLE = BCAST_STAGES + 1 + RETURN_STAGES + 2;
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam longint QUIET_CYCLES = 200;
  localparam longint FIGURE_WINDOW_MIN = 2000;
  localparam longint SETUP_TRIANGLES = 32;

  // the longest quiet stretch is the stamp rate filler, about 3,100 cycles
  localparam longint STALL_LIMIT = 6000;

  // idle and in_ready may trail the inputs by this many tile edges
  localparam longint STATUS_LAG = 2;

  // edge counts saturate well above every threshold they are checked against
  localparam longint EDGE_COUNT_LIMIT = 64;

  typedef enum logic [1:0] {
    POWER_RUN,
    POWER_DRAIN,
    POWER_ASLEEP,
    POWER_WAKE
  } power_state_t;

  // clock
  real period_ns = 0.943;
  real high_ns = 0.471;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // tile clock gated through a latch, as in the top
  logic gate_enable = 1'b1;
  logic gate_open;
  logic tile_clk;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign tile_clk = clk & gate_open;

  // device under test
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [IN_W-1:0] in_data = '0;
  logic out_valid;
  logic [WORD_W-1:0] out_data;
  logic out_credit = 1'b0;
  logic sleep = 1'b0;
  logic idle;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  rast_tile dut (
    .clk       (tile_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_credit(out_credit),
    .sleep     (sleep),
    .idle      (idle),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // vectors
  logic [OP_W-1:0] ops [MAX_OPS];
  logic [EXPECT_W-1:0] expected [MAX_WORDS];
  logic [NAME_W-1:0] case_names [MAX_CASES];
  logic [31:0] info [INFO_COUNT];
  string test_name = "";
  int op_count = 0;
  int word_count = 0;
  int watchdog = 0;

  // sequencer
  int op_index = 0;
  bit op_started = 1'b0;
  longint op_deadline = 0;
  int case_id = 0;
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit finishing = 1'b0;
  longint finish_cycle = 0;

  // broadcast path, entry 0 the issue register
  logic pipe_valid [ISSUE_STAGES];
  logic [IN_W-1:0] pipe_data [ISSUE_STAGES];
  logic pipe_sleep [ISSUE_STAGES];
  logic ready_history [RETURN_STAGES];
  logic idle_history [RETURN_STAGES];
  logic ready_seen = 1'b0;
  logic idle_seen = 1'b0;

  // power state of the tile
  power_state_t power_state = POWER_RUN;
  bit drain_request = 1'b0;
  bit wake_request = 1'b0;
  logic sleep_issued = 1'b0;
  longint last_sleep_change = 0;
  longint last_issue = 0;
  longint last_port_beat = 0;

  // The tile registers its rst_n port, so its units and outputs take the
  // port's value one edge later. rst_n_at_edge is the reset as the units saw
  // it at the last tile clock edge.
  int reset_left = 0;
  logic rst_n_at_edge = 1'b0;
  logic rst_n_port_at_edge = 1'b0;
  bit pulse_in_reset = 1'b0;
  longint reset_end = 0;

  // words and credits
  int received = 0;
  int issued_expect = 0;
  int outstanding = 0;
  int credit_low = 1;
  int credit_high = 1;
  bit credit_withhold = 1'b0;
  longint credit_due [$];
  longint last_credit = 0;
  longint last_word = 0;
  longint last_progress = 0;

  // tile edge monitor
  longint low_edges = 0;
  int sleep_edges = 0;
  logic ready_last_step = 1'b0;

  // beats taken since the input FIFO was last known to be empty: after a
  // reset edge and at each stop of the tile clock on idle
  int beats_since_empty = 0;

  // figure windows: cycles of their first and last words
  int window_count = 0;
  longint window_first_cycle [MAX_WINDOWS];
  longint window_last_cycle [MAX_WINDOWS];

  function automatic string case_label(int id);
    if (id < 0 || id >= MAX_CASES) begin
      return $sformatf("%s/case%0d", test_name, id);
    end
    return $sformatf("%0s", case_names[id]);
  endfunction

  task automatic fail_case(int id, string what);
    $display("BENCH FAIL %s: %s (cycle %0d)", case_label(id), what, cycle);
    $finish;
    @(negedge clk);
  endtask

  task automatic fail(string what);
    fail_case(case_id, what);
  endtask

  // vector loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    string stem;
    string suffixes [4];
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL setup: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/tile";
    end
    stem = $sformatf("%s/%s", folder, test_name);
    suffixes = '{"ops", "words", "cases", "info"};
    foreach (suffixes[k]) begin
      if (!file_exists($sformatf("%s.%s.hex", stem, suffixes[k]))) begin
        $display("BENCH FAIL %s/load: missing %s.%s.hex", test_name, stem, suffixes[k]);
        $finish;
      end
    end
    foreach (ops[k]) ops[k] = '1;
    foreach (expected[k]) expected[k] = '1;
    foreach (case_names[k]) case_names[k] = '0;
    foreach (info[k]) info[k] = '1;
    $readmemh($sformatf("%s.info.hex", stem), info);
    op_count = int'(info[INFO_OPS]);
    word_count = int'(info[INFO_WORDS]);
    watchdog = int'(info[INFO_WATCHDOG]);
    window_count = int'(info[INFO_WINDOWS]);
    if (window_count > MAX_WINDOWS
        || (window_count > 0 && info[INFO_WINDOW_BASE + WINDOW_FIELDS * window_count - 1] == '1)) begin
      $display("BENCH FAIL %s/load: bad info file (%0d figure windows)", test_name, window_count);
      $finish;
    end
    foreach (window_first_cycle[k]) begin
      window_first_cycle[k] = -1;
      window_last_cycle[k] = -1;
    end
    if (op_count > MAX_OPS || word_count > MAX_WORDS || op_count == 0) begin
      $display("BENCH FAIL %s/load: bad info file (%0d ops, %0d words)", test_name, op_count, word_count);
      $finish;
    end
    $readmemh($sformatf("%s.ops.hex", stem), ops);
    $readmemh($sformatf("%s.words.hex", stem), expected);
    $readmemh($sformatf("%s.cases.hex", stem), case_names);
    if (ops[op_count-1][OP_W-1 -: 8] == 8'hFF || (op_count < MAX_OPS && ops[op_count] != '1)) begin
      $display("BENCH FAIL %s/load: ops file does not hold %0d operations", test_name, op_count);
      $finish;
    end
    if ((word_count > 0 && expected[word_count-1] == '1) || (word_count < MAX_WORDS && expected[word_count] != '1)) begin
      $display("BENCH FAIL %s/load: words file does not hold %0d words", test_name, word_count);
      $finish;
    end
  endtask

  // sleep and reset as the tile saw them at the last edge
  task automatic observe_tile_edge();
    if (gate_open) begin
      rst_n_at_edge = rst_n_port_at_edge;
      rst_n_port_at_edge = rst_n;
      if (!rst_n_at_edge || sleep) begin
        low_edges = 0;
      end else if (low_edges < EDGE_COUNT_LIMIT) begin
        low_edges++;
      end
      if (rst_n_at_edge && sleep) begin
        sleep_edges++;
      end else begin
        sleep_edges = 0;
      end
      if (!rst_n_at_edge) begin
        beats_since_empty = 0;
      end else if (in_valid && beats_since_empty < 2) begin
        beats_since_empty++;
      end
    end
  endtask

  task automatic check_outputs();
    if (!checks_on) begin
      return;
    end
    if (!rst_n_at_edge && out_valid) begin
      fail("out_valid high while in reset");
    end
    if (in_ready && low_edges < WAKE_CYCLES) begin
      if (!rst_n_at_edge) begin
        fail("in_ready high while in reset");
      end else if (!(sleep_edges == 1 && ready_last_step)) begin
        fail($sformatf("in_ready high after %0d edges with sleep low, %0d needed", low_edges, WAKE_CYCLES));
      end
    end
    // one beat in the input register or the FIFO leaves IN_READY_FREE entries
    if (!in_ready && rst_n_at_edge && low_edges >= WAKE_CYCLES && beats_since_empty <= 1) begin
      fail($sformatf("in_ready low with %0d beat taken since the FIFO was empty", beats_since_empty));
    end
    if (idle && rst_n_at_edge && cycle > reset_end + IDLE_SETTLE) begin
      if (low_edges > STATUS_LAG) begin
        fail($sformatf("idle high with sleep low for %0d edges", low_edges));
      end
      if (outstanding > 0 && cycle - last_credit > STATUS_LAG + 1 && cycle - last_word > STATUS_LAG + 1) begin
        fail($sformatf("idle high with %0d credits outstanding", outstanding));
      end
      if (received < issued_expect && !beats_in_flight() && cycle - last_port_beat > STATUS_LAG + 1) begin
        fail($sformatf("idle high with %0d words owed", issued_expect - received));
      end
    end
    ready_last_step = in_ready;
  endtask

  function automatic bit beats_in_flight();
    if (in_valid) begin
      return 1'b1;
    end
    foreach (pipe_valid[k]) begin
      if (pipe_valid[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // status seen at the top
  task automatic sample_status();
    for (int k = RETURN_STAGES - 1; k > 0; k--) begin
      ready_history[k] = ready_history[k-1];
      idle_history[k] = idle_history[k-1];
    end
    ready_history[0] = in_ready && rst_n_at_edge;
    idle_history[0] = idle && rst_n_at_edge;
    ready_seen = ready_history[RETURN_STAGES-1];
    idle_seen = idle_history[RETURN_STAGES-1];
  endtask

  // reset
  task automatic clear_top();
    foreach (pipe_valid[k]) begin
      pipe_valid[k] = 1'b0;
      pipe_sleep[k] = 1'b0;
      pipe_data[k] = '0;
    end
    foreach (ready_history[k]) begin
      ready_history[k] = 1'b0;
      idle_history[k] = 1'b0;
    end
    ready_seen = 1'b0;
    idle_seen = 1'b0;
    in_valid = 1'b0;
    sleep = 1'b0;
    sleep_issued = 1'b0;
    power_state = POWER_RUN;
    gate_enable = 1'b1;
    drain_request = 1'b0;
    wake_request = 1'b0;
    credit_due.delete();
    outstanding = 0;
  endtask

  task automatic start_reset(int cycles, logic [OP_W-1:0] op);
    if (cycles < 16) begin
      fail($sformatf("reset of %0d cycles is below the minimum of 16", cycles));
    end
    rst_n = 1'b0;
    reset_left = cycles - 1;
    pulse_in_reset = op[32];
    out_credit = pulse_in_reset;
    received = int'(op[31:0]);
    issued_expect = received;
    clear_top();
  endtask

  task automatic drive_reset();
    logic rst_n_before;
    rst_n_before = rst_n;
    out_credit = 1'b0;
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      clear_top();
      out_credit = pulse_in_reset;
    end else begin
      rst_n = 1'b1;
      if (!rst_n_before) begin
        reset_end = cycle;
        pulse_in_reset = 1'b0;
      end
    end
  endtask

  // words
  task automatic receive_word();
    int expected_case;
    if (!out_valid || !rst_n || !checks_on) begin
      return;
    end
    if (received >= issued_expect) begin
      fail($sformatf("word %h arrived with no word owed (%0d received)", out_data, received));
    end
    expected_case = word_case(received);
    if (out_data !== expected[received][WORD_W-1:0]) begin
      fail_case(expected_case, $sformatf("word %0d expected %h got %h", received,
                expected[received][WORD_W-1:0], out_data));
    end
    record_figures();
    received++;
    outstanding++;
    last_word = cycle;
    last_progress = cycle;
    if (outstanding > TILE_CREDITS) begin
      fail_case(expected_case, $sformatf("%0d words outstanding against %0d credits", outstanding, TILE_CREDITS));
    end
    credit_due.push_back(cycle + longint'($urandom_range(credit_high, credit_low)));
  endtask

  function automatic logic [31:0] window_field(int k, int field);
    return info[INFO_WINDOW_BASE + WINDOW_FIELDS * k + field];
  endfunction

  task automatic record_figures();
    for (int k = 0; k < window_count; k++) begin
      if (received == int'(window_field(k, 1))) window_first_cycle[k] = cycle;
      if (received == int'(window_field(k, 2))) window_last_cycle[k] = cycle;
    end
  endtask

  task automatic return_credit();
    if (!rst_n || out_credit || credit_withhold || credit_due.size() == 0) begin
      return;
    end
    if (credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit = 1'b1;
      outstanding--;
      last_credit = cycle;
    end
  endtask

  // operations
  task automatic issue(logic [IN_W-1:0] beat, int expect_after);
    pipe_valid[0] = 1'b1;
    pipe_data[0] = beat;
    issued_expect = expect_after;
    last_issue = cycle;
  endtask

  task automatic next_op();
    op_index++;
    op_started = 1'b0;
    last_progress = cycle;
  endtask

  task automatic run_ops();
    logic [7:0] code;
    logic [31:0] arg;
    logic [OP_W-1:0] op;
    bit busy;
    pipe_valid[0] = 1'b0;
    pipe_data[0] = '0;
    busy = 1'b0;
    while (!busy && op_index < op_count && reset_left == 0) begin
      op = ops[op_index];
      code = op[OP_W-1 -: 8];
      arg = op[OP_W-9 -: 32];
      case (code)
        OP_CASE: begin
          case_id = int'(arg);
          next_op();
        end
        OP_BEAT: begin
          busy = 1'b1;
          if (power_state == POWER_RUN && ready_seen && !drain_request) begin
            issue(op[IN_W-1:0], int'(arg));
            next_op();
          end else if (power_state == POWER_ASLEEP) begin
            wake_request = 1'b1;
          end
        end
        OP_GAP: begin
          if (!op_started) begin
            op_started = 1'b1;
            op_deadline = cycle + longint'(arg);
          end
          if (cycle >= op_deadline) begin
            next_op();
          end else begin
            busy = 1'b1;
          end
        end
        OP_WAIT_WORDS: begin
          if (received >= int'(arg)) begin
            next_op();
          end else begin
            busy = 1'b1;
          end
        end
        OP_SLEEP: begin
          if (!op_started) begin
            op_started = 1'b1;
            if (power_state == POWER_RUN || power_state == POWER_WAKE) begin
              drain_request = 1'b1;
            end
          end
          if (!arg[0] || power_state == POWER_ASLEEP) begin
            next_op();
          end else begin
            busy = 1'b1;
          end
        end
        OP_WAKE: begin
          if (power_state == POWER_ASLEEP) begin
            wake_request = 1'b1;
          end
          if (power_state == POWER_RUN || (!arg[0] && power_state == POWER_WAKE)) begin
            next_op();
          end else begin
            busy = 1'b1;
          end
        end
        OP_CREDIT: begin
          credit_low = int'(arg[7:0]);
          credit_high = int'(arg[15:8]);
          credit_withhold = arg[16];
          if (credit_low < 1 || credit_high < credit_low) begin
            fail($sformatf("credit delay range %0d to %0d is not legal", credit_low, credit_high));
          end
          next_op();
        end
        OP_CHECK_CREDITS: begin
          if (outstanding != int'(arg)) begin
            fail($sformatf("%0d words outstanding, %0d expected with credits withheld", outstanding, arg));
          end
          next_op();
        end
        OP_RESET: begin
          start_reset(int'(arg), op);
          next_op();
          busy = 1'b1;
        end
        default: begin
          fail($sformatf("unknown operation %h at line %0d", code, op_index));
        end
      endcase
    end
  endtask

  // strict check at the clock stop, because the top relies on idle for it
  task automatic check_asleep();
    if (received != issued_expect) begin
      fail($sformatf("clock stopped on idle with %0d words owed", issued_expect - received));
    end
    if (outstanding != 0) begin
      fail($sformatf("clock stopped on idle with %0d credits outstanding", outstanding));
    end
    if (out_valid) begin
      fail("clock stopped on idle with out_valid high");
    end
  endtask

  task automatic advance_power();
    if (reset_left > 0) begin
      return;
    end
    case (power_state)
      POWER_RUN: begin
        if (drain_request) begin
          power_state = POWER_DRAIN;
        end
      end
      POWER_WAKE: begin
        if (drain_request) begin
          power_state = POWER_DRAIN;
        end else if (ready_seen) begin
          power_state = POWER_RUN;
        end
      end
      POWER_DRAIN: begin
        if (idle_seen && !beats_in_flight() && !pipe_valid[0]
            && cycle - last_sleep_change >= IDLE_SETTLE && cycle - last_issue >= IDLE_SETTLE) begin
          check_asleep();
          power_state = POWER_ASLEEP;
          beats_since_empty = 0;
        end
      end
      POWER_ASLEEP: begin
        if (wake_request) begin
          power_state = POWER_WAKE;
        end
      end
      default: begin
        power_state = POWER_RUN;
      end
    endcase
    drain_request = 1'b0;
    wake_request = 1'b0;
    gate_enable = (power_state != POWER_ASLEEP);
    pipe_sleep[0] = (power_state == POWER_DRAIN || power_state == POWER_ASLEEP);
    if (pipe_sleep[0] != sleep_issued) begin
      last_sleep_change = cycle;
      sleep_issued = pipe_sleep[0];
    end
  endtask

  // broadcast stages to the tile port, entry 0 refilled by run_ops
  task automatic shift_pipe();
    if (reset_left > 0 || !rst_n) begin
      in_valid = 1'b0;
      in_data = '0;
      sleep = 1'b0;
      return;
    end
    in_valid = pipe_valid[ISSUE_STAGES-1];
    in_data = pipe_data[ISSUE_STAGES-1];
    sleep = pipe_sleep[ISSUE_STAGES-1];
    if (in_valid) begin
      last_port_beat = cycle;
    end
    for (int k = ISSUE_STAGES - 1; k > 0; k--) begin
      pipe_valid[k] = pipe_valid[k-1];
      pipe_data[k] = pipe_data[k-1];
      pipe_sleep[k] = pipe_sleep[k-1];
    end
  endtask

  function automatic int word_case(logic [31:0] index);
    return int'(expected[index][EXPECT_W-1 -: 16]);
  endfunction

  // each window gives its own figure and the worst is the run's
  task automatic print_figures();
    longint span;
    longint figure;
    longint rate_worst;
    longint interval_worst;
    int case_index;
    int rate_failed;
    string rate_failure;
    rate_worst = -1;
    interval_worst = -1;
    rate_failed = -1;
    rate_failure = "";
    for (int k = 0; k < window_count; k++) begin
      span = window_last_cycle[k] - window_first_cycle[k];
      case_index = word_case(window_field(k, 1));
      if (window_first_cycle[k] < 0 || window_last_cycle[k] < 0 || span <= 0) begin
        fail_case(case_index, "figure window words were not seen");
      end
      if (window_field(k, 0) == WINDOW_RATE) begin
        if (span < FIGURE_WINDOW_MIN) begin
          fail_case(case_index, $sformatf("stamp rate window of %0d cycles is below %0d", span, FIGURE_WINDOW_MIN));
        end
        figure = 1000 * longint'(window_field(k, 3)) / span;
        $display("%s: %0d stamps tested in %0d cycles, %0d per 1000 cycles", case_label(case_index),
                 window_field(k, 3), span, figure);
        // The fillers keep the stamp tester busy from one marker to the
        // next, one stamp a cycle, so the cycles equal the model's stamps.
        // The first window that falls short fails the run once every figure
        // is printed.
        if (span != longint'(window_field(k, 3)) && rate_failed < 0) begin
          rate_failed = case_index;
          rate_failure = $sformatf("%0d cycles between the marker words, the model tests %0d stamps; the tile tested other stamps than the model or its stamp tester waited",
                                   span, window_field(k, 3));
        end
        rate_worst = (rate_worst < 0 || figure < rate_worst) ? figure : rate_worst;
      end else begin
        figure = (span + SETUP_TRIANGLES - 1) / SETUP_TRIANGLES;
        $display("%s: %0d triangles in %0d cycles, interval %0d", case_label(case_index),
                 SETUP_TRIANGLES, span, figure);
        interval_worst = (figure > interval_worst) ? figure : interval_worst;
      end
    end
    if (rate_worst >= 0) begin
      $display("FIGURE tile_stamps_per_kcycle %0d", rate_worst);
    end
    if (interval_worst >= 0) begin
      $display("FIGURE setup_interval_cycles %0d", interval_worst);
    end
    if (rate_failed >= 0) begin
      fail_case(rate_failed, rate_failure);
    end
  endtask

  task automatic check_end();
    if (cycle > longint'(watchdog)) begin
      fail($sformatf("watchdog at operation %0d of %0d, %0d of %0d words, %0d owed",
                     op_index, op_count, received, word_count, issued_expect - received));
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at operation %0d of %0d, %0d of %0d words, %0d owed",
                     STALL_LIMIT, op_index, op_count, received, word_count, issued_expect - received));
    end
    if (!finishing && op_index == op_count && received == word_count && reset_left == 0) begin
      finishing = 1'b1;
      finish_cycle = cycle + QUIET_CYCLES;
    end
    if (finishing && cycle >= finish_cycle) begin
      print_figures();
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic step();
    cycle++;
    observe_tile_edge();
    check_outputs();
    sample_status();
    drive_reset();
    shift_pipe();
    run_ops();
    receive_word();
    return_credit();
    advance_power();
    check_end();
  endtask

  initial begin
    clear_top();
    load_vectors();
    reset_left = INITIAL_RESET_CYCLES;
    forever begin
      @(negedge clk);
      step();
      if (!checks_on && reset_left == 0 && rst_n) begin
        checks_on = 1'b1;
      end
    end
  end

endmodule
