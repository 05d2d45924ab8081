add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and M5 at the stock ASAP7 grid's widths and pitches
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 crosses each tile's M5 supply straps every 10.8 um, twice their 5.4 um
# pitch, so the tile's straps carry current at most 5.4 um to a via. At 21.6 um
# the top dropped 2.2% VDD and 2.3% VSS at the tiles (run p12's tree), over
# the 2% planned for it, and the vias into the tile's straps, M6 and the
# tile's straps below it held nearly all of that.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# M6 pairs centred on every crossing, at the tile pitch. The 21.6 um pitch
# alone leaves some crossings without a pair over their rows, depending on
# the outline. With the 144.18 um tile, crossing 3's pair lies in the halo
# and the crossing's M5 straps reach down to it.
set plan [exec python3 $::env(TOP_FLOW)/outline.py tcl --lef $::env(TILE_LEF) \
  --channel $::env(TILE_CHANNEL_MAX) --aspect $::env(CORE_ASPECT_RATIO)]
lassign [dict get $plan pitch] tile_pitch_x tile_pitch_y
lassign [dict get $plan channel] channel_x channel_y
set crossing_centre [expr {[lindex [dict get $plan row_y] 0] - $channel_y / 2}]
set crossing_offset [expr {$crossing_centre - [lindex [dict get $plan core] 1] - (0.288 + 0.096) / 2}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $tile_pitch_y \
  -offset [format %.3f $crossing_offset]

# M7 straps join M6 to the mesh at the same pitch, thin enough to leave M7
# tracks over the tiles for signals
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.7

# M8 and M9 carry only power, in wide straps a pair every 10.8 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 1.0

# vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules (V6 45 nm,
# V8 gds/wires), which cut pitches of 0.078 and 0.114 um clear
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, with the top's M6 straps landing on each tile's M5 supply pins. The
# halo keeps the strip's rails and M5 straps clear of the tile's edge pins.
# Above and below a tile it is one row short of the rows' halo. At the rows'
# own halo pdngen left out the M2-M5 stacks of the row next to each tile,
# whose rail lies within 0.05 um of the halo's edge, so that rail was fed
# only from the column channels, 151 to 157 um apart, and took 26.1 mV on VSS
# in crossing 2 (sign-off ir of run p17n). The straps still end at their last
# via, inside the rows.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] \
  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set tile_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height}]
define_pdn_grid -name tile -voltage_domains CORE -macro -cells rast_tile \
  -halo [list $::env(MACRO_ROWS_HALO_X) $tile_halo_y $::env(MACRO_ROWS_HALO_X) $tile_halo_y]
add_pdn_connect -grid tile -layers {M5 M6}
