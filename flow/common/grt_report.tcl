# Congestion map (make run RUN_SCRIPT=...): the routing congestion heat map of
# the globally routed database, from the usage that the router keeps in it,
# as a picture into GRT_IMAGE and one line a routing cell into GRT_MAP
# (x0, y0, x1, y1 in um, usage in %). The heat map is built only inside the
# GUI, so the drawing runs there, offscreen; a missing map file fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(COMMON_FLOW)/report_util.tcl

# map: cells and the heat map; wires hidden
proc congestion_map { } {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(GRT_MAP)
  report_picture $::env(GRT_IMAGE) {
    "Nets/*" false
    "Instances/Physical/*" false
    "Heat Maps/Routing Congestion" true
  }
}

file delete $::env(GRT_MAP) $::env(GRT_IMAGE)
gui::show congestion_map false
foreach path [list $::env(GRT_MAP) $::env(GRT_IMAGE)] {
  if { ![file exists $path] } {
    error "grt_report: $path was not written"
  }
}
