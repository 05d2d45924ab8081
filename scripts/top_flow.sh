#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/flow/rast_top
results=$build/results/asap7/rast_top/base
reports=$build/reports/asap7/rast_top/base
logs=$build/logs/asap7/rast_top/base
keys=$build/keys
cpus=${FLOW_CPUS:-8-11}
flow_name=top_flow
key_root=$root
source "$root/scripts/flow_keys.sh"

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

flow_args=()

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

# report script in an openroad session of its own
run_report() {
  QT_QPA_PLATFORM=offscreen run_make run RUN_SCRIPT="$root/flow/top/$1" RUN_LOG_NAME_STEM="$2" "${@:3}"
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

# SDC and the signoff procedures that it sources
sdc_files=("$root/constraints/rast_top.sdc" /opt/signoff/sdc.tcl)
# the tile's LEF and Liberty are hashed through ADDITIONAL_LEFS and the
# library lists
timing_settings=(DONT_USE_CELLS CORNERS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS
  LAYER_PARASITICS_FILE)
flow_helpers=("$(flow_script load)" "$(flow_script util)")
scan_scripts=("$root/flow/top/scan_chains.tcl" "$root/flow/top/net_trace.tcl"
  "$root/flow/common/dft_util.tcl" "$root/flow/common/scan_stitch.tcl")
gds_settings=(GDS_FILES ADDITIONAL_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE GDS_LAYER_MAP)

synth_key() {
  stage_key VERILOG_FILES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SDC_FILE ABC_CLOCK_PERIOD_IN_PS \
    DONT_USE_CELLS ASAP7_USE_VT CORNER LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS SYNTH_SCRIPT \
    SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_RTL_NAMES SYNTH_FAST_MODULES FAST_VT_TAG \
    ADDER_MAP_FILE SYNTH_ARGS ABC_AREA LATCH_MAP_FILE CLKGATE_MAP_FILE TIEHI_CELL_AND_PORT \
    TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS -- \
    "$(flow_script synth_preamble)" "$(flow_script synth_canonicalize)" "$(flow_script synth_odb)" \
    "${flow_helpers[@]}" "$FLOW_HOME/platforms/common/lcu_kogge_stone.v"
}

synth_commands() {
  run_make clean_synth synth
}

stage_synth() {
  stage_views
  run_keyed synth "$(synth_key)" synth_commands
}

floorplan_key() {
  stage_key "${timing_settings[@]}" DIE_AREA CORE_AREA CORE_ASPECT_RATIO POST_FLOORPLAN_TCL \
    SCAN_EXCLUDE IO_CONSTRAINTS PIN_ORDER_FILE MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL \
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_TCL TAPCELL_TCL FASTROUTE_TCL PLACE_SITE TIE_SEPARATION \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN TILE_LEF TILE_CHANNEL_MAX -- \
    "$results/1_synth.odb" "$results/1_synth.sdc" \
    "$(flow_script floorplan)" "$(flow_script macro_place)" "$(flow_script macro_place_util)" \
    "$(flow_script tapcell)" "$(flow_script pdn)" "${flow_helpers[@]}" \
    "$root/flow/common/dft_util.tcl" "$root/flow/common/clock_gate_te.tcl" \
    "$root/flow/common/scan_swap.tcl" "$root/flow/common/vt_assign.tcl" \
    "$root/flow/top/outline.py" "$root/scripts/pin_order.py"
}

floorplan_commands() {
  run_make do-floorplan
  python3 "$root/scripts/pin_order.py" --order "$root/flow/top/pin_order.txt" \
    check "$results/2_floorplan.odb"
}

stage_floorplan() {
  stage_synth
  run_keyed floorplan "$(floorplan_key)" floorplan_commands
}

place_key() {
  stage_key "${timing_settings[@]}" PLACE_DENSITY PLACE_DENSITY_LB_ADDON GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN MAX_PLACE_STEP_COEF MIN_PLACE_STEP_COEF GLOBAL_PLACEMENT_ARGS \
    PLACE_PINS_ARGS CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL POST_DETAIL_PLACE_TCL \
    TOP_PORT_REGISTER_ROWS TOP_PORT_REGISTERS_FREE TOP_GPL_HELD_NETS PLACE_TNS_END_PERCENT PLACE_REPAIR_MAX_ITERATIONS \
    PLACE_REPAIR_ROUNDS TNS_END_PERCENT DETAIL_PLACEMENT_ARGS ENABLE_DPO MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER -- \
    "$results/2_floorplan.odb" "$results/2_floorplan.sdc" \
    "$(flow_script global_place_skip_io)" "$(flow_script io_placement)" \
    "$(flow_script global_place)" "$(flow_script resize)" "$(flow_script detail_place)" \
    "${flow_helpers[@]}" "${scan_scripts[@]}" "$root/flow/top/fanout_limit.tcl" \
    "$root/flow/top/clocked_hold.tcl" "$root/flow/common/report_util.tcl"
}

# a global placement that diverged stops on a snapshot short of its
# overflow target, and the flow would legalize it all the same
place_commands() {
  run_make do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
  if grep -q 'GPL-0999' "$logs/3_3_place_gp.log"; then
    echo "top_flow.sh: global placement diverged and reverted (GPL-0999); see 3_3_place_gp.log" >&2
    exit 1
  fi
  run_make do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
}

stage_place() {
  stage_floorplan
  run_keyed place "$(place_key)" place_commands
}

report_key() {
  stage_key "${timing_settings[@]}" PIN_ORDER_FILE -- \
    "$results/3_5_place_dp.odb" "$results/2_floorplan.sdc" "$root/flow/top/report_place.tcl" \
    "$root/flow/top/placement_image.tcl" "$root/flow/top/image_view.tcl" \
    "$root/scripts/pin_order.py" "${flow_helpers[@]}"
}

report_commands() {
  python3 "$root/scripts/pin_order.py" --order "$root/flow/top/pin_order.txt" \
    check "$results/3_5_place_dp.odb"
  run_report report_place.tcl 3_report_place
}

stage_report() {
  stage_place
  run_keyed report "$(report_key)" report_commands
}

# scan_chains.json is rewritten by the tree's hook, so it is no input of the
# tree stage: placement's database stands for it
cts_key() {
  stage_key "${timing_settings[@]}" TYPICAL_LIB_FILES BLOCK_SDC_FILE CTS_BUF_LIST CTS_ARGS \
    CTS_BUF_DISTANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER PRE_CTS_TCL POST_CTS_TCL \
    SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT \
    CELL_PAD_IN_SITES_DETAIL_PLACEMENT TILE_VIEWS TILE_LEF TILE_CHANNEL_MAX TOP_CORE_ASPECT TOP_REACH \
    TOP_TILE_CLOCK_LEAD_PS TOP_TILE_CLOCK_BRANCH TOP_TILE_CLOCK_AIM_LATE_PS TOP_CLOCK_TRUNK TOP_CLOCK_LEAF_SIZE \
    TOP_CLOCK_LEAF_SPAN_UM TOP_CLOCK_LEAF_CELL TOP_CLOCK_TAP_SIZE TOP_CLOCK_SLOT_TAPS \
    TOP_CLOCK_MATCH_SHARE TOP_CLOCK_MATCH_TOLERANCE_PS TOP_CLOCK_MATCH_PASSES TOP_CLOCK_MOVE_LEVELS \
    TOP_CLOCK_LEADS TOP_TNS_END_PERCENT TOP_CTS_SETUP_MARGIN TOP_REPAIR_MAX_ITERATIONS \
    TOP_HOLD_BUFFER_PERCENT -- \
    "$results/3_place.odb" "$results/3_place.sdc" "${sdc_files[@]}" "$(flow_script cts)" \
    "${flow_helpers[@]}" "${scan_scripts[@]}" "$root/flow/common/cts_pre.tcl" \
    "$root/flow/common/vt_assign.tcl" "$root/flow/common/report_util.tcl" \
    "$root/flow/top/tile_clocks.tcl" "$root/flow/top/clock_trunk.tcl" \
    "$root/flow/top/tile_branch.tcl" "$root/flow/top/outline.py" "$root/flow/top/tile_insertion.py"
}

cts_commands() {
  run_make do-cts
}

cts_report_key() {
  stage_key SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES \
    LAYER_PARASITICS_FILE TILE_VIEWS TOP_CLOCK_LEADS TOP_TILE_CLOCK_BRANCH TOP_TILE_CLOCK_LEAD_PS TOP_TILE_CLOCK_AIM_LATE_PS -- \
    "$results/4_cts.odb" "$results/4_cts.sdc" "$root/flow/top/report_clock.tcl" \
    "$root/flow/top/clock_picture.tcl" "$root/flow/top/port_paths.tcl" \
    "$root/flow/top/tile_clocks.tcl" "$root/flow/top/net_trace.tcl" "$root/flow/top/tile_insertion.py"
}

# clock report and picture
cts_report_commands() {
  run_report report_clock.tcl 4_report_clock
  run_report clock_picture.tcl 4_clock_picture
  convert "mvg:$reports/4_top_clock.mvg" "$reports/4_top_clock.png"
}

stage_cts() {
  stage_place
  run_keyed cts "$(cts_key)" cts_commands
  run_keyed cts_report "$(cts_report_key)" cts_report_commands
}

# a placement copied from another run's build folder, whose earlier stages'
# results are taken as made from the present inputs
stage_cts_adopt() {
  stage_views
  adopt_keys synth floorplan place
  stage_cts
}

grt_key() {
  stage_key "${timing_settings[@]}" GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL PDN_TCL \
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT RECOVER_POWER \
    CELL_PAD_IN_SITES_DETAIL_PLACEMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_ASPECT_RATIO \
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TILE_LEF TILE_CHANNEL_MAX TOP_REACH TOP_GRT_REGRID \
    TOP_GRT_SLEW_MARGIN TOP_GRT_REPAIR TOP_GRT_HOLD_REPAIR TOP_GRT_SIZING_MAX_ITERATIONS \
    TOP_GRT_SLEW_REPAIR TOP_TNS_END_PERCENT TOP_REPAIR_MAX_ITERATIONS TOP_HOLD_BUFFER_PERCENT -- \
    "$results/4_cts.odb" "$results/4_cts.sdc" "$root/flow/top/global_route.tcl" \
    "$root/flow/top/outline.py" "$root/flow/common/report_util.tcl" "${flow_helpers[@]}"
}

# report and congestion map also after a failed route, from the database
# that the router wrote then. The stage fails all the same.
grt_commands() {
  local status=0
  run_report global_route.tcl 5_1_grt || status=$?
  if [[ $status -ne 0 ]]; then
    run_report report_grt.tcl 5_report_grt
    return "$status"
  fi
}

grt_report_key() {
  stage_key "${timing_settings[@]}" TYPICAL_LIB_FILES SCAN_CHAINS_JSON TILE_VIEWS \
    TOP_TILE_CLOCK_BRANCH TOP_TILE_CLOCK_LEAD_PS TOP_TILE_CLOCK_AIM_LATE_PS -- \
    "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$root/flow/top/report_grt.tcl" \
    "$root/flow/top/congestion_image.tcl" "$root/flow/top/image_view.tcl" \
    "$root/flow/top/port_paths.tcl" "$root/flow/top/tile_clocks.tcl" \
    "$root/flow/top/tile_insertion.py" "${scan_scripts[@]}" "${flow_helpers[@]}"
}

grt_report_commands() {
  run_report report_grt.tcl 5_report_grt
}

stage_grt() {
  stage_cts
  run_keyed grt "$(grt_key)" grt_commands
  run_keyed grt_report "$(grt_report_key)" grt_report_commands
}

# the stage whose results hold a database of the base variant (5_1_grt)
stage_making() {
  case $1 in
    3_*) stage_place ;;
    4_*) stage_cts ;;
    5_1_*) stage_grt ;;
    5_*) stage_route ;;
    6_*) stage_finish ;;
    *)
      echo "top_flow.sh: no stage makes the database $1" >&2
      exit 1
      ;;
  esac
}

