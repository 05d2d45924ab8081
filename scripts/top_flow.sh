#!/usr/bin/env bash
# rast_top physical flow, one named stage at a time, into build/flow/rast_top/.
#
#   scripts/top_flow.sh views       tile views: the tile flow's, else a placeholder
#   scripts/top_flow.sh pins        rewrite flow/top/pin_order.txt from the RTL
#   scripts/top_flow.sh synth       synthesis, rast_tile a black box
#   scripts/top_flow.sh floorplan   outline, tiles, pins, channel regions, taps, grid
#   scripts/top_flow.sh place       global placement, repair of slew, load and fanout,
#                                   legalization
#   scripts/top_flow.sh report      pin order, slack, paths, utilization, Vt mix, picture
#   scripts/top_flow.sh cts         clock trunk and tree, leaf and tile clock balance,
#                                   timing repair, clock report and picture
#   scripts/top_flow.sh cts-adopt   the same on a placement copied into the build
#                                   folder, the stages before it taken as they are
#   scripts/top_flow.sh grt         global route to M7, congestion map and report
#   scripts/top_flow.sh ir          the top's static drop at the typical corner
#                                   (TOP_IR_STAGE, default 5_1_grt), summed
#                                   with the tile's own drop
#   scripts/top_flow.sh route       detailed route and fill cells
#   scripts/top_flow.sh finish      final report, GDS
#   scripts/top_flow.sh eco         timing repair and incremental route, variant eco
#   scripts/top_flow.sh recover     Vt swaps toward RVT in place on the routed top,
#                                   leakage before and after, variant rec; on the
#                                   tile views of a recovered tile (TOP_RECOVER_STAGE
#                                   names an unrouted database to recover alone)
#   scripts/top_flow.sh all         views to report
#   scripts/top_flow.sh clean       empty the build folder
#
# Arguments after the stage (VAR=value) go to the flow's make. Each stage runs
# only what is out of date, so a stopped run resumes.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/flow/rast_top
cpus=${FLOW_CPUS:-8-11}

# cores in a pinned list (4-7, 0,2,4), one thread each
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

# tile views from TILE_VIEWS, else build/views/ once the tile flow has
# written them, else a placeholder of TILE_SIDE um
placeholder_side=${TILE_SIDE:-75}

views=${TILE_VIEWS:-$root/build/views}
if [[ -z ${TILE_VIEWS:-} && ! -f $views/rast_tile.lef ]]; then
  views=$build/tile
  placeholder=1
fi

# tile layout for the GDS merge, none with the placeholder
tile_gds=${TILE_GDS:-$root/build/flow/rast_tile/results/asap7/rast_tile/${TILE_FINAL_VARIANT:-base}/6_final.gds}
if [[ -n ${placeholder:-} ]]; then
  tile_gds=
fi

run_make() {
  mkdir -p "$build"
  # MAKEFLAGS is cleared so that the flow's make runs its steps one after
  # another even when called from a parallel make (CI)
  MAKEFLAGS= taskset -c "$cpus" make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/top/config.mk" \
    WORK_HOME="$build" \
    TILE_VIEWS="$views" \
    TILE_GDS="$tile_gds" \
    NUM_CORES="$(count_cpus "$cpus")" \
    'DONT_USE_CELLS=$(TOP_DONT_USE_CELLS)' \
    "${flow_args[@]}" \
    "$@"
}

stage_views() {
  if [[ -n ${placeholder:-} ]]; then
    python3 "$root/flow/top/tile_placeholder.py" --spec "$root/doc/interface.rst" \
      --side "$placeholder_side" --out "$views"
    return
  fi
  for view in rast_tile.lef rast_tile_ss.lib rast_tile_ff.lib; do
    [[ -f $views/$view ]] || { echo "top_flow.sh: $views/$view is missing" >&2; exit 1; }
  done
  echo "top_flow.sh: tile views from $views"
}

stage_pins() {
  (cd "$root" && python3 scripts/pin_order.py write)
}

stage_synth() {
  stage_views
  run_make synth
}

stage_floorplan() {
  stage_views
  run_make floorplan
  python3 "$root/scripts/pin_order.py" --order "$root/flow/top/pin_order.txt" \
    check "$build/results/asap7/rast_top/base/2_floorplan.odb"
}

# a global placement that diverged stops on a snapshot short of its
# overflow target, and the flow would legalize it all the same
stage_place() {
  stage_floorplan
  run_make 3_3_place_gp
  if grep -q 'GPL-0999' "$build/logs/asap7/rast_top/base/3_3_place_gp.log"; then
    echo "top_flow.sh: global placement diverged and reverted (GPL-0999); see 3_3_place_gp.log" >&2
    exit 1
  fi
  run_make 3_5_place_dp
}

stage_report() {
  local odb=$build/results/asap7/rast_top/base/3_5_place_dp.odb
  [[ -f $odb ]] || { echo "top_flow.sh: no placed database $odb" >&2; exit 1; }
  python3 "$root/scripts/pin_order.py" --order "$root/flow/top/pin_order.txt" check "$odb"
  QT_QPA_PLATFORM=offscreen run_make run RUN_SCRIPT="$root/flow/top/report_place.tcl" \
    RUN_LOG_NAME_STEM=3_report_place
}

# report script in an openroad session of its own
run_report() {
  QT_QPA_PLATFORM=offscreen run_make run RUN_SCRIPT="$root/flow/top/$1" RUN_LOG_NAME_STEM="$2" "${@:3}"
}

