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

# each register aimed at the mean x of its pins
set targets {}
dict for {name pins} $ports {
  set sum 0
  foreach pin $pins {
    set box [[$block findBTerm $pin] getBBox]
    incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  lappend targets [list [$block findInst $name] [expr { $sum / [llength $pins] }]]
}

# band rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr { [[$block getCoreArea] yMin] + $::env(TOP_PORT_REGISTER_ROWS) * $row_height }]
set band {}
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] < $band_top } {
    lappend band $row
  }
}

set ::held_port_cells {}
set miss [hold_in_rows $block $targets $band]
utl::info FLW 972 [format "%d port registers held in %d rows at the south edge, at most %.2f um from their aim" \
  [llength $targets] [llength $band] $miss]
