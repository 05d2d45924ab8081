source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/routed_load.tcl
source $::env(COMMON_FLOW)/vt_report.tcl
source $::env(COMMON_FLOW)/report_util.tcl
load_routed $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef

# slack, paths, clocks and Vt mix
set out [open $::env(FINISH_REPORT) w]
puts $out "[[ord::get_db_block] getName] after routing and fill, extracted parasitics"
puts $out [report_slack_lines]
report_worst_paths_full $out 10
report_clock_lines $out
set violations [report_vt_mix $out]
close $out

# picture without supply straps
report_picture $::env(FINISH_IMAGE) {}

if { [llength $violations] > 0 } {
  error "finish_report: [join $violations {; }]"
}