# typical corner only, as in sign-off's ir check. TILE_IR names the tile's
# own drop analysis, by default its sign-off run's ir folder.
tile_ir=${TILE_IR:-$root/build/signoff/rast_tile/ir}

ir_database() {
  stage_settings TOP_IR_STAGE | sed 's/^TOP_IR_STAGE: //'
}

ir_key() {
  local database
  database=$(ir_database)
  stage_key TOP_IR_STAGE TOP_IR_SUPPLY TILE_POWER_MW TYPICAL_LIB_FILES ADDITIONAL_LEFS \
    LAYER_PARASITICS_FILE -- \
    "$results/$database.odb" "$results/$database.sdc" "$tile_ir/VDD.log" "$tile_ir/VSS.log" \
    "$root/flow/top/ir_top.tcl" "$root/scripts/ir_sum.py" "${flow_helpers[@]}"
}

ir_commands() {
  run_report ir_top.tcl 5_ir_top CORNERS=typical
  python3 "$root/scripts/ir_sum.py" --top "$reports/ir" --tile "$tile_ir" | tee "$reports/ir/summed.txt"
}

stage_ir() {
  stage_making "$(ir_database)"
  run_keyed ir "$(ir_key)" ir_commands
}

route_key() {
  stage_key ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_ARGS \
    DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT \
    OR_SEED OR_K FILL_CELLS -- \
    "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$results/route.guide" \
    "$(flow_script detail_route)" "$(flow_script fillcell)" "${flow_helpers[@]}"
}

