#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/flow/rast_tile
results=$build/results/asap7/rast_tile/base
reports=$build/reports/asap7/rast_tile/base
logs=$build/logs/asap7/rast_tile/base
views=$root/build/views
keys=$build/keys
cpus=${FLOW_CPUS:-4-7}
flow_name=tile_flow
key_root=
source "$root/scripts/flow_keys.sh"

slow_libs=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

run_make() {
  mkdir -p "$build"
  # MAKEFLAGS is cleared so that the flow's make runs its steps one after
  # another even when called from a parallel make (CI)
  MAKEFLAGS= taskset -c "$cpus" make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/tile/config.mk" \
    WORK_HOME="$build" \
    RTL_DIR="$build/rtl" \
    NUM_CORES="$(count_cpus "$cpus")" \
    'DONT_USE_CELLS=$(TILE_DONT_USE_CELLS)' \
    'FILL_CELLS=$(TILE_FILL_CELLS)' \
    "$@"
}

# a report script in a session of its own, with the picture drawn offscreen
run_script() {
  local script=$1 stem=$2
  shift 2
  QT_QPA_PLATFORM=offscreen run_make run RUN_SCRIPT="$root/flow/common/$script" \
    RUN_LOG_NAME_STEM="$stem" "$@"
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

# SDC and the signoff procedures that it sources
sdc_files=("$root/constraints/rast_tile.sdc" /opt/signoff/sdc.tcl)
timing_settings=(DONT_USE_CELLS CORNERS SLOW_LIB_FILES FAST_LIB_FILES BLOCK_SDC_FILE)

synth_key() {
  stage_key VERILOG_FILES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SDC_FILE ABC_CLOCK_PERIOD_IN_PS \
    DONT_USE_CELLS ASAP7_USE_VT CORNER LIB_FILES SYNTH_SCRIPT SYNTH_HIERARCHICAL \
    SYNTH_MINIMUM_KEEP_SIZE SYNTH_RTL_NAMES SYNTH_FAST_MODULES FAST_VT_TAG ADDER_MAP_FILE SYNTH_ARGS \
    ABC_AREA LATCH_MAP_FILE CLKGATE_MAP_FILE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS -- \
    "$(flow_script synth_preamble)" "$(flow_script synth_canonicalize)" "$(flow_script synth_odb)" \
    "$root/flow/common/unit_cells.py" "$root/flow/common/core_size.py"
}

synth_commands() {
  run_make clean_synth synth
  python3 "$root/flow/common/unit_cells.py" --netlist "$results/1_2_yosys.v" \
    --top rast_tile --liberty "${slow_libs[@]}" | tee "$build/synth_units.txt"
  # outline derivation, kept as a record only
  python3 "$root/flow/common/core_size.py" --netlist "$results/1_2_yosys.v" \
    --top rast_tile --liberty "${slow_libs[@]}" \
    --utilization 0.60 --margin 0.81 --out "$build/core_size.mk"
}

# the RTL is copied afresh for every stage chain, so that the synthesis key
# hashes the tree's RTL and not an earlier copy
synthesize() {
  copy_rtl
  run_keyed synth "$(synth_key)" synth_commands
}

stage_synth() {
  synthesize
}

floorplan_key() {
  stage_key "${timing_settings[@]}" DIE_AREA CORE_AREA POST_FLOORPLAN_TCL PDN_TCL TAPCELL_TCL \
    MACRO_PLACEMENT_TCL PLACE_SITE TIE_SEPARATION -- \
    "$results/1_synth.odb" "$results/1_synth.sdc" "${sdc_files[@]}" \
    "$(flow_script floorplan)" "$(flow_script macro_place)" "$(flow_script tapcell)" \
    "$(flow_script pdn)" "$root/flow/common/dft_util.tcl" "$root/flow/common/clock_gate_te.tcl" \
    "$root/flow/common/scan_swap.tcl" "$root/flow/common/vt_assign.tcl"
}

floorplan_commands() {
  run_make do-floorplan
}

stage_floorplan() {
  synthesize
  run_keyed floorplan "$(floorplan_key)" floorplan_commands
}

place_key() {
  stage_key "${timing_settings[@]}" PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
    PLACE_DENSITY PLACE_DENSITY_LB_ADDON GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
    CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    POST_RESIZE_TCL POST_DETAIL_PLACE_TCL PLACE_TNS_END_PERCENT PLACE_REPAIR_MAX_ITERATIONS \
    PLACE_REPAIR_ROUNDS DETAIL_PLACEMENT_ARGS -- \
    "$results/2_floorplan.odb" "$results/2_floorplan.sdc" "${sdc_files[@]}" \
    "$root/flow/common/report_util.tcl" \
    "$(flow_script global_place_skip_io)" "$(flow_script io_placement)" \
    "$(flow_script global_place)" "$(flow_script resize)" "$(flow_script detail_place)" \
    "$root/flow/common/dft_util.tcl" "$root/flow/common/scan_stitch.tcl"
}

place_commands() {
  run_make do-place
}

# global placement alone for CI, with the chains stitched and the pins
# placed, for the early sign-off, the scan flush and the floorplan checks.
# Its key is the placement's.
gpl_key() {
  place_key
}

gpl_commands() {
  run_make do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
}

stage_gpl() {
  stage_floorplan
  run_keyed gpl "$(gpl_key)" gpl_commands
  cp "$results/3_3_place_gp.odb" "$build/gplaced.odb"
}

stage_place() {
  stage_floorplan
  run_keyed place "$(place_key)" place_commands
}

# placement report, run every time, with placed.odb for the early sign-off
stage_report() {
  stage_place
  run_script place_report.tcl place_report
  cp "$results/3_place.odb" "$build/placed.odb"
}

cts_commands() {
  run_make do-cts
}

cts_key() {
  stage_key "${timing_settings[@]}" CTS_BUF_LIST CTS_ARGS CTS_BUF_DISTANCE \
    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING \
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT CTS_TNS_END_PERCENT \
    CTS_REPAIR_MAX_ITERATIONS CELL_PAD_IN_SITES_DETAIL_PLACEMENT -- \
    "$results/3_place.odb" "$results/3_place.sdc" "${sdc_files[@]}" "$(flow_script cts)" \
    "$root/flow/common/cts_post.tcl" "$root/flow/common/vt_assign.tcl" \
    "$root/flow/common/report_util.tcl"
}

# the reports are stages of their own, so that a report's edit redoes the
# report alone
report_key() {
  stage_key "${timing_settings[@]}" -- "$@" "${sdc_files[@]}" \
    "$root/flow/common/report_util.tcl" "$root/flow/common/vt_report.tcl"
}

cts_report_key() {
  report_key "$results/4_cts.odb" "$results/4_cts.sdc" "$root/flow/common/cts_report.tcl"
}

cts_report_commands() {
  run_script cts_report.tcl cts_report
}

stage_cts() {
  stage_place
  run_keyed cts "$(cts_key)" cts_commands
  run_keyed cts_report "$(cts_report_key)" cts_report_commands
}

grt_commands() {
  run_make do-5_1_grt
  python3 "$root/flow/common/grt_congestion.py" --log "$logs/5_1_grt.log" \
    --out "$build/grt_congestion.txt"
}

grt_key() {
  stage_key "${timing_settings[@]}" GLOBAL_ROUTE_ARGS FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL \
    POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SKIP_ANTENNA_REPAIR \
    MAX_REPAIR_ANTENNAS_ITER_GRT RECOVER_POWER GRT_REPAIR GRT_SLEW_MARGIN GRT_TNS_END_PERCENT \
    GRT_REPAIR_MAX_ITERATIONS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CELL_PAD_IN_SITES_DETAIL_PLACEMENT -- \
    "$results/4_cts.odb" "$results/4_cts.sdc" "$(flow_script global_route)" \
    "$root/flow/common/report_util.tcl" "$root/flow/common/grt_congestion.py"
}

grt_report_key() {
  report_key "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$root/flow/common/grt_report.tcl"
}

grt_report_commands() {
  run_script grt_report.tcl grt_report
}

stage_grt() {
  stage_cts
  run_keyed grt "$(grt_key)" grt_commands
  run_keyed grt_report "$(grt_report_key)" grt_report_commands
}

route_commands() {
  run_make do-5_2_route
}

route_key() {
  stage_key MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_ARGS \
    DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT \
    OR_SEED OR_K -- \
    "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$results/route.guide" \
    "$(flow_script detail_route)"
}

stage_route() {
  stage_grt
  run_keyed route "$(route_key)" route_commands
}

# filler cells in every gap, then the routed database of the flow
fill_commands() {
  run_make do-5_3_fillcell do-5_route do-5_route.sdc
}

fill_key() {
  stage_key FILL_CELLS -- "$results/5_2_route.odb" "$results/5_1_grt.sdc" \
    "$(flow_script fillcell)"
}

stage_fill() {
  stage_route
  run_keyed fill "$(fill_key)" fill_commands
}

finish_commands() {
  run_make do-finish
  run_make do-gds
}

finish_key() {
  stage_key "${timing_settings[@]}" USE_FILL RCX_RULES PRE_FINAL_REPORT_TCL GDS_FILES \
    KLAYOUT_TECH_FILE GDS_LAYER_MAP -- \
    "$results/5_route.odb" "$results/5_route.sdc" "${sdc_files[@]}" \
    "$(flow_script density_fill)" "$(flow_script final_report)"
}

finish_report_key() {
  report_key "$results/6_final.odb" "$results/6_final.spef" \
    "$root/flow/common/routed_load.tcl" "$root/flow/common/finish_report.tcl"
}

finish_report_commands() {
  run_script finish_report.tcl finish_report
}

stage_finish() {
  stage_fill
  run_keyed finish "$(finish_key)" finish_commands
  run_keyed finish_report "$(finish_report_key)" finish_report_commands
}

# views of TILE_FINAL_VARIANT (base, eco or rec)
final_variant=${TILE_FINAL_VARIANT:-base}
final=$build/results/asap7/rast_tile/$final_variant

# a corner a session, the first also writing the LEF
views_commands() {
  rm -rf "$views"
  mkdir -p "$views"
  run_script views.tcl views_slow FLOW_VARIANT="$final_variant" CORNERS=slow VIEW_CORNER=slow \
    VIEWS_DIR="$views" VIEW_LEF=1
  run_script views.tcl views_typical FLOW_VARIANT="$final_variant" CORNERS=typical VIEW_CORNER=typical \
    VIEWS_DIR="$views"
  run_script views.tcl views_fast FLOW_VARIANT="$final_variant" CORNERS=fast VIEW_CORNER=fast \
    VIEWS_DIR="$views"
  cp "$final/6_final.v" "$views/rast_tile.v"
  cp "$root/constraints/rast_tile.sdc" "$views/rast_tile.sdc"
}

views_key() {
  stage_key SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES BLOCK_SDC_FILE -- \
    "$final/6_final.odb" "$final/6_final.spef" "$final/6_final.v" "${sdc_files[@]}" \
    "$root/flow/common/routed_load.tcl" "$root/flow/common/views.tcl"
}

stage_views() {
  case $final_variant in
    rec) stage_recover ;;
    eco) stage_eco ;;
    *) stage_finish ;;
  esac
  run_keyed views "$(views_key)" views_commands
}

