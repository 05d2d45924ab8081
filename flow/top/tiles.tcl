set plan [exec python3 $::env(TOP_FLOW)/outline.py tcl --lef $::env(TILE_LEF) \
  --channel $::env(TILE_CHANNEL_MAX) --aspect $::env(CORE_ASPECT_RATIO)]

# 4 x 4 array at R0, row 0 south
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_tile_r([0-3])c([0-3])$} [$inst getName] -> row column]} {
    continue
  }
  set x [lindex [dict get $plan column_x] $column]
  set y [lindex [dict get $plan row_y] $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 911 "found $placed tile instances u_tile_r<row>c<col>, expected 16"
}
utl::info FLW 912 "16 tiles placed, pitch [dict get $plan pitch] um, channels [dict get $plan channel] um"
