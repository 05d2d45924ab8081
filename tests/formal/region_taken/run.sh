#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/formal/region_taken"
build_dir="${FORMAL_BUILD_DIR:-$root/build/formal/region_taken}"

mkdir -p "$build_dir"
cp "$here/accept.sby" "$root/rtl/common/rast_pkg.sv" "$root/rtl/common/rast_reset_seen.sv" "$build_dir/"

# the descent and its queue without their simulation checks, which the proof
# takes as the handshake assumptions instead, and the descent with the accept
# checks at its end. The row adders, corner tests and sign flags keep only
# their ports, so their outputs are free in every cycle.
python3 "$root/tests/formal/stage_rtl.py" "$root/rtl/tile" "$build_dir" \
  --copy rast_region_queue queue.sv \
  --copy rast_region region.sv "$here/accept_check.sv" \
  --stubs datapath_stubs.sv rast_region_rows rast_region_test rast_region_positive

cd "$build_dir"
SBY_FILE=accept.sby
SBY_DIR="$build_dir"
SBY_LABEL=region_taken
source "$root/tests/formal/sby_steps.sh"

# the proof, then the self-test: accept cycles with a node under test occur
expect_pass prove "no accept cycle reads taken_next"
expect_fail node_check "an accept cycle with a node under test is reached"
