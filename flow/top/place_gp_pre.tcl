# rast_top before global placement (PRE_GLOBAL_PLACE_TCL): the fanout limit,
# the clocked cells' sizes held (timing-driven placement repairs too), scan_en
# held from the resizer for this step, and the port registers held beside
# their pins. Timing-driven placement rebuffers every net from scratch; on
# scan_en's bare Steiner tree of 13,640 loads it found no option within the
# fanout limit at a junction and stopped (RSZ-2008 on the port buffer).
# scan_en is timed over 10 periods, so placement gains nothing from buffering
# it here; repair builds its tree in the next step, which frees the net again.

source $::env(TOP_FLOW)/fanout_limit.tcl
source $::env(TOP_FLOW)/clocked_hold.tcl
source $::env(TOP_FLOW)/net_trace.tcl

hold_clocked_sizes
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# nets on which timing-driven placement's rebuffering stopped (RSZ-2008),
# held from it like scan_en and freed with it
foreach name $::env(TOP_GPL_HELD_NETS) {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 994 "place_gp_pre: net $name of TOP_GPL_HELD_NETS not found"
  }
  $net setDoNotTouch 1
}

# Port registers are held (FIRM) beside their pins through global placement,
# and place_post.tcl releases them. A port path gets no reconvergence credit
# from its reference register (about 97 ps after run p17's tree), so it can't
# also carry a long wire.
proc hold_in_rows { block targets rows } {
  foreach row $rows {
    lassign [$row getOrigin] x y
    set taken($y) {}
    set cursor($y) $x
  }
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set y [lindex [$row getOrigin] 1]
      if { [$box yMin] <= $y && [$box yMax] > $y } {
        lappend taken($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # west to east, each in the row that puts it nearest its aim
  set site [[[lindex $rows 0] getSite] getWidth]
  set worst 0
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target inst aim
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign [$row getOrigin] x0 y
      set x [expr { max($cursor($y), $aim - $width / 2) }]
      set x [expr { $x0 + (($x - $x0 + $site - 1) / $site) * $site }]
      foreach span [lsort -integer -index 0 $taken($y)] {
        lassign $span lo hi
        if { $x < $hi && $x + $width > $lo } {
          set x [expr { $x0 + (($hi - $x0 + $site - 1) / $site) * $site }]
        }
      }
      set miss [expr { abs($x + $width / 2 - $aim) }]
      if { $x + $width <= [[$row getBBox] xMax] && ($best eq "" || $miss < [lindex $best 0]) } {
        set best [list $miss $row $x $y]
      }
    }
    if { $best eq "" } {
      utl::error FLW 971 "no room at the south edge for [$inst getName]"
    }
    lassign $best miss row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_port_cells $inst
    set cursor($y) [expr { $x + $width }]
    set worst [expr { max($worst, $miss) }]
  }
  return [expr { $worst / double([$block getDbUnitsPerMicron]) }]
}

set block [ord::get_db_block]
set ports [port_registers $block $::data_ports]
foreach name [dict keys $ports] {
  if { [cell_matches $name $::env(TOP_PORT_REGISTERS_FREE)] } {
    dict unset ports $name
  }
}

# Each register aims at its pin. One whose cone reaches pins far apart aims
# at the pin of its longest path, so that the wire goes on the shorter ones:
# pin_data_q[233] decodes the kind bits at one end of the bus with the
# register number 210 um away, and at the pins' mean x its combining gate was
# drawn to the register number (run p18a).
set aims [dict create]
dict for {name pins} $ports {
  set aim_pin [lindex $pins 0]
  if { [llength $pins] > 1 } {
    set least ""
    foreach pin $pins {
      set port [get_ports $pin]
      if { [get_property $port direction] == "input" } {
        set ends [find_timing_paths -from $port -to [get_pins $name/D] -path_delay max]
      } else {
        set ends [find_timing_paths -from [get_pins $name/CLK] -to $port -path_delay max]
      }
      if { ![llength $ends] } {
        utl::error FLW 974 "no path between $pin and $name"
      }
      set slack [get_property [lindex $ends 0] slack]
      if { $least eq "" || $slack < $least } {
        set least $slack
        set aim_pin $pin
      }
    }
  }
  set box [[$block findBTerm $aim_pin] getBBox]
  dict set aims $name [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# band rows, then the row above for the clock gates
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr { [[$block getCoreArea] yMin] + $::env(TOP_PORT_REGISTER_ROWS) * $row_height }]
set band {}
set gate_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if { $y < $band_top } {
    lappend band $row
  } elseif { $y < $band_top + $row_height } {
    lappend gate_rows $row
  }
}

set ::held_port_cells {}
set targets {}
dict for {name aim} $aims {
  lappend targets [list [$block findInst $name] $aim]
}
set miss [hold_in_rows $block $targets $band]
utl::info FLW 972 [format "%d port registers held in %d rows at the south edge, at most %.2f um from their aim" \
  [dict size $aims] [llength $band] $miss]

# Clock gates that clock port registers alone stand at their registers'
# centroid. The tree builder moves a gate to its registers after the clock
# trunk has hung it on the slot and tap nearest its placed site: in run p18a
# the channel gates left at the strip's middle came 70 to 240 ps late.
set targets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sum 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if { $load == $inst } {
      continue
    }
    if { ![dict exists $aims [$load getName]] } {
      set count 0
      break
    }
    incr sum [dict get $aims [$load getName]]
    incr count
  }
  if { $count } {
    lappend targets [list $inst [expr { $sum / $count }]]
  }
}
set miss [hold_in_rows $block $targets $gate_rows]
utl::info FLW 975 [format "%d clock gates of port registers held above them, at most %.2f um from their centroid" \
  [llength $targets] $miss]
