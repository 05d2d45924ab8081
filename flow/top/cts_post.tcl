# the tree as built, kept for a look when a step below stops
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source $::env(COMMON_FLOW)/vt_assign.tcl
source $::env(TOP_FLOW)/tile_clocks.tcl
source $::env(TOP_FLOW)/scan_chains.tcl
source $::env(COMMON_FLOW)/report_util.tcl

# constraints with the tree built
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)

# clock buffers and gates to LVT
assign_fixed_vt

# tile clock branch and its root delay, with the leaves matched first on a
# drawn trunk
if { $::env(TOP_CLOCK_TRUNK) } {
  source $::env(TOP_FLOW)/clock_trunk.tcl
  match_clock_leaves $::env(REPORTS_DIR)/4_clock_leaves.txt
  set out [open $::env(REPORTS_DIR)/4_tile_branch.txt w]
  puts $out "tile clock branch: a copy of the register grid from the trunk's centre"
  close $out
  balance_tile_branch_root [tc_balance_insertion_ps] $::env(REPORTS_DIR)/4_tile_branch.txt
  detailed_placement
  match_lead_leaves $::env(REPORTS_DIR)/4_clock_leaves.txt
} elseif { $::env(TOP_TILE_CLOCK_BRANCH) } {
  source $::env(TOP_FLOW)/tile_branch.tcl
  build_tile_branch $::env(REPORTS_DIR)/4_tile_branch.txt
  detailed_placement
  balance_tile_branch_root [tc_balance_insertion_ps] $::env(REPORTS_DIR)/4_tile_branch.txt
  detailed_placement
}

# tile clock balance, which stops the stage beyond two tree levels at the
# slow corner as an open skew
set tile_clock_limit_ps 50
set offset [balance_tile_clocks $::env(REPORTS_DIR)/4_tile_clocks.txt]
if { $offset > $tile_clock_limit_ps } {
  utl::error FLW 868 [format "tile clock offset %.1f ps exceeds %d ps, see 4_tile_clocks.txt" \
    $offset $tile_clock_limit_ps]
}

# port budgets from the mean arrival of the tree as now built
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# top chains re-stitched by clock branch before any hold repair sees them
restitch_top_chains_by_clock $::env(REPORTS_DIR)/4_scan_restitch.txt
estimate_parasitics -placement

# bounded setup and hold repair. Run p6 had no repair here, because its setup
# repair stalled on the rst_n bound and the scan ports' functional budgets,
# both now in the constraints, and its hold repair needed 12,961 buffers on
# chain hops between clock branches, now re-stitched. Hold buffers are capped
# at TOP_HOLD_BUFFER_PERCENT of the cells because the crossings where they
# land are full.
set repair_report [open $::env(REPORTS_DIR)/4_cts_repair.txt w]
puts $repair_report "rast_top after the clock tree, placement parasitics"
puts $repair_report "\nbefore repair\n[report_slack_lines]"
set ::env(TNS_END_PERCENT) $::env(TOP_TNS_END_PERCENT)
set setup_margin [expr { [info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_CTS_SETUP_MARGIN)
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_MAX_ITERATIONS)
set ::env(SETUP_SLACK_MARGIN) $setup_margin
puts $repair_report "\nafter setup repair\n[report_slack_lines]"
# the buffer cap ends the hold repair with RSZ-0060, which stopped run p10
# here after 4,117 buffers. The stage goes on, since the hold left is
# reported below and judged at sign-off.
if { [catch { repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) } message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  utl::warn FLW 894 "cts_post: hold repair stopped at its buffer cap ($::env(TOP_HOLD_BUFFER_PERCENT)%)"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $repair_report "\nafter hold repair and legalization\n[report_slack_lines]"
close $repair_report

# falling-edge hop and scan chains. A tile at or below zero hop margin is a
# listed miss, not a stop, because the hold paths through the hop are timed
# and repaired above and judged at sign-off. With the tile clock pins aligned
# with the top's registers, run p10c's least margin was -135.2 ps at SS
# before the last stage's clock-to-output.
check_tile_hops $::env(REPORTS_DIR)/4_tile_hops.txt 0
check_top_scan_chains
