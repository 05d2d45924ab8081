module tb_setup;
  import rast_pkg::*;

  localparam int LATENCY = 19;
  localparam int INTERVAL = 8;
  // offsets 0 to 17 of the schedule: a culled triangle is inside this long
  localparam int MIN_INSIDE_CYCLES = 18;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int CYCLES_PER_CASE_LIMIT = 60;
  localparam int MAX_REPORTED = 20;
  // random mode: percent of cycles with job_valid and res_ready offered
  localparam int JOB_PERCENT = 70;
  localparam int READY_PERCENT = 60;
  // random mode: a long res_ready stall starts with this chance per mille
  localparam int BURST_PER_MILLE = 4;
  localparam int BURST_MIN = 30;
  localparam int BURST_SPAN = 100;

  logic clk;
  logic rst_n;
  logic job_valid;
  logic job_ready;
  setup_job_t job;
  logic res_valid;
  logic res_ready;
  setup_result_t res;
  logic busy;

  rast_setup dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job       (job),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res       (res),
    .busy      (busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // cases
  string case_name [$];
  setup_job_t case_job [$];
  logic case_culled [$];
  setup_result_t case_result [$];
  int case_count;
  int expected_results;

  // run state
  string mode;
  logic stream_mode;
  int unsigned random_state;
  int cycle;
  int errors;
  int next_job;
  int accepted;
  int delivered;
  int accept_cycle [];
  int inflight [$];
  int burst_left;
  int stall_cycles;
  int offered;
  logic held_valid;
  setup_result_t held_result;
  int last_accept_cycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("tb_setup: FAIL %s", text);
    end
  endfunction

  // xorshift32, seeded from +seed
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  task automatic read_cases(string path);
    int file;
    int code;
    int job_bits;
    int result_bits;
    string name;
    setup_job_t job_value;
    int culled_value;
    setup_result_t result_value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_setup: FAIL cannot open case file '%s'", path);
      $fatal(1);
    end
    code = $fscanf(file, "%d %d %d\n", case_count, job_bits, result_bits);
    if (code != 3 || case_count <= 0) begin
      $display("tb_setup: FAIL unreadable header in '%s'", path);
      $fatal(1);
    end
    if (job_bits != $bits(setup_job_t) || result_bits != $bits(setup_result_t)) begin
      $display("tb_setup: FAIL case file packs %0d/%0d bits, rast_pkg has %0d/%0d",
               job_bits, result_bits, $bits(setup_job_t), $bits(setup_result_t));
      $fatal(1);
    end
    for (int index = 0; index < case_count; index++) begin
      code = $fscanf(file, "%s %h %d %h\n", name, job_value, culled_value, result_value);
      if (code != 4) begin
        $display("tb_setup: FAIL unreadable case line %0d in '%s'", index + 2, path);
        $fatal(1);
      end
      case_name.push_back(name);
      case_job.push_back(job_value);
      case_culled.push_back(culled_value != 0);
      case_result.push_back(result_value);
      expected_results += (culled_value == 0) ? 1 : 0;
    end
    $fclose(file);
  endtask

  task automatic compare_result(int index, setup_result_t got);
    setup_result_t want;
    want = case_result[index];
    if (got === want) begin
      return;
    end
    for (int e = 0; e < 3; e++) begin
      if (got.edges[e].a !== want.edges[e].a) begin
        fail($sformatf("case %s: A%0d got %h expected %h", case_name[index], e,
                       got.edges[e].a, want.edges[e].a));
      end
      if (got.edges[e].b !== want.edges[e].b) begin
        fail($sformatf("case %s: B%0d got %h expected %h", case_name[index], e,
                       got.edges[e].b, want.edges[e].b));
      end
      if (got.edges[e].c !== want.edges[e].c) begin
        fail($sformatf("case %s: Ceff%0d got %h expected %h", case_name[index], e,
                       got.edges[e].c, want.edges[e].c));
      end
    end
    if (got.window !== want.window) begin
      fail($sformatf("case %s: window got %h expected %h", case_name[index], got.window, want.window));
    end
    if (got.tag !== want.tag) begin
      fail($sformatf("case %s: tag got %h expected %h", case_name[index], got.tag, want.tag));
    end
    if (got.cfg !== want.cfg) begin
      fail($sformatf("case %s: cfg got %h expected %h", case_name[index], got.cfg, want.cfg));
    end
  endtask

  // culled triangles ahead of the oldest one with a result have left
  function automatic int next_expected();
    while (inflight.size() > 0 && case_culled[inflight[0]]) begin
      void'(inflight.pop_front());
    end
    if (inflight.size() == 0) begin
      return -1;
    end
    return inflight[0];
  endfunction

  // busy must show a triangle from the cycle after its acceptance
  function automatic logic triangle_inside();
    foreach (inflight[slot]) begin
      int index;
      index = inflight[slot];
      if (!case_culled[index] || cycle - accept_cycle[index] <= MIN_INSIDE_CYCLES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // checks at each rising edge, on the values before it
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(res_valid && res === held_result)) begin
        fail($sformatf("result changed or dropped while res_ready was low, cycle %0d", cycle));
      end
      held_valid <= res_valid && !res_ready;
      held_result <= res;
      if (accepted == 0 && busy) begin
        fail($sformatf("busy high before any job, cycle %0d", cycle));
      end
      if (!dut.advance) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (triangle_inside() && !busy) begin
        fail($sformatf("busy low with a triangle inside, cycle %0d", cycle));
      end
      if (res_valid && res_ready) begin
        check_delivery();
      end
      if (job_valid && job_ready) begin
        check_acceptance();
      end
      cycle <= cycle + 1;
    end
  end

  task automatic check_acceptance();
    if (stream_mode && accepted > 0 && cycle - last_accept_cycle != INTERVAL) begin
      fail($sformatf("case %s: accepted %0d cycles after the previous job, expected %0d",
                     case_name[next_job], cycle - last_accept_cycle, INTERVAL));
    end
    last_accept_cycle = cycle;
    accept_cycle[next_job] = cycle;
    inflight.push_back(next_job);
    accepted++;
    next_job++;
  endtask

  task automatic check_delivery();
    int index;
    index = next_expected();
    if (index < 0) begin
      fail($sformatf("result with no triangle inside, tag %h, cycle %0d", res.tag, cycle));
      return;
    end
    compare_result(index, res);
    if (stream_mode && cycle - accept_cycle[index] != LATENCY) begin
      fail($sformatf("case %s: result %0d cycles after acceptance, expected %0d",
                     case_name[index], cycle - accept_cycle[index], LATENCY));
    end
    void'(inflight.pop_front());
    delivered++;
  endtask

  // driven after each falling edge, a job offered until it is taken
  always @(negedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job <= '0;
      res_ready <= 1'b0;
      offered <= -1;
    end else begin
      if (!job_valid || next_job > offered) begin
        if (next_job < case_count && (stream_mode || chance(JOB_PERCENT))) begin
          job_valid <= 1'b1;
          job <= case_job[next_job];
          offered <= next_job;
        end else begin
          job_valid <= 1'b0;
        end
      end
      res_ready <= ready_draw();
    end
  end

  function automatic logic ready_draw();
    if (stream_mode) begin
      return 1'b1;
    end
    if (burst_left > 0) begin
      burst_left--;
      return 1'b0;
    end
    if ((draw() % 1000) < BURST_PER_MILLE) begin
      burst_left = BURST_MIN + int'(draw() % BURST_SPAN);
      return 1'b0;
    end
    return chance(READY_PERCENT);
  endfunction

  initial begin
    string path;
    int seed;
    int limit;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("tb_setup: FAIL no +cases=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (mode != "stream" && mode != "random") begin
      $display("tb_setup: FAIL unknown mode '%s'", mode);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rst_n = 1'b0;
    stream_mode = (mode == "stream");
    random_state = 32'h9e3779b9 ^ seed;
    read_cases(path);
    accept_cycle = new[case_count];
    limit = case_count * CYCLES_PER_CASE_LIMIT;

    // reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // run until every job is in and every result is out
    while ((next_job < case_count || delivered < expected_results) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("time-out after %0d cycles: %0d of %0d jobs taken, %0d of %0d results",
                     cycle, next_job, case_count, delivered, expected_results));
    end

    // drain, sampled mid-cycle: no more results, and busy falls
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      if (res_valid) begin
        fail($sformatf("extra result after the last expected one, tag %h", res.tag));
      end
    end
    if (busy) begin
      fail($sformatf("busy still high %0d cycles after the last result", DRAIN_CYCLES));
    end

    // coverage: random mode must have held the schedule, stream mode never
    if (!stream_mode && stall_cycles == 0) begin
      fail("no stall of the schedule was exercised");
    end
    if (stream_mode && stall_cycles != 0) begin
      fail($sformatf("%0d stall cycles with res_ready always high", stall_cycles));
    end

    if (errors == 0) begin
      $display("tb_setup: PASS mode %s, %0d cases, %0d results, %0d culled, %0d cycles, %0d stalled",
               mode, case_count, delivered, case_count - expected_results, cycle, stall_cycles);
      $finish;
    end
    $display("tb_setup: FAIL mode %s, %0d errors", mode, errors);
    $fatal(1);
  end

endmodule
