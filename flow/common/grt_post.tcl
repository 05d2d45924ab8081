source $::env(COMMON_FLOW)/report_util.tcl

estimate_parasitics -global_routing
set grt_report [open $::env(GRT_REPORT) w]
puts $grt_report "[[ord::get_db_block] getName] after global routing, global-route parasitics"

# repair here rather than in the ECO after the route. Run t11's ECO made 945
# hold buffers and 1,272 resizes on the routed tile, destroyed the wires of
# 4,588 nets and left 6,024 violations after the detailed router's first
# iteration. Slew and capacitance keep GRT_SLEW_MARGIN percent to spare for
# the extraction (run t11, 58 pins over the limit at sign-off after a repair
# at zero margin).
if { [env_var_equals GRT_REPAIR 1] } {
  puts $grt_report "\nbefore repair"
  puts $grt_report [report_slack_lines]

  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(GRT_SLEW_MARGIN)
  repair_design_helper

  # no buffer removal, since merging nets inside the incremental route
  # stopped run t8's ECO (GRT-0013)
  set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper -max_iterations $::env(GRT_REPAIR_MAX_ITERATIONS)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  write_guides $::env(RESULTS_DIR)/route.guide

  estimate_parasitics -global_routing
  puts $grt_report "\nafter repair and legalization"
}

puts $grt_report [report_slack_lines]
report_worst_paths_full $grt_report 10
close $grt_report
