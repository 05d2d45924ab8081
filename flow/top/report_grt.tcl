source $::env(SCRIPTS_DIR)/load.tcl

# a route that ended with congestion left writes only its failed database
if { [file exists $::env(RESULTS_DIR)/5_1_grt.odb] } {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  utl::warn FLW 895 "report_grt: global route failed; reporting 5_1_grt-failed.odb"
  load_design 5_1_grt-failed.odb 4_cts.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slack and port paths
set reports $::env(REPORTS_DIR)
set summary [open $reports/5_top_grt_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "worst setup slack %-4s %8.1f ps" $corner [sta::worst_slack -scene $corner -max]]
  puts $summary [format "worst hold slack  %-4s %8.1f ps" $corner [sta::worst_slack -scene $corner -min]]
}
puts $summary [format "total negative setup slack slow %.1f ps" [sta::total_negative_slack -scene slow -max]]
source $::env(TOP_FLOW)/port_paths.tcl
report_port_paths $summary $reports/5_top_port_paths.txt
close $summary

# worst paths
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_top_paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/5_top_hold_fast.txt

# scan chains on the routed netlist
source $::env(TOP_FLOW)/scan_chains.tcl
check_top_scan_chains

# tile clocks and falling-edge hop
source $::env(TOP_FLOW)/tile_clocks.tcl
report_tile_clocks $reports/5_tile_clocks.txt
check_tile_hops $reports/5_tile_hops.txt 0

# congestion picture (design review DR-13)
gui::show "source $::env(TOP_FLOW)/congestion_image.tcl" false

puts [exec cat $reports/5_top_grt_summary.txt]
