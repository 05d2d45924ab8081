module tile_model
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 16,
  parameter int SETUP_CYCLES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [IN_W-1:0]             in_data,
  output logic                        out_valid,
  output logic [WORD_W-1:0]           out_data,
  input  logic                        out_credit,
  input  logic                        sleep,
  output logic                        idle,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  int tile_index;
  int overruns;
  int beats_taken;

  initial begin
    string path;
    int row;
    int col;
    path = $sformatf("%m");
    row = -1;
    col = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "tile_r" && path[i+7] == "c") begin
        row = path[i+6] - "0";
        col = path[i+8] - "0";
      end
    end
    if (row < 0) begin
      $fatal(1, "tile_model: can't find the tile row and column in %s", path);
    end
    tile_index = TILE_COLS * row + col;
    overruns = 0;
    beats_taken = 0;
  end

  assign scan_out = '0;

  // input register
  logic            in_valid_q;
  logic [IN_W-1:0] in_beat_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
    if (in_valid) begin
      in_beat_q <= in_data;
    end
  end

  // input fifo and engine
  logic [IN_W-1:0] fifo [$];
  logic [3:0]      view_q;
  logic            half_q;
  int              engine_busy;
  int              words_left;
  int              word_index;
  logic [WORD_W-1:0] word_base;
  logic [WORD_W-1:0] out_fifo [$];
  int              credits;
  int              wake_count;
  logic            out_credit_q;
  logic            fifo_pop_now;

  function automatic int wake_next(input logic sleep_now, input int count);
    if (sleep_now) begin
      return 0;
    end
    return (count == WAKE_CYCLES) ? count : count + 1;
  endfunction

  always @(posedge clk) begin
    logic [IN_W-1:0] head;
    int fifo_size_next;
    int occupancy_next;
    if (!rst_n) begin
      fifo.delete();
      out_fifo.delete();
      view_q       <= '0;
      half_q       <= 1'b0;
      engine_busy  = 0;
      words_left   = 0;
      word_index   = 0;
      credits      = TILE_CREDITS;
      wake_count   = 0;
      out_credit_q <= 1'b0;
      out_valid    <= 1'b0;
      in_ready     <= 1'b0;
      idle         <= 1'b0;
    end else begin
      // credit return
      out_credit_q <= out_credit;
      if (out_credit_q) begin
        credits++;
        if (credits > TILE_CREDITS) begin
          $error("tile_model %0d: credit returned with all credits home", tile_index);
        end
      end

      // output register
      out_valid <= 1'b0;
      if (out_fifo.size() > 0 && credits > 0) begin
        out_valid <= 1'b1;
        out_data  <= out_fifo.pop_front();
        credits--;
      end

      // In place of setup and the walk, a triangle beat gives y0[5:0] words,
      // one a cycle, each {tag, half, view, py = word index, px = x0[10:0],
      // mask = 1 << tile}, and holds the engine for at least SETUP_CYCLES.
      if (words_left > 0 && out_fifo.size() < 2) begin
        out_fifo.push_back(word_base | (WORD_W'(word_index) << 43));
        word_index++;
        words_left--;
      end
      if (engine_busy > 0) begin
        engine_busy--;
      end

      // fifo head: configuration in order, a triangle when the engine is free
      fifo_pop_now = 1'b0;
      if (fifo.size() > 0) begin
        head = fifo[0];
        if (head[IN_W-1]) begin
          if (head[67:64] == REG_VIEW) begin
            view_q <= head[3:0];
            half_q <= head[4];
          end
          void'(fifo.pop_front());
          fifo_pop_now = 1'b1;
        end else if (engine_busy == 0 && words_left == 0) begin
          words_left  = int'(head[29:24]);
          word_index  = 0;
          engine_busy = SETUP_CYCLES;
          word_base   = '0;
          word_base[15:0]  = 16'(1) << tile_index;
          word_base[42:32] = head[10:0];
          word_base[57:54] = view_q;
          word_base[59:58] = {1'b0, half_q};
          word_base[63:60] = head[219:216];
          void'(fifo.pop_front());
          fifo_pop_now = 1'b1;
        end
      end

      // input fifo push
      if (in_valid_q) begin
        beats_taken++;
        if (fifo.size() >= IN_FIFO_DEPTH) begin
          overruns++;
          $error("tile_model %0d: input beat while the FIFO is full (overrun)", tile_index);
        end else begin
          fifo.push_back(in_beat_q);
        end
      end

      // ready from the next state
      wake_count     = wake_next(sleep, wake_count);
      fifo_size_next = fifo.size();
      occupancy_next = fifo_size_next + (in_valid ? 1 : 0);
      in_ready <= (occupancy_next <= IN_FIFO_DEPTH - IN_READY_FREE)
               && !sleep
               && (wake_count == WAKE_CYCLES);
      idle <= sleep && (fifo_size_next == 0) && !in_valid && (engine_busy == 0)
           && (words_left == 0) && (out_fifo.size() == 0) && (credits == TILE_CREDITS);
    end
  end

endmodule
