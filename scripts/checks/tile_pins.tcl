source [file join [file dirname [info script]] common.tcl]

proc pins_expected_side { pin } {
  if { [string match in_* $pin] } {
    return west
  }
  if { [string match out_* $pin] } {
    return east
  }
  return south
}

# sides of the outline {xmin ymin xmax ymax} that a box touches
proc pins_sides { outline box } {
  lassign $outline left bottom right top
  lassign $box xmin ymin xmax ymax
  set sides {}
  if { $xmin <= $left } { lappend sides west }
  if { $xmax >= $right } { lappend sides east }
  if { $ymin <= $bottom } { lappend sides south }
  if { $ymax >= $top } { lappend sides north }
  return $sides
}

# signal pins and their boxes, from a block's terminals (getBPins, getBoxes)
# or a master's (getMPins, getGeometry)
proc pins_collect { terms pins_method boxes_method } {
  set pins {}
  foreach term $terms {
    if { [$term getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes {}
    foreach pin [$term $pins_method] {
      foreach box [$pin $boxes_method] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$term getName] $boxes]
  }
  return $pins
}

# a pin must touch its own side and no other
proc pins_faults { pins outline counts_name } {
  upvar $counts_name counts
  set faults {}
  foreach pin $pins {
    lassign $pin name boxes
    set expected [pins_expected_side $name]
    set touched {}
    foreach box $boxes {
      foreach side [pins_sides $outline $box] {
        if { $side ni $touched } {
          lappend touched $side
        }
      }
    }
    if { $touched != [list $expected] } {
      lappend faults "$name on {$touched}, expected $expected"
      continue
    }
    dict incr counts $expected
  }
  return $faults
}

# with CHECK_MASTER, that master's abstract in a parent database
set block [check_read_db tile_pins]
if { [info exists ::env(CHECK_MASTER)] && $::env(CHECK_MASTER) != "" } {
  set master [[$block getDb] findMaster $::env(CHECK_MASTER)]
  if { $master == "NULL" } {
    check_abort tile_pins "no master $::env(CHECK_MASTER) in $::env(CHECK_DB)"
  }
  set name "tile_pins [$master getName] abstract in [$block getName]"
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set pins [pins_collect [$master getMTerms] getMPins getGeometry]
} else {
  set name "tile_pins [$block getName]"
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set pins [pins_collect [$block getBTerms] getBPins getBoxes]
}
if { [llength $pins] == 0 } {
  check_abort $name "no signal pins"
}

set counts [dict create west 0 east 0 south 0]
set faults [pins_faults $pins $outline counts]
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
check_line $name [expr { [llength $faults] == 0 }] \
  [format "%d signal pins, %d west, %d east, %d south, %d off their edge" [llength $pins] \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [llength $faults]]
check_finish
