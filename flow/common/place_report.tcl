# Placement report (make run RUN_SCRIPT=...): worst slack at each corner, the
# ten worst setup paths at the slow corner with their logic depth and units,
# utilization and Vt mix into PLACE_REPORT, and a picture of the placed cells
# into PLACE_IMAGE. Fails on a Vt violation.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(COMMON_FLOW)/vt_report.tcl
source $::env(COMMON_FLOW)/report_util.tcl
estimate_parasitics -placement

set out [open $::env(PLACE_REPORT) w]
puts $out "[[ord::get_db_block] getName] after detailed placement"
puts $out [report_slack_lines]

# worst paths, as a table and in full
report_worst_paths_full $out 10

# utilization and Vt mix
set violations [report_vt_mix $out]
close $out

# picture: cells and pins, supply straps hidden; 0.1 um a pixel
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PLACE_IMAGE)
if { [llength $violations] > 0 } {
  error "place_report: [join $violations {; }]"
}
