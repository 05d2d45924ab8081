module tb_latency;
  import rast_pkg::*;

  localparam int CASES = 4;
  localparam int SETTLE_CYCLES = 400;
  localparam int PROBE_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CREDIT_RETURN_DELAY = 2;
  localparam int WORDS_PER_CASE = 6;

  // ports
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        tri_valid = 1'b0;
  logic                        tri_ready;
  logic [BUS_W-1:0]            tri_data = '0;
  logic [TILE_COLS-1:0]        cov_valid;
  logic [WORD_W-1:0]           cov_data [TILE_COLS];
  logic [TILE_COLS-1:0]        cov_credit;
  logic                        cov_link_out;
  logic                        cov_link_in = 1'b1;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // probes
  logic probe_r0c0;
  logic probe_r3c3;
  assign probe_r0c0 = dut.u_tile_r0c0.u_region.first_region_test;
  assign probe_r3c3 = dut.u_tile_r3c3.u_region.first_region_test;

  // case table
  typedef struct {
    string                 name;
    int                    tile;
    int                    view;
    int                    channel;
    logic signed [23:0]    coords [9];
    logic [WORD_W-1:0]     words [WORDS_PER_CASE];
  } case_t;

  case_t cases [CASES];

  // reference words at view 0 and tag 0, 8-sample stamps, from model/rast_model.py walk()
  localparam logic [WORD_W-1:0] ORIGIN_WORDS [WORDS_PER_CASE] = '{
    64'h0000_2004_0000_00ff,
    64'h0000_2008_0000_0037,
    64'h0000_3004_0000_00ff,
    64'h0000_3008_0000_0001,
    64'h0000_4004_0000_0037,
    64'h0000_5004_0000_0001
  };
  localparam logic [WORD_W-1:0] LAST_WORDS [WORDS_PER_CASE] = '{
    64'h003f_a7f4_0000_00ff,
    64'h003f_a7f8_0000_0037,
    64'h003f_b7f4_0000_00ff,
    64'h003f_b7f8_0000_0001,
    64'h003f_c7f4_0000_0037,
    64'h003f_d7f4_0000_0001
  };

  // pixel position = 2048 x / w, so w = 2048 gives coordinates in pixels
  function automatic void set_case(input int index, input string name, input int tile,
                                   input int view, input int pixel_x, input int pixel_y,
                                   input logic [WORD_W-1:0] base [WORDS_PER_CASE]);
    cases[index].name = name;
    cases[index].tile = tile;
    cases[index].view = view;
    cases[index].channel = tile % TILE_COLS;
    cases[index].coords = '{24'(pixel_x), 24'(pixel_y), 24'd2048,
                            24'(pixel_x + 8), 24'(pixel_y), 24'd2048,
                            24'(pixel_x), 24'(pixel_y + 8), 24'd2048};
    for (int i = 0; i < WORDS_PER_CASE; i++) begin
      cases[index].words[i] = base[i]
                            | (64'(view) << 54)
                            | (64'(index) << 60);
    end
  endfunction

  // packets
  function automatic logic [BUS_W-1:0] config_packet(input int tile, input logic [3:0] number,
                                                    input logic [63:0] data);
    logic [BUS_W-1:0] packet;
    packet = '0;
    packet[255:252] = KIND_CONFIG;
    packet[75:72] = 4'(tile);
    packet[67:64] = number;
    packet[63:0] = data;
    return packet;
  endfunction

  function automatic logic [BUS_W-1:0] triangle_packet(input logic signed [23:0] coords [9],
                                                      input int view);
    logic [BUS_W-1:0] packet;
    packet = '0;
    packet[255:252] = KIND_TRIANGLE;
    for (int i = 0; i < 9; i++) begin
      packet[24 * i +: 24] = coords[i];
    end
    packet[216 + view] = 1'b1;
    return packet;
  endfunction

  function automatic logic [63:0] bind_data(input int view, input int half);
    return 64'(1) | (64'(view) << 1) | (64'(half) << 5);
  endfunction

  // clock and cycle count
  int cycle = 0;
  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // acceptance at the pins
  int accepted = 0;
  int accept_cycle = -1;
  always @(posedge clk) begin
    if (tri_valid && tri_ready) begin
      accepted <= accepted + 1;
      accept_cycle <= cycle;
    end
  end

  // probe of the tile under test
  int  probe_tile = 0;
  bit  armed = 1'b0;
  int  probe_cycle = -1;
  logic probe_selected;
  assign probe_selected = (probe_tile == 15) ? probe_r3c3 : probe_r0c0;

  always @(posedge clk) begin
    if (armed && probe_selected && probe_cycle < 0) begin
      probe_cycle <= cycle;
    end
  end

  // pixel dispatch: grants after link-up, returns a credit per word
  int words_seen [TILE_COLS];
  logic [WORD_W-1:0] received [TILE_COLS][$];

  for (genvar k = 0; k < TILE_COLS; k++) begin : g_dispatch
    int grants_left = CHANNEL_CREDITS;
    int pending = 0;
    logic [CREDIT_RETURN_DELAY-1:0] return_pipe = '0;
    logic credit_pulse = 1'b0;
    assign cov_credit[k] = credit_pulse;
    always @(posedge clk) begin
      return_pipe <= {return_pipe[CREDIT_RETURN_DELAY-2:0], cov_valid[k]};
      if (cov_valid[k]) begin
        received[k].push_back(cov_data[k]);
      end
      if (!cov_link_out) begin
        grants_left <= CHANNEL_CREDITS;
        pending <= 0;
        credit_pulse <= 1'b0;
      end else if (grants_left > 0) begin
        grants_left <= grants_left - 1;
        pending <= pending + int'(return_pipe[CREDIT_RETURN_DELAY-1]);
        credit_pulse <= 1'b1;
      end else if (pending + int'(return_pipe[CREDIT_RETURN_DELAY-1]) > 0) begin
        pending <= pending + int'(return_pipe[CREDIT_RETURN_DELAY-1]) - 1;
        credit_pulse <= 1'b1;
      end else begin
        credit_pulse <= 1'b0;
      end
    end
  end

  // driver: inputs change on the falling edge
  task automatic send_packet(input logic [BUS_W-1:0] packet);
    int accepted_before;
    accepted_before = accepted;
    @(negedge clk);
    tri_valid = 1'b1;
    tri_data = packet;
    do begin
      @(negedge clk);
    end while (accepted == accepted_before);
    tri_valid = 1'b0;
    tri_data = '0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "tb_latency: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
  end

  int bound = 36;
  int errors = 0;
  int latency;

  task automatic run_case(input int index);
    logic [BUS_W-1:0] packet;
    int channel;
    packet = triangle_packet(cases[index].coords, cases[index].view);
    channel = cases[index].channel;
    for (int k = 0; k < TILE_COLS; k++) begin
      received[k].delete();
    end
    probe_tile = cases[index].tile;
    probe_cycle = -1;
    armed = 1'b1;
    send_packet(packet);
    if (probe_cycle >= 0 && probe_cycle < accept_cycle) begin
      $display("FAIL case %s: first_region_test pulsed before the acceptance", cases[index].name);
      errors++;
    end
    for (int i = 0; i < PROBE_TIMEOUT && probe_cycle < 0; i++) begin
      @(negedge clk);
    end
    armed = 1'b0;
    if (probe_cycle < 0) begin
      $display("FAIL case %s: no first_region_test within %0d cycles", cases[index].name, PROBE_TIMEOUT);
      errors++;
    end else begin
      latency = probe_cycle - accept_cycle;
      if (latency > bound) begin
        $display("FAIL case %s: latency %0d cycles over the bound of %0d", cases[index].name, latency, bound);
        errors++;
      end
      $display("LATENCY case=%s tile=%0d cycles=%0d bound=%0d", cases[index].name,
               cases[index].tile, latency, bound);
    end
    idle_cycles(SETTLE_CYCLES);
    check_words(index, channel);
  endtask

  task automatic check_words(input int index, input int channel);
    for (int k = 0; k < TILE_COLS; k++) begin
      if (k != channel && received[k].size() != 0) begin
        $display("FAIL case %s: %0d words on channel %0d, expected none", cases[index].name,
                 received[k].size(), k);
        errors++;
      end
    end
    if (received[channel].size() != WORDS_PER_CASE) begin
      $display("FAIL case %s: %0d words on channel %0d, expected %0d", cases[index].name,
               received[channel].size(), channel, WORDS_PER_CASE);
      errors++;
      return;
    end
    for (int i = 0; i < WORDS_PER_CASE; i++) begin
      if (received[channel][i] != cases[index].words[i]) begin
        $display("FAIL case %s: word %0d is %h, model %h", cases[index].name, i,
                 received[channel][i], cases[index].words[i]);
        errors++;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("bound=%d", bound)) begin
      $display("tb_latency: bound set to %0d cycles", bound);
    end
    set_case(0, "origin_region", 0, 0, 4, 4, ORIGIN_WORDS);
    set_case(1, "last_block", 0, 0, 2036, 2036, LAST_WORDS);
    set_case(2, "origin_region", 15, 5, 4, 4, ORIGIN_WORDS);
    set_case(3, "last_block", 15, 5, 2036, 2036, LAST_WORDS);

    // reset
    idle_cycles(20);
    rst_n = 1'b1;
    idle_cycles(SETTLE_CYCLES);

    // bindings
    send_packet(config_packet(0, REG_BIND, bind_data(0, 0)));
    send_packet(config_packet(15, REG_BIND, bind_data(5, 0)));
    idle_cycles(SETTLE_CYCLES);

    for (int index = 0; index < CASES; index++) begin
      run_case(index);
    end

    if (errors != 0) begin
      $fatal(1, "tb_latency: FAIL, %0d errors", errors);
    end
    $display("tb_latency: PASS, %0d cases within %0d cycles", CASES, bound);
    $finish;
  end

endmodule
