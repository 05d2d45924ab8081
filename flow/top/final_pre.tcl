# rast_top before the final report (PRE_FINAL_REPORT_TCL): the scan chains
# traced once more on the routed, filled netlist that the GDS is made from, and
# their record copied beside the final results for the flush test.

source $::env(TOP_FLOW)/scan_chains.tcl

check_top_scan_chains
file copy -force $::env(SCAN_CHAINS_JSON) $::env(RESULTS_DIR)/6_scan_chains.json
