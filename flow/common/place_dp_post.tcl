source $::env(COMMON_FLOW)/report_util.tcl

# the stock step loads the design here without the dont-use list, which only
# its earlier repair step sets (resize.tcl). Without it the rounds swapped 73
# of the top's registers (run p11b) and 12 of the tile's (run t13a) to LVT and
# SLVT, against the RVT registers of design review DR-11.
set_dont_use $::env(DONT_USE_CELLS)

# the repair before legalization met setup at +0.1 ps on the top in run p11,
# but legalization then moved 1,597 cells more than 20 um (up to 138 um) out
# of the full crossings, the repair's buffers among them, and the placed
# database read -184.2 ps. Each round repairs the paths that legalization
# broke and legalizes its few changes with the placement's own arguments.
proc repair_legalized_setup { report rounds } {
  set out [open $report w]
  puts $out "$::env(DESIGN_NAME) after legalization, ideal clocks, placement parasitics"
  puts $out "\nbefore repair\n[report_slack_lines]"
  set ::env(TNS_END_PERCENT) $::env(PLACE_TNS_END_PERCENT)
  for { set round 1 } { $round <= $rounds } { incr round } {
    set before [sta::worst_slack -max]
    if { $before >= 0 } {
      break
    }
    repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_MAX_ITERATIONS)
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    estimate_parasitics -placement
    set after [sta::worst_slack -max]
    puts $out "\nround $round, repaired and legalized\n[report_slack_lines]"
    if { $after <= $before } {
      break
    }
  }
  puts $out "\n10 worst setup paths at the slow corner\n[report_worst_paths 10]"
  close $out
  utl::info FLW 941 "place_dp_post: [expr { $round - 1 }] rounds, see $report"
}

repair_legalized_setup $::env(REPORTS_DIR)/3_place_dp_repair.txt $::env(PLACE_REPAIR_ROUNDS)
check_placement -verbose
