# Final report (make run RUN_SCRIPT=...): the finished block timed on its
# extracted SPEF, read once for each corner, with the SDC sourced as sign-off
# sources it. Slack at each corner, the ten worst setup paths, clock skew and
# latency, utilization and Vt mix into FINISH_REPORT; a layout picture into
# FINISH_IMAGE. Fails on a Vt violation.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/routed_load.tcl
source $::env(COMMON_FLOW)/vt_report.tcl
source $::env(COMMON_FLOW)/report_util.tcl
load_routed $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef

set out [open $::env(FINISH_REPORT) w]
puts $out "[[ord::get_db_block] getName] after routing and fill, extracted parasitics"
puts $out [report_slack_lines]
report_worst_paths_full $out 10
report_clock_lines $out
set violations [report_vt_mix $out]
close $out

# picture: cells and signal wires, supply straps hidden
report_picture $::env(FINISH_IMAGE) {}

if { [llength $violations] > 0 } {
  error "finish_report: [join $violations {; }]"
}