# clock report and picture
report_cts() {
  local reports=$build/reports/asap7/rast_top/base
  run_report report_clock.tcl 4_report_clock
  run_report clock_picture.tcl 4_clock_picture
  convert "mvg:$reports/4_top_clock.mvg" "$reports/4_top_clock.png"
}

stage_cts() {
  run_make cts
  report_cts
}

# tree stage alone on a placement copied from another run's build folder,
# where make would redo synthesis on the copy's older sources
stage_cts_adopt() {
  run_make do-cts
  report_cts
}

# report and congestion map also after a failed route, from the database
# that the router wrote then. The stage fails all the same.
stage_grt() {
  local status=0
  run_report global_route.tcl 5_1_grt || status=$?
  run_report report_grt.tcl 5_report_grt
  return "$status"
}

# typical corner only, as in sign-off's ir check. TILE_IR names the tile's
# own drop analysis, by default its sign-off run's ir folder.
stage_ir() {
  local reports=$build/reports/asap7/rast_top/base
  run_report ir_top.tcl 5_ir_top CORNERS=typical
  python3 "$root/scripts/ir_sum.py" --top "$reports/ir" \
    --tile "${TILE_IR:-$root/build/signoff/rast_tile/ir}" | tee "$reports/ir/summed.txt"
}

stage_route() {
  run_make route
}

stage_finish() {
  run_make finish
}

# ECO as the tile's, into variant eco
stage_eco() {
  rm -rf "$build/results/asap7/rast_top/eco"
  run_make run RUN_SCRIPT="$root/flow/common/eco.tcl" RUN_LOG_NAME_STEM=eco FLOW_VARIANT=eco \
    ECO_SOURCE="$build/results/asap7/rast_top/base" ECO_REPORT="$build/eco_report.txt"
  # the stock steps copy the SDC from a 5_route.sdc that this variant never has
  cp "$build/results/asap7/rast_top/eco/6_1_fill.sdc" "$build/results/asap7/rast_top/eco/6_final.sdc"
  run_make FLOW_VARIANT=eco do-6_report do-gds
}

# Vt recovery as the tile's, from TOP_RECOVER_SOURCE (base or eco) into
# variant rec. An earlier stage named by TOP_RECOVER_STAGE (4_cts or 5_1_grt)
# is timed on the flow's estimate and only recovered and summarized, since it
# can't be finished.
stage_recover() {
  local base=$build/results/asap7/rast_top/${TOP_RECOVER_SOURCE:-base}
  local rec=$build/results/asap7/rast_top/rec
  local vt=$build/vt
  local stem=${TOP_RECOVER_STAGE:-6_final}
  local parasitics=placement
  local out=$stem.odb
  case $stem in
    6_final) parasitics=spef out=6_1_fill.odb ;;
    5_*) parasitics=global_route ;;
  esac
  rm -rf "$rec" "$vt"
  mkdir -p "$rec" "$vt"
  # the tiles' own view at TT, without which the timer stops (STA-1112)
  local typical='VT_LEAKAGE_TYPICAL_LIBS=$(TYPICAL_LIB_FILES)'
  run_report ../common/vt_leakage.tcl vt_leakage_before FLOW_VARIANT=rec "$typical" \
    VT_LEAKAGE_DB="$base/$stem.odb" VT_LEAKAGE_SUMMARY="$vt/before.tsv"
  run_report ../common/vt_recover.tcl vt_recover FLOW_VARIANT=rec VT_RECOVER_IN="../${TOP_RECOVER_SOURCE:-base}/$stem.odb" \
    VT_RECOVER_SDC="../${TOP_RECOVER_SOURCE:-base}/$stem.sdc" VT_RECOVER_OUT="$out" VT_RECOVER_PARASITICS="$parasitics" \
    VT_RECOVER_SPEF="$base/6_final.spef" VT_RECOVER_REPORT="$vt/recover.txt"

  if [[ $stem == 6_final ]]; then
    # the stock do-6_final.sdc copies 5_route.sdc, which this variant has not
    cp "$rec/6_1_fill.sdc" "$rec/6_final.sdc"
    run_make FLOW_VARIANT=rec do-6_report do-gds
  fi

  run_report ../common/vt_leakage.tcl vt_leakage_after FLOW_VARIANT=rec "$typical" \
    VT_LEAKAGE_DB="$stem.odb" VT_LEAKAGE_SUMMARY="$vt/after.tsv"
  python3 "$root/flow/common/vt_leakage_table.py" --before "$vt/before.tsv" --after "$vt/after.tsv" \
    --recovery "$vt/recover.txt" --out "$vt/leakage.rst" \
    --run "rec from ${TOP_RECOVER_SOURCE:-base} $stem" --commit "$(git -C "$root" rev-parse --short HEAD)"
}

stage=${1:-}
flow_args=("${@:2}")

case $stage in
  views) stage_views ;;
  pins) stage_pins ;;
  synth) stage_synth ;;
  floorplan) stage_floorplan ;;
  place) stage_place ;;
  report) stage_report ;;
  cts) stage_cts ;;
  cts-adopt) stage_cts_adopt ;;
  grt) stage_grt ;;
  ir) stage_ir ;;
  route) stage_route ;;
  finish) stage_finish ;;
  eco) stage_eco ;;
  recover) stage_recover ;;
  all) stage_place && stage_report ;;
  clean) rm -rf "$build" ;;
  *) sed -n '2,29p' "$0" >&2; exit 2 ;;
esac
