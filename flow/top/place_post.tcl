source $::env(TOP_FLOW)/scan_chains.tcl

# scan stitch, ahead of repair so that repair sees the chain wires
stitch_top_scan_chains

# port registers released for legalization
foreach inst $::held_port_cells {
  $inst setPlacementStatus PLACED
}
