source $::env(COMMON_FLOW)/report_util.tcl

# setup repair before legalization, since the stock step repairs only slew,
# load and fanout. The top's worst paths are long wires, not deep logic. Run
# p10e's worst ran 310 um from a merge stage's tile-buffer flag to its
# column's drained register through BUFx2 and BUFx3 repair buffers at 200 to
# 314 ps slews (-239.8 ps), followed by the channel registers' wires to the
# cov pins (-123.3 ps) and the broadcast's falling-edge stage hops
# (-101.6 ps). Sized and buffered while the rows still have room, those wires
# no longer dominate the paths that the tree's repair starts from. Hold waits
# for the tree's stage, since clocks are ideal here.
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
