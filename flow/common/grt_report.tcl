source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(COMMON_FLOW)/report_util.tcl

# heat map over the cells, wires hidden
proc congestion_map { } {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(GRT_MAP)
  report_picture $::env(GRT_IMAGE) {
    "Nets/*" false
    "Instances/Physical/*" false
    "Heat Maps/Routing Congestion" true
  }
}

# the heat map is built only inside the GUI, so the drawing runs there
# offscreen and a missing file fails
file delete $::env(GRT_MAP) $::env(GRT_IMAGE)
gui::show congestion_map false
foreach path [list $::env(GRT_MAP) $::env(GRT_IMAGE)] {
  if { ![file exists $path] } {
    error "grt_report: $path was not written"
  }
}
