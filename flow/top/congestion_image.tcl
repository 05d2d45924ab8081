source $::env(TOP_FLOW)/image_view.tcl

image_base_view

# router's congestion heat map with its legend
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
image_save $::env(REPORTS_DIR)/5_top_congestion.png
