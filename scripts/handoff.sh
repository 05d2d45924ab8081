#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cpus=${FLOW_CPUS:-8-9}
variant=${TILE_FINAL_VARIANT:-base}
top_results=${HANDOFF_TOP_RESULTS:-$root/build/flow/rast_top/results/asap7/rast_top/base}
tile_results=${HANDOFF_TILE_RESULTS:-$root/build/flow/rast_tile/results/asap7/rast_tile/$variant}
tile_views=${TILE_VIEWS:-$root/build/views}
estimate=${HANDOFF_ESTIMATE:-}

out=$root/build/handoff
if [[ -n $estimate ]]; then
  out=$root/build/handoff-test
fi
work=$out/work

# one openroad session in the flow of a level, with its results folder as the source
run_session() {
  local level=$1 results=$2 script=$3 stem=$4
  shift 4
  MAKEFLAGS= QT_QPA_PLATFORM=offscreen taskset -c "$cpus" make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$work/flow_$level" \
    RESULTS_DIR="$results" \
    TILE_VIEWS="$tile_views" \
    TILE_GDS= \
    NUM_CORES="$threads" \
    "DONT_USE_CELLS=\$(${level^^}_DONT_USE_CELLS)" \
    run RUN_SCRIPT="$root/flow/common/$script" RUN_LOG_NAME_STEM="$stem" \
    "$@" > "$work/$stem.log" 2>&1 \
    || { tail -20 "$work/$stem.log" >&2; echo "handoff: $stem failed, log $work/$stem.log" >&2; exit 1; }
  echo "handoff: $stem done"
}

write_views() {
  # sources
  if [[ -n $estimate ]]; then
    top_sources=("$top_results/$estimate.odb")
  else
    top_sources=("$top_results"/6_final.{odb,spef,v,gds})
  fi
  tile_sources=("$tile_results"/6_final.{odb,spef,v,gds} "$tile_views"/rast_tile.lef
                "$tile_views"/rast_tile_{ss,tt,ff}.lib)
  missing=0
  for source in "${top_sources[@]}" "${tile_sources[@]}"; do
    if [[ ! -f $source ]]; then
      echo "handoff: missing $source" >&2
      missing=1
    fi
  done
  if ((missing)); then
    exit 1
  fi

  rm -rf "$out"
  mkdir -p "$work"
  if [[ -n $estimate ]]; then
    {
      echo "test views from $estimate with estimated wires; not a hand-off"
      echo "not written: rast_top.gds, rast_top.v, rast_top_{ss,tt,ff}.spef"
    } > "$out/TEST_ONLY"
  fi

  threads=$(taskset -c "$cpus" nproc)

  # top timing models and abstract, a corner a session
  top_estimate=(${estimate:+VIEW_ESTIMATE=$estimate})
  run_session top "$top_results" views.tcl views_slow CORNERS=slow VIEW_CORNER=slow \
    VIEWS_DIR="$out" VIEW_LEF=1 "${top_estimate[@]}"
  run_session top "$top_results" views.tcl views_typical CORNERS=typical VIEW_CORNER=typical \
    VIEWS_DIR="$out" "${top_estimate[@]}"
  run_session top "$top_results" views.tcl views_fast CORNERS=fast VIEW_CORNER=fast \
    VIEWS_DIR="$out" "${top_estimate[@]}"
  mv "$out/rast_top_views.sdc" "$work/"

  # constraints of each mode
  for mode in func shift; do
    run_session top "$top_results" mode_sdc.tcl sdc_top_$mode CORNERS=slow \
      SIGNOFF_MODE=$mode MODE_SDC="$out/rast_top_$mode.sdc" "${top_estimate[@]}"
    run_session tile "$tile_results" mode_sdc.tcl sdc_tile_$mode CORNERS=slow \
      SIGNOFF_MODE=$mode MODE_SDC="$out/rast_tile_$mode.sdc"
  done

  # netlists, parasitics, layout and pin order
  cp "$root/flow/top/pin_order.txt" "$out/rast_top_pin_order.txt"
  cp "$tile_results/6_final.v" "$out/rast_tile.v"
  for suffix in ss tt ff; do
    cp "$tile_results/6_final.spef" "$out/rast_tile_$suffix.spef"
  done
  if [[ -z $estimate ]]; then
    cp "$top_results/6_final.v" "$out/rast_top.v"
    cp "$top_results/6_final.gds" "$out/rast_top.gds"
  fi
}

