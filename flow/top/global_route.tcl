# rast_top global route, the project's own stage (make run RUN_SCRIPT=...).
# The stock step ends with an incremental route for its power recovery that
# takes no -allow_congestion, so with overflow left it stopped with GRT-0116
# after a complete route (run p8: 4,509 overflow left after 10 rounds) and
# wrote no database. This step routes once with GLOBAL_ROUTE_ARGS, as the
# stock step does, and writes the guides and the database for the detailed
# route. The top has no repair here (SKIP_INCREMENTAL_REPAIR) and no power
# recovery, so nothing of the stock step is left out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
