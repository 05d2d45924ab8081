source [file join [file dirname [info script]] common.tcl]

# tile inputs launched by the top's falling-edge stage
set hop_pins {in_valid in_data sleep out_credit rst_n}

proc tile_instances { block } {
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "rast_tile" } {
      lappend tiles $inst
    }
  }
  return $tiles
}

# distinct origins of the tiles along one axis, sorted
proc tile_origins { tiles axis } {
  set origins {}
  foreach tile $tiles {
    lassign [$tile getOrigin] x y
    lappend origins [expr { $axis == "x" ? $x : $y }]
  }
  return [lsort -integer -unique $origins]
}

proc is_repeater { master } {
  set name [$master getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] || [string match HB* $name] }]
}

# the cell that launches a net's value, through buffers and inverters; a tie
# cell or a port ends the walk with no register
proc launch_cell { name net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { ![is_repeater $master] } {
      return $inst
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" || $input == "NULL" } {
      check_abort $name "[$inst getName] has no input net"
    }
    set net $input
  }
  check_abort $name "more than 32 repeaters before [$net getName]"
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set block [check_read_db hop_reach]
set name "hop_reach [$block getName]"
set tiles [tile_instances $block]
if { [llength $tiles] == 0 } {
  check_abort $name "no rast_tile instance"
}

# one tile side plus a channel each way, the reach of a register at the
# crossing beside the tile
set master [[lindex $tiles 0] getMaster]
set xs [tile_origins $tiles x]
set ys [tile_origins $tiles y]
if { [llength $xs] < 2 || [llength $ys] < 2 } {
  check_abort $name "the tiles do not form an array"
}
set channel_x [expr { [lindex $xs 1] - [lindex $xs 0] - [$master getWidth] }]
set channel_y [expr { [lindex $ys 1] - [lindex $ys 0] - [$master getHeight] }]
set side [expr { max([$master getWidth], [$master getHeight]) }]
set limit [expr { $side + $channel_x + $channel_y }]

set checked 0
set tied 0
set over {}
set worst 0
set worst_text ""
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $pin {} base
    if { $base ni $hop_pins } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      check_abort $name "[$tile getName]/$pin is not connected"
    }
    set launch [launch_cell $name $net]
    if { $launch == "" } {
      check_abort $name "[$tile getName]/$pin has no driver"
    }
    if { [string match TIE* [[$launch getMaster] getName]] } {
      incr tied
      continue
    }
    if { ![$launch isPlaced] } {
      check_abort $name "[$launch getName] is not placed"
    }
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    lassign [box_center [$launch getBBox]] cell_x cell_y
    set distance [expr { abs($pin_x - $cell_x) + abs($pin_y - $cell_y) }]
    incr checked
    if { $distance > $limit } {
      lappend over [list $distance "[$tile getName]/$pin from [$launch getName]"]
    }
    if { $distance > $worst } {
      set worst $distance
      set worst_text "[$tile getName]/$pin from [$launch getName]"
    }
  }
}
if { $checked == 0 } {
  check_abort $name "no tile input is launched by a register"
}

check_line $name [expr { [llength $over] == 0 }] [format \
  "%d of %s tile inputs beyond %.1f um (tile side %.2f um and a channel each way) from the cell that launches them, worst %.1f um (%s); %d tied" \
  [llength $over] [check_count $checked] [check_um $block $limit] [check_um $block $side] \
  [check_um $block $worst] $worst_text $tied]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $item distance text
  puts [format "  %.1f um %s" [check_um $block $distance] $text]
}
check_finish
