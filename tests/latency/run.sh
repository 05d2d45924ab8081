#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build_dir="${LATENCY_BUILD_DIR:-$root/build/latency}"
kit_model="${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
# the machine is shared
jobs=2
# the simulation ends in well under a second
run_limit_seconds=300

if [[ ! -f "$kit_model" ]]; then
  echo "run.sh: kit model $kit_model not found" >&2
  exit 1
fi

mkdir -p "$build_dir"

# build
# Warnings are logged but never stop the build, because lint is a step of its
# own. The specify and timescale warnings of the kit's cell models are
# turned off.
verilator --binary --timing --assert -j "$jobs" \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps \
  -Mdir "$build_dir/obj" \
  --top-module tb_latency \
  -y "$root/rtl/common" -y "$root/rtl/tile" -y "$root/rtl/top" \
  "$root/rtl/common/rast_pkg.sv" \
  -v "$kit_model" \
  "$root/tests/latency/tb_latency.sv" \
  > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log" >&2
    echo "run.sh: build failed, log in $build_dir/build.log" >&2
    exit 1
  }

# run
status=0
timeout "$run_limit_seconds" "$build_dir/obj/Vtb_latency" "$@" > "$build_dir/run.log" 2>&1 || status=$?
cat "$build_dir/run.log"
if [[ $status -ne 0 ]]; then
  echo "run.sh: simulation failed with status $status" >&2
  exit 1
fi
if ! grep -q "^tb_latency: PASS" "$build_dir/run.log"; then
  echo "run.sh: no PASS line in the simulation log" >&2
  exit 1
fi