route_commands() {
  run_make do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
}

stage_route() {
  stage_grt
  run_keyed route "$(route_key)" route_commands
}

finish_key() {
  stage_key "${timing_settings[@]}" USE_FILL FILL_CONFIG RCX_RULES PRE_FINAL_REPORT_TCL \
    SCAN_CHAINS_JSON "${gds_settings[@]}" -- \
    "$results/5_route.odb" "$results/5_route.sdc" "$(flow_script density_fill)" \
    "$(flow_script final_report)" "${flow_helpers[@]}" "${scan_scripts[@]}"
}

finish_commands() {
  run_make do-finish
  run_make do-gds
}

stage_finish() {
  stage_route
  run_keyed finish "$(finish_key)" finish_commands
}

eco_key() {
  stage_key "${timing_settings[@]}" BLOCK_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
    TNS_END_PERCENT ECO_TNS_END_PERCENT ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_SLEW_ROUNDS ECO_REPAIR_MAX_ITERATIONS \
    ECO_ROUTE_TRIES ECO_CLEAR_FANOUT ECO_BLOCK_KEEPOUT_UM ECO_BLOCK_EDGE_TRACK_NM ECO_PRE_REPAIR_TCL ECO_PORT_SKEW_TARGET_PS ECO_PORT_SKEW_PASSES \
    ECO_PORT_WINDOW_HOLD_PS ECO_PORT_WINDOW_SETUP_PS ECO_PORT_WINDOW_STEPS ECO_TIE_DISTANCE_UM FASTROUTE_TCL FILL_CELLS RCX_RULES MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER PRE_FINAL_REPORT_TCL SCAN_CHAINS_JSON "${gds_settings[@]}" -- \
    "$results/6_final.odb" "$results/6_final.spef" "${sdc_files[@]}" \
    "$root/flow/common/eco.tcl" "$root/flow/common/routed_load.tcl" \
    "$root/flow/common/report_util.tcl" "$root/flow/top/tile_clocks.tcl" \
    "$(flow_script final_report)" "${flow_helpers[@]}" "${scan_scripts[@]}"
}

