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
python3 - "$root/rtl/tile" "$here/accept_check.sv" "$build_dir" <<'PY'
import re
import sys
tile, check, out = sys.argv[1:]
pattern = re.compile(r"assert \([^;]*?\)\s*else \$error\([^;]*\);", re.S)
queue = open(f"{tile}/rast_region_queue.sv").read()
region = open(f"{tile}/rast_region.sv").read()
end = region.rindex("endmodule")
region = region[:end] + open(check).read().lstrip("\n") + region[end + len("endmodule"):]
for name, text in (("queue.sv", queue), ("region.sv", region)):
    stripped, count = pattern.subn("begin end", text)
    if count == 0:
        sys.exit(f"run.sh: no simulation check found in the source of {name}")
    open(f"{out}/{name}", "w").write(stripped)
stubs = []
for name in ("rast_region_rows", "rast_region_test", "rast_region_positive"):
    text = open(f"{tile}/{name}.sv").read()
    start = text.index(f"module {name}")
    stubs.append(text[start:text.index("\n);", start) + 4] + "\nendmodule\n")
open(f"{out}/datapath_stubs.sv", "w").write("\n".join(stubs))
PY

cd "$build_dir"
SBY_FILE=accept.sby
SBY_DIR="$build_dir"
SBY_LABEL=region_taken
source "$root/tests/formal/sby_steps.sh"

# the proof, then the self-test: accept cycles with a node under test occur
expect_pass prove "no accept cycle reads taken_next"
expect_fail node_check "an accept cycle with a node under test is reached"
