# After global routing (POST_GLOBAL_ROUTE_TCL): slack on global-route
# parasitics into GRT_REPORT. The stock stage has stopped already if any
# overflow was left; the layer table of the router's log is checked by
# grt_congestion.py, and the congestion map is drawn by grt_report.tcl.

source $::env(COMMON_FLOW)/report_util.tcl

estimate_parasitics -global_routing
set grt_report [open $::env(GRT_REPORT) w]
puts $grt_report "[[ord::get_db_block] getName] after global routing, global-route parasitics"
puts $grt_report [report_slack_lines]
report_worst_paths_full $grt_report 10
close $grt_report
