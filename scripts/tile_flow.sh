#!/usr/bin/env bash
# rast_tile physical flow, one named stage at a time, into build/flow/rast_tile/.
#
#   scripts/tile_flow.sh synth       synthesis, cells by unit, core size
#   scripts/tile_flow.sh floorplan   outline, clock-gate test enables, scan flops, taps, grid
#   scripts/tile_flow.sh place       placement, chains stitched after the first pass
#   scripts/tile_flow.sh report      slack, paths, utilization, Vt mix, picture, placed.odb
#   scripts/tile_flow.sh cts         clock tree, port budgets re-read, repair
#   scripts/tile_flow.sh all         synth to report
#   scripts/tile_flow.sh clean       empty the build folder
#
# Each stage runs only what is out of date, so a stopped run resumes. FLOW_CPUS
# names the cores that the run is pinned to. Synthesis reads a copy of
# rtl/ taken by the synth stage (or by the first stage that finds none), so
# that edits in the tree during a run don't restart it; the copy records the
# commit and the files that differed from it.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/flow/rast_tile
results=$build/results/asap7/rast_tile/base
reports=$build/reports/asap7/rast_tile/base
cpus=${FLOW_CPUS:-4-7}

# threads = cores in the pinned list (e.g. "4-7" or "0,2,4"), so that the
# tools never run more threads than the run has cores
count_cpus() {
  local count=0 part
  local IFS=,
  for part in $1; do
    if [[ $part == *-* ]]; then
      count=$((count + ${part#*-} - ${part%-*} + 1))
    else
      count=$((count + 1))
    fi
  done
  echo "$count"
}
slow_libs=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

run_make() {
  mkdir -p "$build"
  taskset -c "$cpus" make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/tile/config.mk" \
    WORK_HOME="$build" \
    RTL_DIR="$build/rtl" \
    NUM_CORES="$(count_cpus "$cpus")" \
    'DONT_USE_CELLS=$(TILE_DONT_USE_CELLS)' \
    "$@"
}

copy_rtl() {
  verilator --lint-only -Wno-fatal "$root/rtl/common/rast_pkg.sv" \
    $(ls "$root"/rtl/common/*.sv | grep -v /rast_pkg.sv) "$root"/rtl/tile/*.sv \
    --top-module rast_tile
  rm -rf "$build/rtl"
  mkdir -p "$build/rtl/common" "$build/rtl/tile"
  cp "$root"/rtl/common/*.sv "$build/rtl/common/"
  cp "$root"/rtl/tile/*.sv "$build/rtl/tile/"
  {
    git -C "$root" rev-parse HEAD
    git -C "$root" status --short -- rtl/common rtl/tile
  } > "$build/rtl/SOURCE"
}

synthesize() {
  run_make synth
  python3 "$root/flow/common/unit_cells.py" --netlist "$results/1_2_yosys.v" \
    --top rast_tile --liberty "${slow_libs[@]}" | tee "$build/synth_units.txt"
  # 60% of the core for cells with scan (plan, Floorplan); a 1.08 um margin
  # (four rows) gives the edge pins an access lane outside the rows
  if [[ ! -f $build/core_size.mk || $results/1_2_yosys.v -nt $build/core_size.mk ]]; then
    python3 "$root/flow/common/core_size.py" --netlist "$results/1_2_yosys.v" \
      --top rast_tile --liberty "${slow_libs[@]}" \
      --utilization 0.60 --margin 1.08 --out "$build/core_size.mk"
  fi
}

stage_synth() {
  copy_rtl
  synthesize
}

stage_floorplan() {
  [[ -d $build/rtl ]] || copy_rtl
  synthesize
  run_make floorplan
}

stage_place() {
  stage_floorplan
  run_make place
}

stage_report() {
  stage_place
  QT_QPA_PLATFORM=offscreen run_make run RUN_SCRIPT="$root/flow/common/place_report.tcl" \
    RUN_LOG_NAME_STEM=place_report
  cp "$results/3_place.odb" "$build/placed.odb"
}

stage_cts() {
  stage_place
  run_make cts
}

case ${1:-} in
  synth) stage_synth ;;
  floorplan) stage_floorplan ;;
  place) stage_place ;;
  report) stage_report ;;
  cts) stage_cts ;;
  all) stage_report ;;
  clean) rm -rf "$build" ;;
  *)
    sed -n '2,15p' "$0" | sed 's/^# \{0,1\}//'
    exit 2
    ;;
esac