# each reading check runs whatever the others gave, and its log stays in work/
check() {
  local name=$1
  shift
  if taskset -c "$cpus" "$@" > "$work/$name.log" 2>&1; then
    tail -1 "$work/$name.log"
  else
    tail -16 "$work/$name.log"
    failed+=("$name")
  fi
}

read_views() {
  if [[ ! -d $work ]]; then
    echo "handoff: no views in $out to read" >&2
    exit 1
  fi
  failed=()

  # pin order against the layout
  if [[ -n $estimate ]]; then
    top_odb=$top_results/$estimate.odb
  else
    top_odb=$top_results/6_final.odb
  fi
  check pin_order python3 "$root/scripts/pin_order.py" --order "$root/flow/top/pin_order.txt" \
    check "$top_odb"

  # the abstract and models in a parent, against the port budgets
  check parent python3 "$root/scripts/handoff_timing.py" --views "$out" \
    --limits "$root/signoff/rast_top.limits.toml" --out "$work/parent"

  # mode SDCs on the netlists, as a flat timing run reads them
  kit_libs=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)
  for mode in func shift; do
    check read_sdc_tile_$mode python3 "$root/scripts/handoff_sdc.py" --sdc "$out/rast_tile_$mode.sdc" \
      --top rast_tile --netlist "$out/rast_tile.v" --liberty "${kit_libs[@]}" --out "$work/read_sdc"
    if [[ -z $estimate ]]; then
      check read_sdc_top_$mode python3 "$root/scripts/handoff_sdc.py" --sdc "$out/rast_top_$mode.sdc" \
        --top rast_top --netlist "$out/rast_tile.v" "$out/rast_top.v" --liberty "${kit_libs[@]}" \
        --out "$work/read_sdc"
    fi
  done
  if [[ -n $estimate ]]; then
    echo "handoff: not run: the top's mode SDCs on its netlist, which a test build does not write"
  fi

  # abstracts against their layouts, and the tile in the top's GDS against its own
  check layout_tile "${PYTHON_EXE:-python3}" "$root/scripts/handoff_layout.py" \
    --lef "$tile_views/rast_tile.lef" --gds "$tile_results/6_final.gds"
  if [[ -n $estimate ]]; then
    top_gds=${HANDOFF_TEST_GDS:-}
  else
    top_gds=$out/rast_top.gds
  fi
  top_layout=(--lef "$out/rast_top.lef" --south-signals --supply-layer M9 --obstructed-through M7)
  if [[ -n $top_gds ]]; then
    top_layout+=(--gds "$top_gds" --block rast_tile --block-gds "$tile_results/6_final.gds")
  else
    echo "handoff: not run: the top's abstract against a GDS, since HANDOFF_TEST_GDS is not set"
  fi
  check layout_top "${PYTHON_EXE:-python3}" "$root/scripts/handoff_layout.py" "${top_layout[@]}"

  if [[ -n $estimate ]]; then
    cat "$out/TEST_ONLY"
  fi
  if ((${#failed[@]})); then
    echo "handoff: FAIL: ${failed[*]}"
    exit 1
  fi
  echo "handoff: PASS: views of rast_top in $out"
}

case ${1:-all} in
  all) write_views; read_views ;;
  check) read_views ;;
  *) echo "unknown step '$1'; steps: all (default), check (doc/flow.rst)" >&2; exit 2 ;;
esac
