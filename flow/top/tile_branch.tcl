# longest wire between two of the branch's buffers, 80 um of M5 from a
# BUFx12f (LVT), the tree builder's largest buffer. The branch's slew then
# stays near the tree's own (the 60 ps clock slew limit at TT is judged at
# sign-off, not yet run on a branch), and each buffer's move in legalization
# stays small against its wire.
set ::tile_branch_span_um 80.0
set ::tile_branch_cell BUFx12f_ASAP7_75t_L

# tile clock gates become ICGx4, the largest plain LVT gate, on the branch.
# Detached before the tree, a gate gets no subtree and drives its tile's clock
# pin and lock-up latches itself. ICGx1 behind a subtree took 89 to 209 ps
# from gate to pin in run p11c.
set ::tile_branch_gate_cell ICGx4_ASAP7_75t_L

proc tb_um { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc tb_dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# clock buffer at (x, y) um, driven by net, returning its output net
proc tb_buffer { name net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tile_branch_cell]
  if { $master == "NULL" } {
    utl::error FLW 951 "tile_branch: no master $::tile_branch_cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_y]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $buffer setLocation [tb_dbu $x] [tb_dbu $y]
  $buffer setPlacementStatus PLACED
  incr ::tile_branch_count
  return $out
}

# buffers from (x0, y0) to each target in turn, no Manhattan wire longer
# than the span, returning the output net at each target
proc tb_chain { prefix net x0 y0 targets } {
  set nets {}
  set index 0
  foreach target $targets {
    lassign $target x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set steps [expr { max(1, int(ceil($length / $::tile_branch_span_um))) }]
    for { set step 1 } { $step <= $steps } { incr step } {
      set x [expr { $x0 + ($x1 - $x0) * $step / double($steps) }]
      set y [expr { $y0 + ($y1 - $y0) * $step / double($steps) }]
      set net [tb_buffer ${prefix}_[incr index] $net $x $y]
    }
    lappend nets $net
    set x0 $x1
    set y0 $y1
  }
  return $nets
}

# the clk pin's centre in um
proc tb_clock_pin { block } {
  set bterm [$block findBTerm clk]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [tb_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [tb_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# the 16 gates, each as {gate x y}
proc tb_gates { block } {
  set gates {}
  foreach tile [tc_tiles $block] {
    set gate [tc_tile_gate $tile]
    lappend gates [concat [list $gate] [tb_location $gate]]
  }
  return $gates
}

proc tb_centroid { gates } {
  set x 0.0
  set y 0.0
  foreach entry $gates {
    lassign $entry gate gate_x gate_y
    set x [expr { $x + $gate_x }]
    set y [expr { $y + $gate_y }]
  }
  set count [llength $gates]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# the gates split in two halves by x (axis 1) or y (axis 2)
proc tb_halves { gates axis } {
  set sorted [lsort -real -index $axis $gates]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# one level of the H, from (x, y) to the gates' centroid, then each half by
# the other axis until a single gate is reached and attached
proc tb_htree { prefix net x y gates axis } {
  if { [llength $gates] == 1 } {
    lassign [lindex $gates 0] gate gate_x gate_y
    set end [lindex [tb_chain $prefix $net $x $y [list [list $gate_x $gate_y]]] 0]
    tb_attach $gate $end
    return
  }
  lassign [tb_centroid $gates] node_x node_y
  set node [lindex [tb_chain $prefix $net $x $y [list [list $node_x $node_y]]] 0]
  set next [expr { 3 - $axis }]
  set side 0
  foreach half [tb_halves $gates $axis] {
    tb_htree ${prefix}_h$side $node $node_x $node_y $half $next
    incr side
  }
}

proc tb_location { inst } {
  lassign [$inst getLocation] x y
  return [list [tb_um $x] [tb_um $y]]
}

# a tree buffer left with no load once its gate has gone, removed, and its
# driver's net checked in turn
proc tb_remove_dangling { net } {
  while { $net != "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::tile_branch_removed
    set net $above
  }
}

proc tb_attach { gate net } {
  set clk [$gate findITerm CLK]
  set old [$clk getNet]
  if { $old != "NULL" } {
    $clk disconnect
  }
  $clk connect $net
  tb_remove_dangling $old
  set master [[ord::get_db] findMaster $::tile_branch_gate_cell]
  if { $master == "NULL" } {
    utl::error FLW 955 "tile_branch: no master $::tile_branch_gate_cell"
  }
  $gate swapMaster $master
}

# clock branch of the tile gates (design review DR-10). A tile's registers
# stand the view's insertion (351 ps, run t8) after its clock pin, so a gate
# on a leaf of the top's register tree puts them that far after the top's
# registers (-423.2 ps from the tiles' outputs into the merge buffers at
# global route in run p10g). Moving the gates up that tree to lead it took
# them onto nets far from the tiles (298 ps late in run p10d). Each gate
# moves instead to an H-tree of its own from the clk pin, split by halves of
# rows first and then of columns, so that every gate is the same wire length
# from the pin. A fishbone up the middle channel, tried by hand on run p10f's
# tree, spread the gates from 240 to 658 ps.
proc build_tile_branch { report } {
  set block [ord::get_db_block]
  set ::tile_branch_count 0
  set ::tile_branch_removed 0
  set gates [tb_gates $block]
  lassign [tb_clock_pin $block] pin_x pin_y
  set port_net [[$block findBTerm clk] getNet]
  set root [tb_buffer tile_branch_root $port_net $pin_x $pin_y]
  tb_htree tile_branch $root $pin_x $pin_y $gates 2
  set out [open $report w]
  puts $out [format "tile clock branch: H-tree from the clk pin, %d buffers (%s), %d tree buffers\
left without load removed" $::tile_branch_count $::tile_branch_cell $::tile_branch_removed]
  close $out
  utl::info FLW 952 [format "tile_branch: %d buffers, %d dangling tree buffers removed" \
    $::tile_branch_count $::tile_branch_removed]
}

# chain of count delay buffers from net at (x, y) um, the given loads moved
# to its end
proc tb_delay_loads { prefix net loads count x y } {
  foreach load $loads {
    $load disconnect
  }
  set names {}
  for { set i 1 } { $i <= $count } { incr i } {
    lappend names ${prefix}_$i
  }
  set net [tc_delay_chain $net $names [tb_dbu $x] [tb_dbu $y]]
  foreach load $loads {
    $load connect $net
  }
}

# earliest and latest tile against the top's register mean
proc tb_lateness_range { insertion } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack -max
  set top [tc_top_latency_ps $block]
  set range {}
  foreach tile [tc_tiles $block] {
    set lateness [tc_lateness_ps $tile $insertion $top]
    if { $range == {} } {
      set range [list $lateness $lateness]
    }
    lassign $range earliest latest
    set range [list [expr { min($earliest, $lateness) }] [expr { max($latest, $lateness) }]]
  }
  return $range
}

# common part of the balance, once, where the branch leaves the clock. The
# balance only adds delay. When the latest tile is late, a chain there
# delays the top's register tree. When even the latest is early, a chain
# ahead of the branch's root delays the branch. Each gate's own trim and the
# check follow in tile_clocks.tcl.
proc balance_tile_branch_root { insertion report } {
  set block [ord::get_db_block]
  lassign [tb_lateness_range $insertion] earliest latest
  set root [$block findInst tile_branch_root]
  set split_net [[$root findITerm A] getNet]
  lassign [tb_location $root] x y
  set out [open $report a]
  puts $out [format "before the root's delay: tiles %+.1f to %+.1f ps against the top's register mean" \
    $earliest $latest]
  set count 0
  if { $latest > $::tile_clock_tolerance_ps } {
    set count [expr { int(round($latest / $::tile_clock_delay_step_ps)) }]
    set loads {}
    foreach iterm [$split_net getITerms] {
      if { [$iterm getInst] != $root && [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    tb_delay_loads tile_branch_register_delay $split_net $loads $count $x $y
    puts $out "the top's register tree delayed by $count $::tile_clock_delay_cell"
  } elseif { $latest < -$::tile_clock_tolerance_ps } {
    set count [expr { int(round(-$latest / $::tile_clock_delay_step_ps)) }]
    tb_delay_loads tile_branch_delay $split_net [list [$root findITerm A]] $count $x $y
    puts $out "the branch delayed by $count $::tile_clock_delay_cell"
  }
  close $out
  utl::info FLW 953 [format "tile_branch: tiles %+.1f to %+.1f ps against the top's registers,\
%d delay buffers at the root" $earliest $latest $count]
  return $count
}
