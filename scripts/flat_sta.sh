#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
top_dir=${FLAT_TOP_DIR:-$root/build/signoff/rast_top}
tile_dir=${FLAT_TILE_DIR:-$root/build/signoff/rast_tile}
# sign-off keeps no netlist of the layout, so the netlists are the flow's
# final ones, written from the same databases
top_netlist=${FLAT_TOP_NETLIST:-$root/build/flow/rast_top/results/asap7/rast_top/base/6_final.v}
tile_netlist=${FLAT_TILE_NETLIST:-$root/build/views/rast_tile.v}
sdc=${FLAT_SDC:-$root/constraints/rast_top.sdc}
out=${FLAT_OUT:-$root/build/flat}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
# as many paths as the run records list
path_count=10
# FLAT_THREADS serves delay calculation and the search, and reading the
# parasitics stays on one thread. The caller pins the cores.
threads=${FLAT_THREADS:-1}

# every flavour at one corner, less the SRAM and placeholder flop views
corner_libs() {
  local process=$1
  ls "$lib_dir"/asap7sc7p5t_*VT_"${process}"_nldm_*.lib* | grep -v -e FAKE -e SRAM
}

# one session a corner and mode with that corner alone loaded, as sign-off
# times it. A run fails on a negative worst setup or hold slack (-0.0 among
# them), and on a session or report that gives no slack.
failed=0
run_one() {
  local corner=$1 process=$2 mode=$3
  local report=$out/${mode}_${corner}.rpt
  local log=$out/${mode}_${corner}.log
  local status=0
  FLAT_CORNER=$corner FLAT_MODE=$mode \
  FLAT_LIBS="$(corner_libs "$process" | tr '\n' ' ')" \
  FLAT_TOP_NETLIST=$top_netlist \
  FLAT_TILE_NETLIST=$tile_netlist \
  FLAT_TOP_SPEF=$top_dir/parasitics/$process.spef \
  FLAT_TILE_SPEF=$tile_dir/parasitics/$process.spef \
  FLAT_SDC=$sdc \
  FLAT_REPORT=$report FLAT_PATHS=$path_count \
    sta -threads "$threads" -no_init -exit "$root/flow/common/flat_sta.tcl" > "$log" 2>&1 || status=$?

  local setup="" hold="" verdict
  if [[ -f $report ]]; then
    setup=$(sed -n 's/^worst setup slack: \(-\{0,1\}[0-9][0-9.]*\) ps$/\1/p' "$report")
    hold=$(sed -n 's/^worst hold slack: \(-\{0,1\}[0-9][0-9.]*\) ps$/\1/p' "$report")
  fi
  if [[ $status -ne 0 || -z $setup || -z $hold ]]; then
    verdict="FAIL no slack (sta exit $status, log $log)"
  elif [[ $setup != -* && $hold != -* ]]; then
    verdict="PASS setup $setup ps, hold $hold ps"
  else
    verdict="FAIL setup $setup ps, hold $hold ps"
  fi
  [[ $verdict == PASS* ]] || failed=1
  printf '%-6s %-6s %s\n' "$mode" "$corner" "$verdict" >> "$out/summary.txt"
}

# each session needs about 36 GB at 1.65 million cells (run p8), so the runs
# may have to be taken one at a time through FLAT_RUNS (func/fast)
runs=${FLAT_RUNS:-func/slow func/fast shift/slow shift/fast}

rm -rf "$out"
mkdir -p "$out"
for run in $runs; do
  mode=${run%/*}
  corner=${run#*/}
  case $corner in
    slow) run_one slow SS "$mode" ;;
    fast) run_one fast FF "$mode" ;;
    *) echo "flat_sta.sh: unknown corner in $run" >&2; exit 2 ;;
  esac
done
cat "$out/summary.txt"
exit $failed
