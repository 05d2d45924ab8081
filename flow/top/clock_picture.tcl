read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set unit [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set scale 1.2
set height [expr { [$die dy] / $unit }]

proc picture_point { inst } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::unit * $::scale }]
  set y [expr { ($::height - ([$box yMin] + [$box yMax]) / 2.0 / $::unit) * $::scale }]
  return [list $x $y]
}

# clock net kind by its driver's name
proc picture_kind { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set name [$inst getName]
  switch -glob -- $name {
    clock_trunk* - clock_grid* - tile_branch_register_delay* { return trunk }
    tile_branch* - tile_clock_delay* { return tile }
    clock_tap_* { return tap }
    clock_leaf_* { return leaf }
  }
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match u_cg/* $name] } {
    return leaf
  }
  return ""
}

set colours {trunk "#c0392b" tile "#2563eb" tap "#16a34a" leaf "#9ca3af"}
set widths {trunk 2.0 tile 2.0 tap 1.2 leaf 0.5}

# ImageMagick's vector format, since its SVG reader draws every line black
set out [open $::env(REPORTS_DIR)/4_top_clock.mvg w]
puts $out [format "viewbox 0 0 %d %d" [expr { round([$die dx] / $unit * $scale) }] \
  [expr { round($height * $scale) }]]
puts $out "fill white\nrectangle 0,0 [expr { round([$die dx] / $unit * $scale) }],[expr { round($height * $scale) }]"

# tiles
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "fill '#f3f4f6' stroke '#6b7280' stroke-width 1 rectangle %.1f,%.1f %.1f,%.1f" \
    [expr { [$box xMin] / $unit * $scale }] [expr { ($height - [$box yMax] / $unit) * $scale }] \
    [expr { [$box xMax] / $unit * $scale }] [expr { ($height - [$box yMin] / $unit) * $scale }]]
}

# nets, leaves first so that the grids stay on top
puts $out "fill none"
foreach kind {leaf tap tile trunk} {
  puts $out "stroke '[dict get $colours $kind]' stroke-width [dict get $widths $kind]"
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [picture_kind $net] != $kind } {
      continue
    }
    lassign [picture_point [[$net getFirstOutput] getInst]] x0 y0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [picture_point [$iterm getInst]] x1 y1
      puts $out [format "line %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
    }
  }
}
close $out