# ECO as its own variant, then the stock final steps
eco_commands() {
  local eco_results=$build/results/asap7/rast_tile/eco
  rm -rf "$eco_results"
  run_script eco.tcl eco FLOW_VARIANT=eco ECO_SOURCE="$results" ECO_REPORT="$build/eco_report.txt"
  # the stock steps copy 6_1_fill.sdc and 6_final.sdc from a 5_route.sdc that
  # this variant never has
  cp "$eco_results/6_1_fill.sdc" "$eco_results/6_final.sdc"
  run_make FLOW_VARIANT=eco do-6_report do-gds
  run_script finish_report.tcl eco_finish_report FLOW_VARIANT=eco \
    FINISH_REPORT="$build/eco_finish_report.txt" FINISH_IMAGE="$build/eco_layout.png"
}

eco_key() {
  stage_key "${timing_settings[@]}" HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN ECO_TNS_END_PERCENT ECO_SETUP_MARGIN ECO_SLEW_MARGIN \
    ECO_SLEW_ROUNDS ECO_REPAIR_MAX_ITERATIONS ECO_ROUTE_TRIES ECO_CLEAR_FANOUT ECO_PRE_REPAIR_TCL ECO_CLOCK_LEAD_MARGIN_PS ECO_CLOCK_LEAD_PASSES ECO_CLOCK_LEAD_SLEW_PS ECO_CLOCK_LAG_CELL ECO_CLOCK_LAG_STEP_PS \
    FASTROUTE_TCL FILL_CELLS RCX_RULES -- \
    "$results/6_final.odb" "$results/6_final.spef" "${sdc_files[@]}" "$root/flow/tile/eco_clock_lead.tcl" "$root/flow/tile/eco_clock_slew.tcl" \
    "$root/flow/common/routed_load.tcl" "$root/flow/common/eco.tcl" "$root/flow/common/report_util.tcl" \
    "$root/flow/common/finish_report.tcl" "$(flow_script final_report)"
}

