source $::env(TOP_FLOW)/scan_chains.tcl

# chains traced on the filled netlist of the GDS
check_top_scan_chains

# chain record for the flush test
file copy -force $::env(SCAN_CHAINS_JSON) $::env(RESULTS_DIR)/6_scan_chains.json
