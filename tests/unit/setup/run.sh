#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/unit/setup"
build_dir="${SETUP_BUILD_DIR:-$root/build/h_setup/unit}"
# the machine is shared
jobs=2
# each simulation ends in a few seconds
run_limit_seconds=300
case_seed=1
random_seeds=(1 2)

mkdir -p "$build_dir"

# cases from the model
python3 "$here/gen_setup_cases.py" --out "$build_dir/cases.txt" --seed "$case_seed"

# build
verilator --binary --timing --assert -j "$jobs" -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --timescale 1ns/1ps \
  -Mdir "$build_dir/obj" \
  --top-module tb_setup \
  "$root/rtl/common/rast_pkg.sv" \
  "$root/rtl/tile/rast_mul25.sv" \
  "$root/rtl/common/rast_reset_seen.sv" \
  "$root/rtl/tile/rast_setup.sv" \
  "$here/tb_setup.sv" \
  > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log" >&2
    echo "run.sh: build failed, log in $build_dir/build.log" >&2
    exit 1
  }

# a PASS line and a zero exit are both needed
simulate() {
  local log="$1"
  shift
  local status=0
  timeout "$run_limit_seconds" "$build_dir/obj/Vtb_setup" "$@" > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^tb_setup: PASS" "$log"; then
    return 1
  fi
}

failed=0
run_case() {
  local name="$1"
  shift
  if simulate "$build_dir/$name.log" "$@"; then
    grep "^tb_setup: PASS" "$build_dir/$name.log"
  else
    grep "^tb_setup: FAIL" "$build_dir/$name.log" | head -n 20 >&2 || true
    echo "run.sh: run $name failed, log in $build_dir/$name.log" >&2
    failed=1
  fi
}

run_case stream "+cases=$build_dir/cases.txt" +mode=stream
for seed in "${random_seeds[@]}"; do
  run_case "random_$seed" "+cases=$build_dir/cases.txt" +mode=random "+seed=$seed"
done

# self-test: bit 1 of A0 (result bit 116, bit 0 of hex digit 30 from the
# right) flipped in the first expected result must be reported
corrupt_case=$(awk 'NR > 1 && $3 == 0 && length($4) >= 40 { print $1; exit }' "$build_dir/cases.txt")
awk -v target="$corrupt_case" '
  BEGIN { digits = "0123456789abcdef" }
  $1 == target {
    at = length($4) - 29
    position = index(digits, substr($4, at, 1))
    flipped = (position % 2 == 1) ? position + 1 : position - 1
    $4 = substr($4, 1, at - 1) substr(digits, flipped, 1) substr($4, at + 1)
  }
  { print }
' "$build_dir/cases.txt" > "$build_dir/cases_corrupt.txt"
if simulate "$build_dir/self_test.log" "+cases=$build_dir/cases_corrupt.txt" +mode=stream; then
  echo "run.sh: self-test failed: the bench passed a corrupted expectation" >&2
  failed=1
elif ! grep -q "^tb_setup: FAIL case $corrupt_case: A0" "$build_dir/self_test.log"; then
  echo "run.sh: self-test failed: no mismatch reported for case $corrupt_case" >&2
  failed=1
else
  echo "run.sh: self-test: corrupted case $corrupt_case detected"
fi

if [[ $failed -ne 0 ]]; then
  echo "run.sh: FAIL" >&2
  exit 1
fi
echo "run.sh: PASS"
