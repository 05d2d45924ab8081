source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(COMMON_FLOW)/vt_report.tcl
source $::env(COMMON_FLOW)/report_util.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slack, paths, clocks and Vt mix
set out [open $::env(CTS_REPORT) w]
puts $out "[[ord::get_db_block] getName] after the clock tree and its repair"
puts $out [report_slack_lines]
report_worst_paths_full $out 10
report_clock_lines $out
set violations [report_vt_mix $out]
close $out

if { [llength $violations] > 0 } {
  error "cts_report: [join $violations {; }]"
}
