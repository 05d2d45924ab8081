# rast_top tile clocks after the tree (plan, Floorplan; design review DR-10).
#
# Balance: a tile's registers see the clock at its clk pin plus the tile's own
# insertion, read from the clock pin's max_clock_tree_path in the tile's
# slow-corner view. The stock tree puts each tile's clock gate beside the
# top's registers, so the tile's registers come a gate and that insertion
# later. Each gate whose tile is later than the top's mean register latency by
# more than the tolerance is moved up its branch of the tree, to the first net
# early enough to take the difference.
#
# Check: every tile data input is driven, through buffers only, by a register
# of the broadcast's last stage on the falling edge of clk, or by a tie cell;
# that register's clock comes from the clk port through buffers only (no
# inversion); and the half period plus its fall latency leaves the tile's
# capture (clk pin plus insertion) a positive hold margin.

source $::env(TOP_FLOW)/net_trace.tcl

# one CTS buffer delay at the slow corner: a residue below it cannot be moved
# by a tree level
set ::tile_clock_tolerance_ps 25
# tile inputs that are not data from the top's last stage: the clock, the scan
# chain (lock-up latches) and the test pins from ports
set ::tile_clock_exempt {clk scan_en test_mode scan_in*}

proc tc_tiles { block } {
  set tiles {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_tile_r[0-3]c[0-3]$} [$inst getName]] } {
      lappend tiles $inst
    }
  }
  if { [llength $tiles] != 16 } {
    utl::error FLW 861 "tile_clocks: found [llength $tiles] tiles, expected 16"
  }
  return $tiles
}

proc tc_insertion_ps { } {
  set lib $::env(TILE_VIEWS)/rast_tile_ss.lib
  return [exec python3 $::env(TOP_FLOW)/tile_insertion.py --lib $lib]
}

# latest arrival at an instance pin, in ps, over corners and edges
proc tc_arrival_ps { inst pin } {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if { $sta_pin == "NULL" || $sta_pin == "" } {
    utl::error FLW 862 "tile_clocks: no timing pin [$inst getName]/$pin"
  }
  set path [sta::vertex_worst_arrival_path [lindex [$sta_pin vertices] 0] max]
  if { $path == "NULL" || $path == "" } {
    utl::error FLW 863 "tile_clocks: no clock arrives at [$inst getName]/$pin"
  }
  return [expr { [$path arrival] * 1e12 }]
}

# arrival of the falling edge at a pin, in ps, earliest over corners
proc tc_fall_arrival_ps { inst pin } {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  set vertex [lindex [$sta_pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex [sta::find_rise_fall fall] min]
  if { $path == "NULL" || $path == "" } {
    utl::error FLW 864 "tile_clocks: no falling clock edge at [$inst getName]/$pin"
  }
  return [expr { [$path arrival] * 1e12 }]
}

# the mean clock latency of the top's rising-edge registers, in ps
proc tc_top_latency_ps { block } {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match SDFH* $master] } {
      continue
    }
    set sum [expr { $sum + [tc_arrival_ps $inst CLK] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 865 "tile_clocks: no rising-edge scan flops in the top"
  }
  return [expr { $sum / $count }]
}

# the gate behind a tile's clock pin, through the tree's buffers
proc tc_tile_gate { tile } {
  lassign [source_behind_buffers [[$tile findITerm clk] getNet]] kind inst
  if { $kind != "inst" || ![string match ICG* [[$inst getMaster] getName]] } {
    utl::error FLW 866 "tile_clocks: the clock of [$tile getName] does not come from a clock gate"
  }
  return $inst
}

# nets above a gate's clock pin, nearest first, each with its driver's output
proc tc_ancestors { gate } {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    if { $net != "NULL" && [$net getBTermCount] == 0 } {
      lappend found [list $net [tc_arrival_ps [[$net getFirstOutput] getInst] Y]]
    } elseif { $net != "NULL" } {
      lappend found [list $net 0.0]
    }
  }
  return $found
}

proc tc_lateness_ps { tile insertion top } {
  return [expr { [tc_arrival_ps $tile clk] + $insertion - $top }]
}

# move the gate to the first ancestor whose arrival is early enough
proc tc_move_gate { gate lateness } {
  set clk [$gate findITerm CLK]
  set need [expr { [tc_arrival_ps $gate CLK] - $lateness }]
  set chosen ""
  foreach entry [tc_ancestors $gate] {
    lassign $entry net arrival
    set chosen $net
    if { $arrival <= $need } {
      break
    }
  }
  if { $chosen == "" } {
    return ""
  }
  $clk disconnect
  $clk connect $chosen
  return [$chosen getName]
}

