# rast_top after global placement (POST_GLOBAL_PLACE_TCL): the scan chains
# through the tiles with their lock-up latches, and the top's own chains by
# the flops' placed locations, before repair sees the chain wires. The record
# of every chain goes to SCAN_CHAINS_JSON for the flush test.

source $::env(TOP_FLOW)/scan_chains.tcl

stitch_top_scan_chains

# port registers released for legalization
foreach inst $::held_port_cells {
  $inst setPlacementStatus PLACED
}
