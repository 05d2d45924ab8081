// rast_tile_in: tile input stage.
// Function: registers the input beat and sleep at the tile boundary, queues
// beats in an IN_FIFO_DEPTH-entry FIFO, applies configuration beats to the
// tile registers in order at the FIFO head, and hands each triangle to setup
// as a setup_job_t carrying a copy of every tile register. It also keeps the
// wake counter and drives the registered in_ready and idle.
// Latency: one cycle from the input register to the job register when the FIFO
// is empty (bypass); one beat leaves the FIFO head a cycle.
// Throughput: one beat a cycle in; one triangle a cycle out while setup takes.
module rast_tile_in
  import rast_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // tile input port
  input  logic          in_valid,
  input  logic [IN_W-1:0] in_data,
  output logic          in_ready,
  input  logic          sleep,
  output logic          idle,
  // job to setup
  output logic          job_valid,
  input  logic          job_ready,
  output setup_job_t    job,
  // rest of the tile empty and all credits home
  input  logic          pipe_idle
);

  // beat fields that the tile reads: [219:0] and the kind bit [239];
  // no register uses data bits above 31
  localparam int PAYLOAD_W = 220;
  localparam int STORED_W = PAYLOAD_W + 1;
  localparam int KIND_BIT = IN_W - 1;
  localparam int COORDS_W = $bits(tri_coords_t);
  localparam int COUNT_W = $clog2(IN_FIFO_DEPTH + 1);
  localparam int WAKE_W = $clog2(WAKE_CYCLES + 1);
  localparam logic [EXT_W-1:0] EXT_MAX = EXT_W'(VIEW_REGIONS);

  // package constants this unit depends on
  if (IN_READY_FREE < 1 || IN_READY_FREE > IN_FIFO_DEPTH) begin : g_ready_free_check
    $error("rast_tile_in: IN_READY_FREE must be 1 to IN_FIFO_DEPTH, got %0d", IN_READY_FREE);
  end
  if (WAKE_CYCLES < 1) begin : g_wake_check
    $error("rast_tile_in: WAKE_CYCLES must be at least 1, got %0d", WAKE_CYCLES);
  end
  if (COORDS_W + TAG_W != PAYLOAD_W) begin : g_payload_check
    $error("rast_tile_in: triangle payload is %0d bits, expected %0d", COORDS_W + TAG_W, PAYLOAD_W);
  end

  // input register
  logic                in_valid_q;
  logic [STORED_W-1:0] in_beat_q;
  logic                sleep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      sleep_q    <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      sleep_q    <= sleep;
    end
  end

  // The beat register loads every cycle: its content is read only in the
  // cycle after in_valid. An enable from in_valid would become a clock gate
  // whose enable arrives from the port, half a period late, at a gate clocked
  // near the root of the tile's tree.
  always_ff @(posedge clk) begin
    in_beat_q <= {in_data[KIND_BIT], in_data[PAYLOAD_W-1:0]};
  end

  // input fifo
  logic                fifo_push;
  logic                fifo_pop;
  logic [STORED_W-1:0] fifo_head;
  logic                fifo_empty;
  logic                fifo_full;
  logic [COUNT_W-1:0]  fifo_count;

  rast_fifo #(
    .WIDTH (STORED_W),
    .DEPTH (IN_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (in_beat_q),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .count     (fifo_count)
  );

  always_comb begin
    fifo_empty = (fifo_count == '0);
    fifo_full  = (fifo_count == COUNT_W'(IN_FIFO_DEPTH));
  end

  // head: the fifo, or the input register when the fifo is empty
  logic                head_valid;
  logic [STORED_W-1:0] head_beat;
  logic                head_is_config;
  logic                job_slot_free;
  logic                head_taken;
  logic                load_job;
  logic                write_config;

  always_comb begin
    head_valid     = !fifo_empty || in_valid_q;
    head_beat      = fifo_empty ? in_beat_q : fifo_head;
    head_is_config = head_beat[STORED_W-1];
    job_slot_free  = !job_valid || job_ready;
    head_taken     = head_valid && (head_is_config || job_slot_free);
    load_job       = head_taken && !head_is_config;
    write_config   = head_taken && head_is_config;
    fifo_pop       = head_taken && !fifo_empty;
    fifo_push      = in_valid_q && !(fifo_empty && head_taken);
  end

  // overrun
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
      assert (!(fifo_push && fifo_full && !fifo_pop))
        else $error("rast_tile_in: input beat while the FIFO is full (overrun)");
    end
  end

  // tile registers
  tile_cfg_t        cfg_q;
  logic [31:0]      write_data;
  logic [3:0]       write_number;
  logic [EXT_W-1:0] write_ext_x;
  logic [EXT_W-1:0] write_ext_y;

  always_comb begin
    write_data   = head_beat[31:0];
    write_number = head_beat[67:64];
    write_ext_x  = (write_data[7:0] > EXT_MAX) ? EXT_MAX : write_data[7:0];
    write_ext_y  = (write_data[15:8] > EXT_MAX) ? EXT_MAX : write_data[15:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_q.lens_a   <= '0;
      cfg_q.lens_b   <= '0;
      cfg_q.ext_x    <= EXT_MAX;
      cfg_q.ext_y    <= EXT_MAX;
      cfg_q.neg_x    <= 1'b0;
      cfg_q.neg_y    <= 1'b0;
      cfg_q.inner.x0 <= '0;
      cfg_q.inner.x1 <= REGION_IDX_W'(VIEW_REGIONS - 1);
      cfg_q.inner.y0 <= '0;
      cfg_q.inner.y1 <= REGION_IDX_W'(VIEW_REGIONS - 1);
      cfg_q.outer.x0 <= '0;
      cfg_q.outer.x1 <= REGION_IDX_W'(VIEW_REGIONS - 1);
      cfg_q.outer.y0 <= '0;
      cfg_q.outer.y1 <= REGION_IDX_W'(VIEW_REGIONS - 1);
      cfg_q.view     <= '0;
      cfg_q.half     <= 1'b0;
    end else if (write_config) begin
      case (write_number)
        REG_LENS: begin
          cfg_q.lens_a <= write_data[15:0];
          cfg_q.lens_b <= write_data[31:16];
        end
        REG_EXTENT: begin
          cfg_q.ext_x <= write_ext_x;
          cfg_q.ext_y <= write_ext_y;
          cfg_q.neg_x <= write_data[16];
          cfg_q.neg_y <= write_data[17];
        end
        REG_SCALE_INNER: begin
          cfg_q.inner.x0 <= write_data[6:0];
          cfg_q.inner.x1 <= write_data[14:8];
          cfg_q.inner.y0 <= write_data[22:16];
          cfg_q.inner.y1 <= write_data[30:24];
        end
        REG_SCALE_OUTER: begin
          cfg_q.outer.x0 <= write_data[6:0];
          cfg_q.outer.x1 <= write_data[14:8];
          cfg_q.outer.y0 <= write_data[22:16];
          cfg_q.outer.y1 <= write_data[30:24];
        end
        REG_VIEW: begin
          cfg_q.view <= write_data[3:0];
          cfg_q.half <= write_data[4];
        end
        default: begin
          // reserved numbers and BIND, which the top holds, change nothing
        end
      endcase
    end
  end

  // job register with the configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_slot_free) begin
      job_valid <= load_job;
    end
  end

  always_ff @(posedge clk) begin
    if (load_job) begin
      job.coords <= head_beat[COORDS_W-1:0];
      job.tag    <= head_beat[COORDS_W +: TAG_W];
      job.cfg    <= cfg_q;
    end
  end

  // wake counter: edges seen with sleep low, saturating
  logic [WAKE_W-1:0] wake_count;
  logic [WAKE_W-1:0] wake_count_next;

  always_comb begin
    if (sleep) begin
      wake_count_next = '0;
    end else if (wake_count == WAKE_W'(WAKE_CYCLES)) begin
      wake_count_next = wake_count;
    end else begin
      wake_count_next = wake_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else begin
      wake_count <= wake_count_next;
    end
  end

  // ready: computed from the next state so that it shows the current one.
  // Both outcomes of an arriving beat and the wake count are decoded from
  // registers, so the in_valid and sleep ports each pass one gate to in_ready
  // (the ports arrive half a cycle late).
  logic [COUNT_W-1:0] fifo_count_next;
  logic               room_without_beat;
  logic               room_with_beat;
  logic               awake_next;
  logic               ready_next;

  always_comb begin
    fifo_count_next   = fifo_count + COUNT_W'(fifo_push) - COUNT_W'(fifo_pop);
    room_without_beat = (fifo_count_next <= COUNT_W'(IN_FIFO_DEPTH - IN_READY_FREE));
    room_with_beat    = (fifo_count_next < COUNT_W'(IN_FIFO_DEPTH - IN_READY_FREE));
    // with sleep low the saturating count reaches WAKE_CYCLES at this edge
    awake_next        = (wake_count >= WAKE_W'(WAKE_CYCLES - 1));
    ready_next        = (in_valid ? room_with_beat : room_without_beat)
                     && !sleep && awake_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // idle: sleep seen, nothing held here, rest of the tile idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= sleep_q && !in_valid_q && fifo_empty && !job_valid && pipe_idle;
    end
  end

endmodule
