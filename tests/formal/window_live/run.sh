#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/formal/window_live"
build_dir="${FORMAL_BUILD_DIR:-$root/build/formal/window_live}"

mkdir -p "$build_dir"
cp "$here/window.sby" "$root/rtl/common/rast_pkg.sv" "$root/rtl/common/rast_reset_seen.sv" "$build_dir/"

# setup without its simulation check and with the check of window_check.sv at
# its end. The multipliers keep only their ports, so their products are free
# in every cycle.
python3 "$root/tests/formal/stage_rtl.py" "$root/rtl/tile" "$build_dir" \
  --copy rast_setup setup.sv "$here/window_check.sv" \
  --stubs multiplier_stub.sv rast_mul25

cd "$build_dir"
SBY_FILE=window.sby
SBY_DIR="$build_dir"
SBY_LABEL=window_live
source "$root/tests/formal/sby_steps.sh"

# the proof, then the self-test: the next triangle writes w' in the cycle
# before the window load
expect_pass prove "no w' write between the window start and the cycle before the window load"
expect_fail next_weight "a w' write in the cycle before the window load is reached"
