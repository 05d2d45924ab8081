source $::env(TOP_FLOW)/image_view.tcl

image_base_view

# nets, pins and fences, supply nets hidden
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Detailed view" visible true
image_save $::env(REPORTS_DIR)/3_top_placement.png
