// rast_bind: binding table, bind sequence and the tile sleep state machines.
// Function: holds {bound, view, half} for every tile. Each tile has one state
// machine (RUN, DRAIN, ASLEEP, WAKE) that alone drives its clock enable and
// its sleep line. A tile goes from DRAIN to ASLEEP only when its idle is seen
// high and IDLE_SETTLE cycles have passed since its last beat and its last
// change of sleep, which covers every beat still in flight to it. An unbound
// tile is put to sleep unless the queue head is a register write for it; such
// a write wakes it first. A BIND at the queue head runs the bind sequence:
// drain set to ASLEEP, wait for its columns to drain and their channel credits
// to come home, update the table, then wake the tile and let its VIEW write
// issue. A BIND that unbinds leaves the head in the cycle after the update,
// because the queue forms the next head's select mask from the table as the
// entry moves up. tile_ok (RUN and in_ready seen high) is a register, so the
// issue's 16-way AND starts from flops.
// Latency: in_ready and idle pass the broadcast's return register and one
// register here (RETURN_STAGES). Throughput: one bind at a time, one state
// change a tile a cycle.
module rast_bind
  import rast_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  // queue head
  input  logic                          head_valid,
  input  logic [IN_W-1:0]               head_beat,
  input  logic [TILES-1:0]              head_select,
  input  logic                          head_bind,
  input  logic                          head_bind_bound,
  output logic                          issue_allowed,
  output logic                          bind_pop,
  // issue
  input  logic                          issue,
  input  logic [TILES-1:0]              tile_issue,
  output logic [TILES-1:0]              tile_ok,
  // tile status after the broadcast's return register
  input  logic [TILES-1:0]              ready_return,
  input  logic [TILES-1:0]              idle_return,
  input  logic [TILE_COLS-1:0]          column_drained,
  // binding table
  output logic [TILES-1:0]              tile_bound,
  output logic [TILES-1:0][VIEW_W-1:0]  tile_view,
  // tile control
  output logic [TILES-1:0]              tile_sleep,
  output logic [TILES-1:0]              tile_enable
);

  localparam int IDLE_SETTLE = BCAST_STAGES + 1 + RETURN_STAGES + 2;
  localparam int SETTLE_W = $clog2(IDLE_SETTLE + 1);
  localparam logic [SETTLE_W-1:0] SETTLE_DONE = SETTLE_W'(IDLE_SETTLE);

  // package constants this unit depends on
  if (RETURN_STAGES != 2) begin : g_return_check
    $error("rast_bind: built for one return register in rast_bcast and one here, RETURN_STAGES is %0d", RETURN_STAGES);
  end

  typedef enum logic [1:0] {
    TILE_RUN,
    TILE_DRAIN,
    TILE_ASLEEP,
    TILE_WAKE
  } tile_state_t;

  typedef enum logic [2:0] {
    BIND_IDLE,
    BIND_DRAIN,
    BIND_FLUSH,
    BIND_UPDATE,
    BIND_WAKE,
    BIND_RELEASE
  } bind_state_t;

  // head fields
  logic              head_tile_write;
  logic [VIEW_W-1:0] new_view;
  logic              new_half;

  assign head_tile_write = head_valid && head_beat[IN_W-1] && !head_bind;
  assign new_view        = head_beat[VIEW_W-1:0];
  assign new_half        = head_beat[VIEW_W];

  // bind sequence
  bind_state_t      bind_state;
  bind_state_t      bind_state_next;
  logic [TILES-1:0] drain_set_q;
  logic [TILES-1:0] bound_q;
  logic [TILES-1:0][VIEW_W-1:0] view_q;
  logic [TILES-1:0] half_q;
  logic [TILES-1:0] same_view_half;
  logic [TILES-1:0] drain_request;
  logic [TILE_COLS-1:0] column_needed;
  logic             drain_set_asleep;
  logic             columns_drained;
  tile_state_t      state [TILES];

  logic draining;

  assign draining = (bind_state == BIND_DRAIN)
                 || (bind_state == BIND_FLUSH)
                 || (bind_state == BIND_UPDATE);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      same_view_half[t] = bound_q[t] && (view_q[t] == new_view) && (half_q[t] == new_half);
      drain_request[t]  = drain_set_q[t] && draining;
    end

    drain_set_asleep = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (drain_set_q[t] && state[t] != TILE_ASLEEP) begin
        drain_set_asleep = 1'b0;
      end
    end

    column_needed = '0;
    for (int t = 0; t < TILES; t++) begin
      if (drain_set_q[t]) begin
        column_needed[t % TILE_COLS] = 1'b1;
      end
    end
    columns_drained = ((column_needed & ~column_drained) == '0);
  end

  always_comb begin
    bind_state_next = bind_state;
    case (bind_state)
      BIND_IDLE: begin
        if (head_valid && head_bind) begin
          bind_state_next = BIND_DRAIN;
        end
      end
      BIND_DRAIN: begin
        if (drain_set_asleep) begin
          bind_state_next = BIND_FLUSH;
        end
      end
      BIND_FLUSH: begin
        if (columns_drained) begin
          bind_state_next = BIND_UPDATE;
        end
      end
      BIND_UPDATE: begin
        if (head_bind_bound) begin
          bind_state_next = BIND_WAKE;
        end else begin
          bind_state_next = BIND_RELEASE;
        end
      end
      BIND_WAKE: begin
        if (issue) begin
          bind_state_next = BIND_IDLE;
        end
      end
      BIND_RELEASE: begin
        bind_state_next = BIND_IDLE;
      end
      default: begin
        bind_state_next = BIND_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_state <= BIND_IDLE;
    end else begin
      bind_state <= bind_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_set_q <= '0;
    end else if (bind_state == BIND_IDLE && head_valid && head_bind) begin
      drain_set_q <= head_select | (head_bind_bound ? same_view_half : '0);
    end
  end

  assign issue_allowed = !head_bind || (bind_state == BIND_WAKE);
  assign bind_pop      = (bind_state == BIND_RELEASE);

  // binding table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_q <= '0;
      view_q  <= '0;
      half_q  <= '0;
    end else if (bind_state == BIND_UPDATE) begin
      for (int t = 0; t < TILES; t++) begin
        if (head_select[t]) begin
          bound_q[t] <= head_bind_bound;
          view_q[t]  <= new_view;
          half_q[t]  <= new_half;
        end else if (drain_set_q[t]) begin
          bound_q[t] <= 1'b0;
        end
      end
    end
  end

  assign tile_bound = bound_q;
  assign tile_view  = view_q;

  // tile state machines
  logic [TILES-1:0] ready_seen_q;
  logic [TILES-1:0] idle_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= '0;
      idle_seen_q  <= '0;
    end else begin
      ready_seen_q <= ready_return;
      idle_seen_q  <= idle_return;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tile_state_t         state_next;
    logic                head_wants;
    logic                want_asleep;
    logic                want_awake;
    logic                sleep_now;
    logic                sleep_next;
    logic [SETTLE_W-1:0] settle_q;

    always_comb begin
      head_wants  = head_tile_write && head_select[t];
      want_asleep = drain_request[t] || (!bound_q[t] && !head_wants);
      want_awake  = !drain_request[t] && (bound_q[t] || head_wants);

      state_next = state[t];
      case (state[t])
        TILE_RUN: begin
          if (want_asleep) begin
            state_next = TILE_DRAIN;
          end
        end
        TILE_DRAIN: begin
          if (idle_seen_q[t] && settle_q == SETTLE_DONE) begin
            state_next = TILE_ASLEEP;
          end
        end
        TILE_ASLEEP: begin
          if (want_awake) begin
            state_next = TILE_WAKE;
          end
        end
        TILE_WAKE: begin
          if (ready_seen_q[t]) begin
            state_next = TILE_RUN;
          end
        end
        default: begin
          state_next = TILE_DRAIN;
        end
      endcase

      sleep_now  = (state[t] == TILE_DRAIN) || (state[t] == TILE_ASLEEP);
      sleep_next = (state_next == TILE_DRAIN) || (state_next == TILE_ASLEEP);
    end

    // out of reset every tile drains, so unbound tiles end asleep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[t]       <= TILE_DRAIN;
        tile_enable[t] <= 1'b1;
        tile_ok[t]     <= 1'b0;
      end else begin
        state[t]       <= state_next;
        tile_enable[t] <= (state_next != TILE_ASLEEP);
        tile_ok[t]     <= (state_next == TILE_RUN) && ready_return[t];
      end
    end

    // settle count since the last beat and the last change of sleep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle_q <= '0;
      end else if (tile_issue[t] || (sleep_next != sleep_now)) begin
        settle_q <= '0;
      end else if (settle_q != SETTLE_DONE) begin
        settle_q <= settle_q + 1'b1;
      end
    end

    assign tile_sleep[t] = sleep_now;

    // wake-up contract at the top
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(ready_seen_q[t] && !tile_enable[t]))
          else $error("rast_bind: tile %0d shows in_ready while its clock enable is low", t);
        assert (!(tile_issue[t] && !tile_ok[t]))
          else $error("rast_bind: beat issued to tile %0d while it is not running with in_ready", t);
      end
    end
  end

endmodule
