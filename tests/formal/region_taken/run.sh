#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/formal/region_taken"
build_dir="${FORMAL_BUILD_DIR:-$root/build/formal/region_taken}"

mkdir -p "$build_dir"
cp "$here/accept.sby" "$here/datapath_stubs.sv" "$root/rtl/common/rast_pkg.sv" \
  "$root/rtl/common/rast_reset_seen.sv" "$build_dir/"

# the descent and its queue without their simulation checks, which the proof
# takes as the handshake assumptions instead, and the descent with the accept
# checks at its end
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
PY

cd "$build_dir"

# the proof, then the self-test: accept cycles with a node under test occur
status=0
sby -f accept.sby prove > prove.log 2>&1 || status=$?
if [[ $status -ne 0 ]] || ! grep -q "DONE (PASS" prove.log; then
  tail -n 20 prove.log >&2
  echo "run.sh: the proof did not pass, log in $build_dir/prove.log" >&2
  exit 1
fi
echo "run.sh: no accept cycle reads taken_next: PASS"

sby -f accept.sby node_check > node_check.log 2>&1 || true
if ! grep -q "returned FAIL" node_check.log; then
  tail -n 20 node_check.log >&2
  echo "run.sh: an accept with a node under test must be found, log in $build_dir/node_check.log" >&2
  exit 1
fi
echo "run.sh: an accept cycle with a node under test is reached: PASS"
