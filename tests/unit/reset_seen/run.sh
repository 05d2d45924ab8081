#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/unit/reset_seen"
build_dir="${RESET_SEEN_BUILD_DIR:-$root/build/h_reset_seen/unit}"
jobs=1
# each simulation ends in well under a second
run_limit_seconds=60
# the self-test judges the rise one cycle before the specification's 16
early_cycles=15

mkdir -p "$build_dir"

verilator --binary --timing --assert -j "$jobs" -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT \
  --timescale 1ns/1ps \
  -Mdir "$build_dir/obj" \
  --top-module tb_reset_seen \
  "$root/rtl/common/rast_reset_seen.sv" \
  "$here/tb_reset_seen.sv" \
  > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log" >&2
    echo "run.sh: build failed, log in $build_dir/build.log" >&2
    exit 1
  }

binary="$build_dir/obj/Vtb_reset_seen"

timeout "$run_limit_seconds" "$binary" > "$build_dir/run.log" 2>&1 || {
  echo "run.sh: $build_dir/run.log: simulation ended with status $?" >&2
  exit 1
}
if ! grep -q "^tb_reset_seen: PASS" "$build_dir/run.log"; then
  echo "run.sh: $build_dir/run.log: no PASS line" >&2
  exit 1
fi
echo "run.sh: arming at 16 cycles: PASS"

timeout "$run_limit_seconds" "$binary" "+bad_min=$early_cycles" > "$build_dir/bad.log" 2>&1 || true
if grep -q "^tb_reset_seen: PASS" "$build_dir/bad.log" || ! grep -q "FAIL" "$build_dir/bad.log"; then
  echo "run.sh: $build_dir/bad.log: the self-test did not fail" >&2
  exit 1
fi
echo "run.sh: self-test (rise judged at $early_cycles cycles) fails: PASS"
echo "run.sh: PASS"
