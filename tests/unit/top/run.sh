#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_top
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# The wrapper that binds tile_model to the name rast_tile is written into the
# build folder, so the repository never holds a second rast_tile.
cat > "$build/rast_tile_model.sv" <<'WRAPPER'
module rast_tile
  import rast_pkg::*;
#(
  parameter int STAMP_SAMPLES = 16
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
  tile_model #(
    .STAMP_SAMPLES (STAMP_SAMPLES)
  ) u_model (.*);
endmodule
WRAPPER

sources=(
  "$root/rtl/common/rast_pkg.sv"
  "$root/rtl/common/rast_icg.sv"
  "$root/rtl/common/rast_sync2.sv"
  "$root"/rtl/top/*.sv
  "$root/tests/unit/top/tile_model.sv"
  "$build/rast_tile_model.sv"
  "$root/tests/unit/top/tb_top.sv"
  "$kit_model"
)

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_top --Mdir "$build/obj" -o tb_top "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "TB_TOP FAIL: build"; exit 1; }

seed=${SEED:-1}
"$build/obj/tb_top" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^TB_TOP PASS" "$build/run.log"