proc tc_report_row { out tile gate insertion top } {
  set pin [tc_arrival_ps $tile clk]
  puts $out [format "%-12s %-40s gate %7.1f  pin %7.1f  registers %7.1f  top %7.1f  late %+7.1f" \
    [$tile getName] [$gate getName] [tc_arrival_ps $gate CLK] $pin [expr { $pin + $insertion }] \
    $top [expr { $pin + $insertion - $top }]]
}

proc balance_tile_clocks { report } {
  set block [ord::get_db_block]
  set insertion [tc_insertion_ps]
  estimate_parasitics -placement
  set top [tc_top_latency_ps $block]
  set out [open $report w]
  puts $out [format "tile insertion %.1f ps (slow view), top register mean latency %.1f ps, tolerance %d ps" \
    $insertion $top $::tile_clock_tolerance_ps]
  puts $out "before:"
  set moved 0
  foreach tile [tc_tiles $block] {
    set gate [tc_tile_gate $tile]
    tc_report_row $out $tile $gate $insertion $top
    set lateness [tc_lateness_ps $tile $insertion $top]
    if { $lateness > $::tile_clock_tolerance_ps } {
      set net [tc_move_gate $gate $lateness]
      if { $net != "" } {
        puts $out "  [$gate getName] CLK moved to $net"
        incr moved
      }
    }
  }
  estimate_parasitics -placement
  set top [tc_top_latency_ps $block]
  puts $out "after ($moved gates moved; top register mean latency [format %.1f $top] ps):"
  set worst 0.0
  foreach tile [tc_tiles $block] {
    set gate [tc_tile_gate $tile]
    tc_report_row $out $tile $gate $insertion $top
    set worst [expr { max($worst, abs([tc_lateness_ps $tile $insertion $top])) }]
  }
  puts $out [format "worst tile offset %.1f ps" $worst]
  close $out
  utl::info FLW 867 [format "tile_clocks: %d gates moved, worst tile offset %.1f ps against the top's registers" \
    $moved $worst]
  return $worst
}

# --- the falling-edge hop -------------------------------------------------------

proc tc_exempt { pin } {
  foreach pattern $::tile_clock_exempt {
    if { [string match $pattern $pin] } {
      return 1
    }
  }
  return 0
}

# the cell that drives net, behind buffers, or ""
proc tc_data_source { net } {
  lassign [source_behind_buffers $net] kind inst
  if { $kind != "inst" } {
    return ""
  }
  return $inst
}

# clk port to the register's clock pin through buffers only
proc tc_clock_is_upright { inst } {
  return [expr { [source_behind_buffers [[$inst findITerm CLK] getNet]] == {port clk} }]
}

proc tc_check_tile_inputs { tile half insertion out } {
  set falling 0
  set tied 0
  set earliest ""
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || [tc_exempt $pin] } {
      continue
    }
    set source [tc_data_source [$iterm getNet]]
    if { $source == "" } {
      utl::error FLW 871 "tile_clocks: [$tile getName]/$pin has no driver"
    }
    set master [[$source getMaster] getName]
    if { [string match TIE* $master] } {
      incr tied
      continue
    }
    if { ![string match SDFL* $master] } {
      utl::error FLW 872 "tile_clocks: [$tile getName]/$pin comes from [$source getName] ($master),\
not a falling-edge register"
    }
    if { ![tc_clock_is_upright $source] } {
      utl::error FLW 873 "tile_clocks: [$source getName] is not clocked from clk through buffers only"
    }
    set fall [tc_fall_arrival_ps $source CLK]
    if { $earliest == "" || $fall < $earliest } {
      set earliest $fall
    }
    incr falling
  }
  set capture [expr { [tc_arrival_ps $tile clk] + $insertion }]
  puts $out [format "%-12s %4d inputs from falling-edge registers, %3d tied; earliest fall %7.1f ps\
(%.1f after the rise), capture %7.1f ps, margin %+7.1f ps" [$tile getName] $falling $tied $earliest \
    [expr { $earliest - $half }] $capture [expr { $earliest - $capture }]]
  if { $earliest - $capture <= 0 } {
    utl::error FLW 874 "tile_clocks: [$tile getName] captures after the falling edge reaches its last stage"
  }
}

proc check_tile_hops { report } {
  set block [ord::get_db_block]
  set insertion [tc_insertion_ps]
  set half [expr { [[sta::find_clock clk] period] * 1e12 / 2 }]
  set out [open $report w]
  puts $out [format "falling-edge hop: half period %.1f ps, tile insertion %.1f ps; the margin is the fall's\
arrival at the last stage less the tile's capture latency, before the register's clock-to-output" $half $insertion]
  foreach tile [tc_tiles $block] {
    tc_check_tile_inputs $tile $half $insertion $out
  }
  close $out
  utl::info FLW 875 "tile_clocks: every tile data input comes from the falling-edge stage, see $report"
}
