source $::env(COMMON_FLOW)/dft_util.tcl
source $::env(COMMON_FLOW)/scan_stitch.tcl

# chains on the first locations, so that the placement with pins sees their
# wires
stitch_scan_chains