# an ECO round from variant $1 into variant $2, as the tile's
eco_round() {
  local source=$1 variant=$2
  rm -rf "$build/results/asap7/rast_top/$variant"
  run_make run RUN_SCRIPT="$root/flow/common/eco.tcl" RUN_LOG_NAME_STEM=eco FLOW_VARIANT="$variant" \
    ECO_SOURCE="$build/results/asap7/rast_top/$source" ECO_REPORT="$build/${variant}_report.txt" "${@:3}"
  # the stock steps copy the SDC from a 5_route.sdc that this variant never has
  cp "$build/results/asap7/rast_top/$variant/6_1_fill.sdc" "$build/results/asap7/rast_top/$variant/6_final.sdc"
  run_make FLOW_VARIANT="$variant" do-6_report do-gds
}

eco_commands() {
  eco_round base eco
}

stage_eco() {
  stage_finish
  run_keyed eco "$(eco_key)" eco_commands
}

# a second round on the first's result, for the last misses: its own edits
# and only the changed nets and those of ECO2_CLEAR_FANOUT pins or more
# routed again
eco2_key() {
  local eco=$build/results/asap7/rast_top/eco
  stage_key "${timing_settings[@]}" BLOCK_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
    TNS_END_PERCENT ECO_TNS_END_PERCENT ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_SLEW_ROUNDS ECO_REPAIR_MAX_ITERATIONS \
    ECO_ROUTE_TRIES ECO2_CLEAR_FANOUT ECO_BLOCK_KEEPOUT_UM ECO_BLOCK_EDGE_TRACK_NM ECO2_PRE_REPAIR_TCL ECO_PORT_SKEW_TARGET_PS ECO_PORT_SKEW_PASSES \
    ECO_PORT_WINDOW_HOLD_PS ECO_PORT_WINDOW_SETUP_PS ECO_PORT_WINDOW_STEPS ECO_TIE_DISTANCE_UM ECO_BCAST_SKEW_AIM_PS \
    FASTROUTE_TCL FILL_CELLS RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_FINAL_REPORT_TCL SCAN_CHAINS_JSON "${gds_settings[@]}" -- \
    "$eco/6_final.odb" "$eco/6_final.spef" "${sdc_files[@]}" \
    "$root/flow/common/eco.tcl" "$root/flow/common/routed_load.tcl" \
    "$root/flow/common/report_util.tcl" "$root/flow/top/tile_clocks.tcl" \
    "$(flow_script final_report)" "${flow_helpers[@]}" "${scan_scripts[@]}"
}

