# After the clock tree (POST_CTS_TCL; SKIP_CTS_REPAIR_TIMING = 1).
# The SDC is read again with the tree built, so that port budgets count from
# the registers' mean clock arrival, then timing is repaired and the cells
# legalized. Clock buffers and gates are set to LVT before the repair. The
# slack before and after the repair goes to the stage's reports.

source $::env(COMMON_FLOW)/report_util.tcl

set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

source $::env(COMMON_FLOW)/vt_assign.tcl
assign_fixed_vt

set repair_report [open $::env(REPORTS_DIR)/4_cts_repair.txt w]
puts $repair_report "[[ord::get_db_block] getName] after the clock tree, placement parasitics"
puts $repair_report "\nbefore repair"
puts $repair_report [report_slack_lines]

# the repair's share of failing endpoints and its move budget come from
# CTS_TNS_END_PERCENT and CTS_REPAIR_MAX_ITERATIONS: at 100% of 561 endpoints
# the head tile RTL's repair (run t7) wandered between -85.8 and -92.4 ps for
# over 3,000 moves in an hour without ending
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
repair_timing_helper -max_iterations $::env(CTS_REPAIR_MAX_ITERATIONS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $repair_report "\nafter repair and legalization"
puts $repair_report [report_slack_lines]
close $repair_report
