#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/flow/rast_tile
stage=${1:-3_place.odb}
cpus=${FLOW_CPUS:-4-7}

if [[ ! -f $build/results/asap7/rast_tile/base/$stage ]]; then
  echo "unit_paths.sh: $stage not found; run scripts/tile_flow.sh first" >&2
  exit 1
fi

taskset -c "$cpus" make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/tile/config.mk" \
  WORK_HOME="$build" \
  RTL_DIR="$build/rtl" \
  UNIT_PATHS_STAGE="$stage" \
  UNIT_PATHS_REPORT="$build/unit_paths_${stage%.odb}.txt" \
  run RUN_SCRIPT="$root/scripts/unit_paths.tcl" RUN_LOG_NAME_STEM="unit_paths_${stage%.odb}"
test -s "$build/unit_paths_${stage%.odb}.txt"
