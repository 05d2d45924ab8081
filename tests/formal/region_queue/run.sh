#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
here="$root/tests/formal/region_queue"
build_dir="${FORMAL_BUILD_DIR:-$root/build/formal/region_queue}"

mkdir -p "$build_dir"
cp "$here/queue.sby" "$here/queue_miter.sv" "$root/rtl/common/rast_reset_seen.sv" "$build_dir/"

# the queue with a parameter that applies the change (slot 2 written at every
# write that meets a pop), its slots and count brought out to ports
python3 - "$root/rtl/tile/rast_region_queue.sv" "$build_dir/queues.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
header = "  parameter int DEPTH = 2\n) ("
ports = "  output logic             full_next\n);"
condition = "if (take_write && COUNT_W'(k + 1) == count) begin"
if header not in text or ports not in text or condition not in text:
    sys.exit("run.sh: rast_region_queue.sv no longer has the expected parameters, ports or slot condition")
text = text.replace(header, "  parameter int DEPTH = 2,\n  parameter bit CHANGED = 0\n) (")
text = text.replace(ports, "  output logic             full_next,\n"
                    "  output logic [DEPTH*WIDTH-1:0] slots,\n"
                    "  output logic [$clog2(DEPTH+1)-1:0] count_out\n);")
text = text.replace(condition, "if (take_write && ((CHANGED && k == 2) || COUNT_W'(k + 1) == count)) begin")
text = text.replace("\nendmodule", "\n  always_comb begin\n"
                    "    for (int k = 0; k < DEPTH; k++) slots[k*WIDTH +: WIDTH] = slot[k];\n"
                    "    count_out = count;\n  end\n\nendmodule")
open(sys.argv[2], "w").write(text)
PY

cd "$build_dir"
SBY_FILE=queue.sby
SBY_DIR="$build_dir"
SBY_LABEL=region_queue
source "$root/tests/formal/sby_steps.sh"

# the proof, then the self-test: without the descent's rule the change shows
expect_pass prove "slot 2 written at every write with a pop: outputs equal while valid"
expect_fail any_write "writes to a full queue allowed: the change shows"
