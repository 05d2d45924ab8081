source [file join [file dirname [info script]] common.tcl]

# The requirements give only the tile's starting figure (60%), which the
# floorplan sets. The figure is reported and fails only when the cells can't
# fit.
set utilization_max_pct 100.0

# taps in, fill and decap out
proc util_cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [check_space_filler $master] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# area of the overlap of two boxes, zero when apart
proc util_overlap { box other } {
  set dx [expr { min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin]) }]
  set dy [expr { min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin]) }]
  return [expr { max($dx, 0) * double(max($dy, 0)) }]
}

# an unplaced block has no place to subtract, so it stops the check
proc util_block_area { block name core } {
  set area 0.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { ![$inst isPlaced] } {
      check_abort $name "block [$inst getName] is not placed"
    }
    set area [expr { $area + [util_overlap [$inst getBBox] $core] }]
  }
  return $area
}

set block [check_read_db utilization]
set name "utilization [$block getName]"
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set block_area [util_block_area $block $name $core]
set free_area [expr { $core_area - $block_area }]
set cell_area [util_cell_area $block]
if { $free_area <= 0 } {
  check_abort $name "no core area outside the blocks"
}
if { $cell_area == 0 } {
  check_abort $name "no standard cells in the database"
}

set pct [expr { 100.0 * $cell_area / $free_area }]
check_line $name [expr { $pct <= $utilization_max_pct }] \
  [format "%.1f%%: cells %.1f um2 over core %.1f um2 less blocks %.1f um2" $pct \
    [check_um2 $block $cell_area] [check_um2 $block $core_area] [check_um2 $block $block_area]]
check_finish
