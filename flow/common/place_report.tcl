source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(COMMON_FLOW)/vt_report.tcl
source $::env(COMMON_FLOW)/report_util.tcl
estimate_parasitics -placement

set out [open $::env(PLACE_REPORT) w]
puts $out "[[ord::get_db_block] getName] after detailed placement"
puts $out [report_slack_lines]

# worst paths
report_worst_paths_full $out 10

# utilization and Vt mix
set violations [report_vt_mix $out]
close $out

# picture at 0.1 um a pixel, supply straps hidden
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PLACE_IMAGE)
if { [llength $violations] > 0 } {
  error "place_report: [join $violations {; }]"
}