eco2_commands() {
  eco_round eco eco2 'ECO_PRE_REPAIR_TCL=$(ECO2_PRE_REPAIR_TCL)' 'ECO_CLEAR_FANOUT=$(ECO2_CLEAR_FANOUT)'
}

stage_eco2() {
  stage_eco
  run_keyed eco2 "$(eco2_key)" eco2_commands
}

# later rounds on the previous one's result, with settings ECO<n>_*: the
# third adds the broadcast's useful skew on its first stage, delay where the
# paths into a register miss and a wider setup margin; the fourth keeps the
# wires of unchanged nets (ECO4_KEEP_WIRES). Settings of a round beyond the
# third's follow its own, so that the third's key stays as it was.
later_round_key() {
  local source=$build/results/asap7/rast_top/$1 n=$2
  shift 2
  stage_key "${timing_settings[@]}" BLOCK_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
    TNS_END_PERCENT ECO_TNS_END_PERCENT "ECO${n}_SETUP_MARGIN" ECO_SLEW_MARGIN ECO_SLEW_ROUNDS ECO_REPAIR_MAX_ITERATIONS \
    ECO_ROUTE_TRIES "ECO${n}_CLEAR_FANOUT" ECO_BLOCK_KEEPOUT_UM ECO_BLOCK_EDGE_TRACK_NM "ECO${n}_PRE_REPAIR_TCL" \
    ECO_PORT_SKEW_TARGET_PS ECO_PORT_SKEW_PASSES ECO_PORT_WINDOW_HOLD_PS ECO_PORT_WINDOW_SETUP_PS \
    ECO_PORT_WINDOW_STEPS ECO_TIE_DISTANCE_UM ECO_BCAST_SKEW_AIM_PS "ECO${n}_BCAST_SKEW_STAGES" \
    "ECO${n}_BCAST_SKEW_DELAY_MAX" "$@" FASTROUTE_TCL FILL_CELLS RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    PRE_FINAL_REPORT_TCL SCAN_CHAINS_JSON "${gds_settings[@]}" -- \
    "$source/6_final.odb" "$source/6_final.spef" "${sdc_files[@]}" \
    "$root/flow/common/eco.tcl" "$root/flow/common/routed_load.tcl" \
    "$root/flow/common/report_util.tcl" "$root/flow/top/tile_clocks.tcl" \
    "$(flow_script final_report)" "${flow_helpers[@]}" "${scan_scripts[@]}"
}

