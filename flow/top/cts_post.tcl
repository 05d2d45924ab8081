# rast_top after the clock tree (POST_CTS_TCL; SKIP_CTS_REPAIR_TIMING = 1).
# Clock buffers and gates to LVT; the tile clock gates moved up the tree until
# each tile's registers (clk pin plus the view's insertion) meet the top's mean
# register latency; the SDC read again with the tree built, so that port
# budgets count from that mean; legalization; then the
# falling-edge hop and the scan chains are checked on the result.

# the tree as built, kept for a look when a step below stops
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source $::env(COMMON_FLOW)/vt_assign.tcl
source $::env(TOP_FLOW)/tile_clocks.tcl
source $::env(TOP_FLOW)/scan_chains.tcl

set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
assign_fixed_vt

# a tile left further off than this after the move is an open skew, not a pass:
# two tree levels at the slow corner
set tile_clock_limit_ps 50
set offset [balance_tile_clocks $::env(REPORTS_DIR)/4_tile_clocks.txt]
if { $offset > $tile_clock_limit_ps } {
  utl::error FLW 868 [format "tile clock offset %.1f ps exceeds %d ps, see 4_tile_clocks.txt" \
    $offset $tile_clock_limit_ps]
}

# port budgets from the mean arrival of the tree as now built
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# No timing repair here in run p6. Setup repair ran 10 minutes and 2,250
# moves and took the worst slack only from -1,023.1 to -997.7 ps, at
# u_rst/port_rst_n, where the rst_n input delay counts from the tree's mean
# arrival (1,136 ps) and its bound of 943 ps ignores the capture latency;
# 3,710 endpoints failed.
# Hold repair met hold on 5,129 endpoints (-202.2 ps worst, scan-in pins
# between clock branches) with 12,961 buffers, whose legalization had not
# ended after 20 minutes. Both wait: setup for the constraints of the reset
# and scan ports, hold for top chains stitched by clock branch.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_tile_hops $::env(REPORTS_DIR)/4_tile_hops.txt
check_top_scan_chains
