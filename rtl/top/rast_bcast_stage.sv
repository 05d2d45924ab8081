// rast_bcast_stage: one repeater stage of a column's broadcast.
// Function: registers the column's tile beat (its WIDTH stored bits), the four
// in_valid bits and the four sleep bits. A rising-edge stage loads the beat
// only with a valid bit set, and takes its reset from rst_n, the reset of its
// row crossing. The last stage (LAST = 1) is clocked on the falling edge of
// clk, to give the top-to-tile hop half a period of hold margin against the
// tile's own clock tree, and it also carries each tile's out_credit and reset
// copy, and it holds the beat twice, once for rows 0 and 1 and once for rows
// 2 and 3. Its per-row control bits stand at their own row's crossing, so the
// last stage also holds the column's reset chain: one rast_rst_hop a row
// crossing (g_reset_row[r].u_hop), fed from chain_in_n, whose unit reset
// resets that row's bits and is given out as row_rst_n[r] for the rising
// stages at the same crossing. In the last stage rst_n is unused; in a
// rising stage chain_in_n is unused and row_rst_n is all ones.
// Latency: one cycle, or half a cycle for the last stage; chain_in_n to
// row_rst_n TILE_ROWS cycles at every row. Throughput: one beat a cycle.
module rast_bcast_stage
  import rast_pkg::*;
#(
  parameter int WIDTH = IN_W,
  parameter bit LAST = 1'b0,
  localparam int COPIES = LAST ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chain_in_n,
  output logic [TILE_ROWS-1:0] row_rst_n,
  input  logic [WIDTH-1:0]     beat_in,
  input  logic                 beat_load,
  input  logic [TILE_ROWS-1:0] valid_in,
  input  logic [TILE_ROWS-1:0] sleep_in,
  input  logic [TILE_ROWS-1:0] credit_in,
  output logic [COPIES-1:0][WIDTH-1:0] beat_out,
  output logic [TILE_ROWS-1:0] valid_out,
  output logic [TILE_ROWS-1:0] sleep_out,
  output logic [TILE_ROWS-1:0] credit_out,
  output logic [TILE_ROWS-1:0] tile_rst_out_n
);

  // parameter range
  if (WIDTH < 1 || WIDTH > IN_W) begin : g_width_check
    $error("rast_bcast_stage: WIDTH must be 1 to %0d, got %0d", IN_W, WIDTH);
  end

  if (LAST) begin : g_falling
    // reset chain, a hop a row crossing from row 0 northward
    logic [TILE_ROWS-1:0] hop_n;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_reset_row
      logic chain_n;

      if (row == 0) begin : g_first
        assign chain_n = chain_in_n;
      end else begin : g_next
        assign chain_n = hop_n[row-1];
      end

      rast_rst_hop #(
        .WAITS (TILE_ROWS - 1 - row)
      ) u_hop (
        .clk        (clk),
        .chain_in_n (chain_n),
        .hop_n      (hop_n[row]),
        .unit_rst_n (row_rst_n[row])
      );
    end

    // valid low and sleep high in reset, so a tile in reset is never issued to
    always_ff @(negedge clk) begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        if (!row_rst_n[row]) begin
          valid_out[row] <= 1'b0;
          sleep_out[row] <= 1'b1;
        end else begin
          valid_out[row] <= valid_in[row];
          sleep_out[row] <= sleep_in[row];
        end
      end
    end

    // the kit has no falling-edge clock gate, so this stage copies its input
    // every cycle instead of paying a multiplexer a bit; the stage before it
    // holds its beat, so the copy toggles only when that stage loads.
    // One copy a pair of rows, each at the crossing between its two rows, so
    // that no hop into a tile is longer than one tile side; keep stops
    // synthesis from merging the identical copies.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_beat_copy
      logic [WIDTH-1:0] beat_q;

      (* keep *)
      always_ff @(negedge clk) begin
        beat_q <= beat_in;
      end

      assign beat_out[copy] = beat_q;
    end

    always_ff @(negedge clk) begin
      credit_out <= credit_in;
    end

    // keep stops synthesis from merging the tiles' reset copies, which are
    // identical registers by design across columns; each drives one tile
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_reset_copy
      (* keep *)
      always_ff @(negedge clk) begin
        tile_rst_out_n[row] <= row_rst_n[row];
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_out <= '0;
        sleep_out <= '1;
      end else begin
        valid_out <= valid_in;
        sleep_out <= sleep_in;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_load) begin
        beat_out[0] <= beat_in;
      end
    end

    // credits, resets and the reset chain are the last stage's
    assign row_rst_n      = '1;
    assign credit_out     = '0;
    assign tile_rst_out_n = '1;
  end

endmodule
