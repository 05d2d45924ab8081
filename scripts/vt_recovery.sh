#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cpus=${FLOW_CPUS:-4-7}

usage() {
  echo "usage: scripts/vt_recovery.sh LEVEL IN OUT PARASITICS RUN [SPEF] (doc/flow.rst)" >&2
  exit 2
}

[[ $# -ge 5 ]] || usage
level=$1 in=$2 out=$3 parasitics=$4 run=$5 spef=${6:-}
case $level in
  tile) dont_use='$(TILE_DONT_USE_CELLS)' ;;
  top) dont_use='$(TOP_DONT_USE_CELLS)' ;;
  *) usage ;;
esac
build=$root/build/flow/rast_$level
vt=$build/vt
mkdir -p "$vt"

# flow's make on the level's configuration, one thread a pinned core
run_flow() {
  local script=$1 stem=$2
  shift 2
  env "$@" taskset -c "$cpus" make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$build" \
    NUM_CORES="$(taskset -c "$cpus" nproc)" \
    "DONT_USE_CELLS=$dont_use" \
    run RUN_SCRIPT="$root/flow/common/$script" RUN_LOG_NAME_STEM="$stem"
}

summarize() {
  local db=$1 summary=$2
  run_flow vt_leakage.tcl "vt_leakage_${db%.odb}" \
    VT_LEAKAGE_DB="$db" VT_LEAKAGE_SUMMARY="$summary"
}

summarize "$in" "$vt/${run}_before.tsv"
run_flow vt_recover.tcl vt_recover \
  VT_RECOVER_IN="$in" VT_RECOVER_OUT="$out" VT_RECOVER_PARASITICS="$parasitics" \
  VT_RECOVER_SPEF="$spef" VT_RECOVER_REPORT="$vt/${run}_recover.txt"
summarize "$out" "$vt/${run}_after.tsv"
python3 "$root/flow/common/vt_leakage_table.py" \
  --before "$vt/${run}_before.tsv" --after "$vt/${run}_after.tsv" \
  --recovery "$vt/${run}_recover.txt" --out "$vt/${run}_leakage.rst" \
  --run "$run" --commit "$(git -C "$root" rev-parse --short HEAD)"