stage_eco() {
  stage_finish
  run_keyed eco "$(eco_key)" eco_commands
}

# Vt recovery as its own variant, leaving the source variant's database as
# the leakage report's before
recover_source=${TILE_RECOVER_SOURCE:-eco}
recover_from=$build/results/asap7/rast_tile/$recover_source

recover_commands() {
  local rec_results=$build/results/asap7/rast_tile/rec
  local vt=$build/vt
  rm -rf "$rec_results" "$vt"
  mkdir -p "$rec_results" "$vt"
  run_script vt_leakage.tcl vt_leakage_before FLOW_VARIANT=rec \
    VT_LEAKAGE_DB="$recover_from/6_final.odb" VT_LEAKAGE_SUMMARY="$vt/before.tsv"
  run_script vt_recover.tcl vt_recover FLOW_VARIANT=rec VT_RECOVER_IN="$recover_from/6_final.odb" \
    VT_RECOVER_OUT=6_1_fill.odb VT_RECOVER_PARASITICS=spef VT_RECOVER_SPEF="$recover_from/6_final.spef" \
    VT_RECOVER_REPORT="$vt/recover.txt"

  # the stock do-6_final.sdc copies 5_route.sdc, which this variant has not
  cp "$rec_results/6_1_fill.sdc" "$rec_results/6_final.sdc"
  run_make FLOW_VARIANT=rec do-6_report do-gds
  run_script finish_report.tcl rec_finish_report FLOW_VARIANT=rec \
    FINISH_REPORT="$build/rec_finish_report.txt" FINISH_IMAGE="$build/rec_layout.png"

  run_script vt_leakage.tcl vt_leakage_after FLOW_VARIANT=rec \
    VT_LEAKAGE_DB=6_final.odb VT_LEAKAGE_SUMMARY="$vt/after.tsv"
  python3 "$root/flow/common/vt_leakage_table.py" --before "$vt/before.tsv" --after "$vt/after.tsv" \
    --recovery "$vt/recover.txt" --out "$vt/leakage.rst" \
    --run "rec from $recover_source" --commit "$(git -C "$root" rev-parse --short HEAD)"
}

