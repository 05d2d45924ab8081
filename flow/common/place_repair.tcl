# After the placement's repair of slew, load and fanout (POST_RESIZE_TCL):
# setup repair with ideal clocks, before legalization. Both levels.
#
# The stock placement step repairs only slew, load and fanout. On the top its
# worst paths are long wires, not deep logic: run p10e's worst ran 310 um from
# a merge stage's tile-buffer flag to its column's drained register through
# BUFx2 and BUFx3 repair buffers at 200 to 314 ps slews (-239.8 ps), then the
# channel registers' wires to the cov pins (-123.3 ps) and the broadcast's
# falling-edge stage hops (-101.6 ps). Repair here sizes and buffers those
# wires while the rows still have room; the tree's repair later starts from
# paths that the wires no longer dominate. Hold is left to the tree's stage,
# since clocks are ideal here.

source $::env(COMMON_FLOW)/report_util.tcl

# the worst PLACE_TNS_END_PERCENT of failing endpoints, at most
# PLACE_REPAIR_MAX_ITERATIONS moves (each level's config.mk)
proc repair_placed_setup { report } {
  set out [open $report w]
  puts $out "$::env(DESIGN_NAME) after the placement's repair_design, ideal clocks, placement parasitics"
  puts $out "\nbefore setup repair\n[report_slack_lines]"
  set ::env(TNS_END_PERCENT) $::env(PLACE_TNS_END_PERCENT)
  repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_MAX_ITERATIONS)
  estimate_parasitics -placement
  puts $out "\nafter setup repair\n[report_slack_lines]"
  puts $out "\n10 worst setup paths at the slow corner\n[report_worst_paths 10]"
  close $out
}

repair_placed_setup $::env(REPORTS_DIR)/3_place_repair.txt
