#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/unit/walk"
build_dir="${WALK_BUILD_DIR:-$root/build/h_walk/unit}"
# the machine is shared
jobs=2
# each simulation ends in well under a minute
run_limit_seconds=600
case_seed=1
stall_seed=7
# word_ready low in this share of cycles in the stall run, in percent
stall_percent=30
samples_list=("$@")
if [[ ${#samples_list[@]} -eq 0 ]]; then
  samples_list=(8 16 32)
fi

mkdir -p "$build_dir"
failures=0

run_sim() {
  local binary="$1" log="$2"
  shift 2
  local status=0
  timeout "$run_limit_seconds" "$binary" "$@" > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]]; then
    echo "run.sh: $log: simulation ended with status $status" >&2
    return 1
  fi
  if ! grep -q "^tb_walk: PASS" "$log"; then
    echo "run.sh: $log: no PASS line" >&2
    return 1
  fi
  return 0
}

for samples in "${samples_list[@]}"; do
  cases="$build_dir/cases_$samples.txt"
  bad_cases="$build_dir/cases_${samples}_bad.txt"
  obj="$build_dir/obj_$samples"

  # cases from the model, and a copy with one word flipped
  python3 "$here/gen_walk.py" --samples "$samples" --seed "$case_seed" --out "$cases"
  python3 - "$cases" "$bad_cases" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
words = [i for i, line in enumerate(lines) if line.startswith("W ")]
index = words[len(words) // 2]
value = int(lines[index].split()[1], 16) ^ 1
lines[index] = f"W {value:016x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

  # build
  # The bench keeps its counters in clocked processes with blocking updates,
  # so the warnings about that style and about unused bench signals are off.
  verilator --binary --timing --assert -j "$jobs" -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
    -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
    --timescale 1ns/1ps \
    -GSTAMP_SAMPLES="$samples" \
    -Mdir "$obj" \
    --top-module tb_walk \
    "$root/rtl/common/rast_pkg.sv" \
    "$root/rtl/common/rast_reset_seen.sv" \
    "$root/rtl/tile/rast_region_queue.sv" \
    "$root/rtl/tile/rast_region_prefix.sv" \
    "$root/rtl/tile/rast_region_positive.sv" \
    "$root/rtl/tile/rast_region_rows.sv" \
    "$root/rtl/tile/rast_region_test.sv" \
    "$root/rtl/tile/rast_region.sv" \
    "$root/rtl/tile/rast_stamp_test.sv" \
    "$root/rtl/tile/rast_stamp.sv" \
    "$here/tb_walk.sv" \
    > "$build_dir/build_$samples.log" 2>&1 || {
      tail -n 40 "$build_dir/build_$samples.log" >&2
      echo "run.sh: build failed, log in $build_dir/build_$samples.log" >&2
      exit 1
    }

  # runs
  if run_sim "$obj/Vtb_walk" "$build_dir/plain_$samples.log" +cases="$cases"; then
    echo "run.sh: $samples samples, no stalls: PASS"
  else
    failures=$((failures + 1))
  fi
  grep -E "^(FIGURE|tb_walk:)" "$build_dir/plain_$samples.log" || true

  if run_sim "$obj/Vtb_walk" "$build_dir/stall_$samples.log" +cases="$cases" \
       +stall="$stall_percent" +seed="$stall_seed"; then
    echo "run.sh: $samples samples, $stall_percent% stalls: PASS"
  else
    failures=$((failures + 1))
  fi

  # self-test: the flipped word must be found
  if run_sim "$obj/Vtb_walk" "$build_dir/bad_$samples.log" +cases="$bad_cases"; then
    echo "run.sh: $samples samples: the bench passed a flipped word" >&2
    failures=$((failures + 1))
  elif grep -q "word .* is .*, model" "$build_dir/bad_$samples.log"; then
    echo "run.sh: $samples samples, flipped word found: PASS"
  else
    echo "run.sh: $samples samples: the self-test failed for another reason" >&2
    failures=$((failures + 1))
  fi
done

if [[ $failures -ne 0 ]]; then
  echo "run.sh: $failures failures" >&2
  exit 1
fi
echo "run.sh: PASS"
