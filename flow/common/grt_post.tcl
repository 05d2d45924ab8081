# After global routing (POST_GLOBAL_ROUTE_TCL): slack on global-route
# parasitics into GRT_REPORT and the routing congestion map into GRT_IMAGE.
# The stock stage has stopped already if any overflow was left; the layer
# table of the router's log is checked by grt_congestion.py.

source $::env(COMMON_FLOW)/report_util.tcl

estimate_parasitics -global_routing
set grt_report [open $::env(GRT_REPORT) w]
puts $grt_report "[[ord::get_db_block] getName] after global routing, global-route parasitics"
puts $grt_report [report_slack_lines]
report_worst_paths_full $grt_report 10
close $grt_report

# map: cells and the router's congestion heat map; wires hidden
report_picture $::env(GRT_IMAGE) {
  "Nets/*" false
  "Instances/Physical/*" false
  "Heat Maps/Routing Congestion" true
}
