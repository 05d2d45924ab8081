source $::env(COMMON_FLOW)/report_util.tcl

# port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# fixed Vt classes
source $::env(COMMON_FLOW)/vt_assign.tcl
assign_fixed_vt

set repair_report [open $::env(REPORTS_DIR)/4_cts_repair.txt w]
puts $repair_report "[[ord::get_db_block] getName] after the clock tree, placement parasitics"
puts $repair_report "\nbefore repair"
puts $repair_report [report_slack_lines]

# the repair is bounded by CTS_TNS_END_PERCENT and CTS_REPAIR_MAX_ITERATIONS.
# At 100% of 561 endpoints the head tile RTL's repair (run t7) wandered
# between -85.8 and -92.4 ps for over 3,000 moves in an hour without ending.
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
repair_timing_helper -max_iterations $::env(CTS_REPAIR_MAX_ITERATIONS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $repair_report "\nafter repair and legalization"
puts $repair_report [report_slack_lines]
close $repair_report
