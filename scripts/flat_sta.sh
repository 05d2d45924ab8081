#!/usr/bin/env bash
# Flat timing of the whole block: rast_top with its 16 tiles, each level's final
# netlist and parasitics from its whole sign-off run, at the slow and fast
# corners in both modes, one sta session a corner and mode (a session with one
# corner loaded, as sign-off times it).
#
#   scripts/flat_sta.sh            all four runs, summary in build/flat/summary.txt
#   FLAT_RUNS="func/fast" scripts/flat_sta.sh   the runs named
#
# FLAT_TOP_DIR and FLAT_TILE_DIR name the sign-off output folders (default
# build/signoff/rast_top and build/signoff/rast_tile), whose parasitics/SS.spef
# and FF.spef sign-off extracted from the final layout. The netlists are the
# flow's final ones, written from the same databases (FLAT_TOP_NETLIST,
# FLAT_TILE_NETLIST; defaults the top's 6_final.v and the tile's view netlist),
# since sign-off keeps no netlist file of the layout. Any missing file or
# failed run ends the script with an error; a summary row is written only for a
# run that finished.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
top_dir=${FLAT_TOP_DIR:-$root/build/signoff/rast_top}
tile_dir=${FLAT_TILE_DIR:-$root/build/signoff/rast_tile}
top_netlist=${FLAT_TOP_NETLIST:-$root/build/flow/rast_top/results/asap7/rast_top/base/6_final.v}
tile_netlist=${FLAT_TILE_NETLIST:-$root/build/views/rast_tile.v}
out=$root/build/flat
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
# ten worst paths of each check, as the run records list
path_count=10
# threads of each sta session (FLAT_THREADS, default 1) for delay calculation
# and the search; the caller pins the cores. Reading the parasitics stays on
# one thread
threads=${FLAT_THREADS:-1}

# the kit's NLDM Liberty of every flavour at a process corner (SS or FF),
# without the SRAM and the placeholder flop views, which the design doesn't use
corner_libs() {
  local process=$1
  ls "$lib_dir"/asap7sc7p5t_*VT_"${process}"_nldm_*.lib* | grep -v -e FAKE -e SRAM
}

run_one() {
  local corner=$1 process=$2 mode=$3
  local report=$out/${mode}_${corner}.rpt
  FLAT_CORNER=$corner FLAT_MODE=$mode \
  FLAT_LIBS="$(corner_libs "$process" | tr '\n' ' ')" \
  FLAT_TOP_NETLIST=$top_netlist \
  FLAT_TILE_NETLIST=$tile_netlist \
  FLAT_TOP_SPEF=$top_dir/parasitics/$process.spef \
  FLAT_TILE_SPEF=$tile_dir/parasitics/$process.spef \
  FLAT_SDC=$root/constraints/rast_top.sdc \
  FLAT_REPORT=$report FLAT_PATHS=$path_count \
    sta -threads "$threads" -no_init -exit "$root/flow/common/flat_sta.tcl" > "$out/${mode}_${corner}.log" 2>&1
  printf '%-6s %-6s %s\n' "$mode" "$corner" "$(sed -n '2,3p' "$report" | tr '\n' ' ')" >> "$out/summary.txt"
}

# FLAT_RUNS picks runs as mode/corner words (default all four); each
# session needs about 36 GB at 1.65 million cells (run p8), so runs may
# have to be taken one at a time as memory allows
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