recover_key() {
  stage_key "${timing_settings[@]}" TC_NLDM_LIB_FILES VT_RECOVER_SETUP_MARGIN_PS VT_RECOVER_HOLD_MARGIN_PS \
    VT_RECOVER_RVT_MARGIN_PCT RCX_RULES PRE_FINAL_REPORT_TCL GDS_FILES KLAYOUT_TECH_FILE GDS_LAYER_MAP -- \
    "$recover_from/6_final.odb" "$recover_from/6_final.spef" "$recover_from/6_final.sdc" "${sdc_files[@]}" \
    "$root/flow/common/vt_recover.tcl" "$root/flow/common/vt_assign.tcl" "$root/flow/common/vt_report.tcl" \
    "$root/flow/common/vt_leakage.tcl" "$root/flow/common/vt_leakage_table.py" \
    "$root/flow/common/routed_load.tcl" "$root/flow/common/report_util.tcl" \
    "$root/flow/common/finish_report.tcl" "$(flow_script final_report)"
}

stage_recover() {
  if [[ $recover_source == eco ]]; then
    stage_eco
  else
    stage_finish
  fi
  run_keyed recover "$(recover_key)" recover_commands
}

# parsed whole before it runs, so that an edit of this file during a run
# can't change what the run does
main() {
  case ${1:-} in
    synth) stage_synth ;;
    floorplan) stage_floorplan ;;
    gpl) stage_gpl ;;
    place) stage_place ;;
    report) stage_report ;;
    cts) stage_cts ;;
    grt) stage_grt ;;
    route) stage_route ;;
    fill) stage_fill ;;
    finish) stage_finish ;;
    views) stage_views ;;
    eco) stage_eco ;;
    recover) stage_recover ;;
    adopt)
      shift
      copy_rtl
      if [[ $# -eq 0 ]]; then
        set -- synth floorplan place
      fi
      adopt_keys "$@"
      ;;
    keys)
      shift
      copy_rtl
      if [[ $# -eq 0 ]]; then
        set -- synth floorplan gpl place cts cts_report grt grt_report route fill finish \
          finish_report views eco recover
      fi
      show_keys "$@"
      ;;
    all) stage_report ;;
    clean) rm -rf "$build" ;;
    *)
      echo "unknown stage '${1:-}'; stages: synth floorplan gpl place report cts grt route fill finish views eco recover all adopt keys clean (doc/flow.rst)" >&2
      exit 2
      ;;
  esac
}

main "$@"; exit