later_round_commands() {
  local source=$1 n=$2
  shift 2
  eco_round "$source" "eco$n" "ECO_PRE_REPAIR_TCL=\$(ECO${n}_PRE_REPAIR_TCL)" \
    "ECO_CLEAR_FANOUT=\$(ECO${n}_CLEAR_FANOUT)" "ECO_SETUP_MARGIN=\$(ECO${n}_SETUP_MARGIN)" \
    "ECO_BCAST_SKEW_STAGES=\$(ECO${n}_BCAST_SKEW_STAGES)" \
    "ECO_BCAST_SKEW_DELAY_MAX=\$(ECO${n}_BCAST_SKEW_DELAY_MAX)" "$@"
}

stage_eco3() {
  stage_eco2
  run_keyed eco3 "$(later_round_key eco2 3)" later_round_commands eco2 3
}

stage_eco4() {
  stage_eco3
  run_keyed eco4 "$(later_round_key eco3 4 ECO4_KEEP_WIRES)" later_round_commands eco3 4 \
    'ECO_KEEP_WIRES=$(ECO4_KEEP_WIRES)'
}

# Vt recovery as the tile's, from TOP_RECOVER_SOURCE (base or an ECO round) into
# variant rec. An earlier stage named by TOP_RECOVER_STAGE (4_cts or 5_1_grt)
# is timed on the flow's estimate and only recovered and summarized, since it
# can't be finished.
recover_source=${TOP_RECOVER_SOURCE:-base}
recover_stem=${TOP_RECOVER_STAGE:-6_final}
recover_from=$build/results/asap7/rast_top/$recover_source

recover_key() {
  local spef=()
  if [[ $recover_stem == 6_final ]]; then
    spef=("$recover_from/6_final.spef")
  fi
  stage_key "${timing_settings[@]}" BLOCK_SDC_FILE TC_NLDM_LIB_FILES TYPICAL_LIB_FILES \
    VT_RECOVER_SETUP_MARGIN_PS VT_RECOVER_HOLD_MARGIN_PS VT_RECOVER_RVT_MARGIN_PCT RCX_RULES \
    PRE_FINAL_REPORT_TCL SCAN_CHAINS_JSON "${gds_settings[@]}" -- \
    "$recover_from/$recover_stem.odb" "$recover_from/$recover_stem.sdc" "${spef[@]}" \
    "${sdc_files[@]}" "$root/flow/common/vt_recover.tcl" "$root/flow/common/vt_assign.tcl" \
    "$root/flow/common/vt_report.tcl" "$root/flow/common/vt_leakage.tcl" \
    "$root/flow/common/vt_leakage_table.py" "$root/flow/common/routed_load.tcl" \
    "$root/flow/common/report_util.tcl" "$root/flow/common/cts_pre.tcl" \
    "$(flow_script final_report)" "${flow_helpers[@]}" "${scan_scripts[@]}"
}

