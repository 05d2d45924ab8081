# rast_top global route, the project's own stage (make run RUN_SCRIPT=...).
# The stock step ends with an incremental route for its power recovery that
# takes no -allow_congestion, so with overflow left it stopped with GRT-0116
# after a complete route (run p8: 4,509 overflow left after 10 rounds) and
# wrote no database. This step routes once with GLOBAL_ROUTE_ARGS, as the
# stock step does, then repairs slew and capacitance on the global route's
# parasitics within an incremental route that passes overflow on, and writes
# the guides and the database for the detailed route. Setup and hold are not
# repaired here (SKIP_INCREMENTAL_REPAIR), and there is no power recovery.
#
# The design repair: run p8 had none after the tree, and its final report
# found 2,610 pins over the 320 ps slew limit (worst 1,543 ps) on nets that
# the router took round the full crossings, where the tree-stage estimate
# had seen short wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slew, capacitance and fanout repaired with TOP_GRT_SLEW_MARGIN percent to
# spare, the cells legalized within the placement's reach, the changed nets
# routed again incrementally with overflow passed on as above
proc repair_design_on_routes { } {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
  repair_design_helper
  detailed_placement -max_displacement [list $::env(TOP_REACH) $::env(TOP_REACH)]
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
}

proc write_route { } {
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}

# the route is written before the repair, so that a stop in the repair
# leaves it; the repair rewrites it. Run p10f's repair stopped in its first
# incremental route with GRT-0229 (an edge usage of 65,535 against 3,400)
# after 35 minutes on 51,960 nets, so it is off (TOP_GRT_REPAIR) until the
# slew is repaired where the router can take it
write_route
if { $::env(TOP_GRT_REPAIR) } {
  repair_design_on_routes
  write_route
}
