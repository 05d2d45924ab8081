# the size that place_pins gives on this kit, minimum width and 84 nm deep
set ::pin_width 0.024
set ::pin_depth 0.084

# signal ports only, since the supply pins are the grid's M5 straps
proc tile_port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return $names
}

# bus bits in bit order, single-bit ports by name (lsort is stable)
proc tile_by_bit { names } {
  set keyed {}
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap key [lsort -index 0 $keyed] { lindex $key 2 }]
}

# pins evenly over the core's span of an edge, in the order given. place_pin
# snaps each to its layer's track, and the stock place_pins that follows
# leaves placed pins alone.
proc tile_place_edge { names edge } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr { ($index + 0.5) / $count }]
    if { $edge == "bottom" } {
      set x [expr { round([$core xMin] + $fraction * [$core dx]) }]
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMin]]]
      place_pin -pin_name $name -layer M5 -location $location \
        -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
    } else {
      set y [expr { round([$core yMin] + $fraction * [$core dy]) }]
      set x [expr { $edge == "left" ? [$die xMin] : [$die xMax] }]
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      place_pin -pin_name $name -layer M4 -location $location \
        -pin_size [list $::pin_depth $::pin_width] -force_to_die_boundary
    }
    incr index
  }
}

# broadcast west, coverage east, the rest south with clk in the middle
set west [tile_by_bit [tile_port_names in_*]]
set east [tile_by_bit [tile_port_names out_*]]
set south {}
foreach name [tile_by_bit [tile_port_names *]] {
  if { $name ni $west && $name ni $east && $name ne "clk" } {
    lappend south $name
  }
}
set south [linsert $south [expr { [llength $south] / 2 }] clk]

tile_place_edge $west left
tile_place_edge $east right
tile_place_edge $south bottom