recover_commands() {
  local rec=$build/results/asap7/rast_top/rec
  local vt=$build/vt
  local parasitics=placement
  local out=$recover_stem.odb
  case $recover_stem in
    6_final) parasitics=spef out=6_1_fill.odb ;;
    5_*) parasitics=global_route ;;
  esac
  rm -rf "$rec" "$vt"
  mkdir -p "$rec" "$vt"
  # the tiles' own view at TT, without which the timer stops (STA-1112)
  local typical='VT_LEAKAGE_TYPICAL_LIBS=$(TYPICAL_LIB_FILES)'
  run_report ../common/vt_leakage.tcl vt_leakage_before FLOW_VARIANT=rec "$typical" \
    VT_LEAKAGE_DB="$recover_from/$recover_stem.odb" VT_LEAKAGE_SUMMARY="$vt/before.tsv"
  run_report ../common/vt_recover.tcl vt_recover FLOW_VARIANT=rec \
    VT_RECOVER_IN="../$recover_source/$recover_stem.odb" \
    VT_RECOVER_SDC="../$recover_source/$recover_stem.sdc" VT_RECOVER_OUT="$out" \
    VT_RECOVER_PARASITICS="$parasitics" VT_RECOVER_SPEF="$recover_from/6_final.spef" \
    VT_RECOVER_REPORT="$vt/recover.txt"

  if [[ $recover_stem == 6_final ]]; then
    # the stock do-6_final.sdc copies 5_route.sdc, which this variant has not
    cp "$rec/6_1_fill.sdc" "$rec/6_final.sdc"
    run_make FLOW_VARIANT=rec do-6_report do-gds
  fi

  run_report ../common/vt_leakage.tcl vt_leakage_after FLOW_VARIANT=rec "$typical" \
    VT_LEAKAGE_DB="$recover_stem.odb" VT_LEAKAGE_SUMMARY="$vt/after.tsv"
  python3 "$root/flow/common/vt_leakage_table.py" --before "$vt/before.tsv" --after "$vt/after.tsv" \
    --recovery "$vt/recover.txt" --out "$vt/leakage.rst" \
    --run "rec from $recover_source $recover_stem" --commit "$(git -C "$root" rev-parse --short HEAD)"
}

stage_recover() {
  if [[ $recover_source == eco ]]; then
    stage_eco
  elif [[ $recover_source == eco2 ]]; then
    stage_eco2
  elif [[ $recover_source == eco3 ]]; then
    stage_eco3
  elif [[ $recover_source == eco4 ]]; then
    stage_eco4
  else
    stage_making "$recover_stem"
  fi
  run_keyed recover "$(recover_key)" recover_commands
}

# parsed whole before it runs, so that an edit of this file during a run
# can't change what the run does
main() {
  local stage=${1:-}
  shift || true
  local names=() arg
  case $stage in
    adopt | keys)
      for arg in "$@"; do
        if [[ $arg == *=* ]]; then
          flow_args+=("$arg")
        else
          names+=("$arg")
        fi
      done
      ;;
    *) flow_args=("$@") ;;
  esac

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
    eco2) stage_eco2 ;;
    eco3) stage_eco3 ;;
    eco4) stage_eco4 ;;
    recover) stage_recover ;;
    all) stage_report ;;
    adopt)
      if [[ ${#names[@]} -eq 0 ]]; then
        names=(synth floorplan place)
      fi
      stage_views
      adopt_keys "${names[@]}"
      ;;
    keys)
      if [[ ${#names[@]} -eq 0 ]]; then
        names=(synth floorplan place report cts cts_report grt grt_report ir route finish eco eco2 eco3 eco4 recover)
      fi
      show_keys "${names[@]}"
      ;;
    clean) rm -rf "$build" ;;
    *)
      echo "unknown stage '$stage'; stages: views pins synth floorplan place report cts cts-adopt grt ir route finish eco eco2 eco3 eco4 recover all adopt keys clean (doc/flow.rst)" >&2
      exit 2
      ;;
  esac
}

main "$@"; exit
