source $::env(TOP_FLOW)/tile_branch.tcl

set ::clock_leaf_size $::env(TOP_CLOCK_LEAF_SIZE)
set ::clock_leaf_span_um $::env(TOP_CLOCK_LEAF_SPAN_UM)
set ::clock_leaf_cell $::env(TOP_CLOCK_LEAF_CELL)
set ::clock_tap_size $::env(TOP_CLOCK_TAP_SIZE)
set ::clock_slot_taps $::env(TOP_CLOCK_SLOT_TAPS)
set ::clock_match_share $::env(TOP_CLOCK_MATCH_SHARE)
set ::clock_match_tolerance_ps $::env(TOP_CLOCK_MATCH_TOLERANCE_PS)
set ::clock_match_passes $::env(TOP_CLOCK_MATCH_PASSES)
set ::clock_move_levels $::env(TOP_CLOCK_MOVE_LEVELS)
set ::clock_leads $::env(TOP_CLOCK_LEADS)

proc ct_plan { } {
  set plan [exec python3 $::env(TOP_FLOW)/outline.py tcl --lef $::env(TILE_LEF) \
    --channel $::env(TILE_CHANNEL_MAX) --aspect $::env(TOP_CORE_ASPECT)]
  set block [ord::get_db_block]
  set tile [lindex [tc_tiles $block] 0]
  set box [[[$tile getMaster] findMTerm clk] getBBox]
  set pin_x [tb_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]

  lassign [dict get $plan channel] channel_x channel_y
  set column_x [dict get $plan column_x]
  set row_y [dict get $plan row_y]
  set ::ct_trunk_x [expr { [lindex $column_x 2] - $channel_x / 2 }]
  set ::ct_crossing_y [lmap y $row_y { expr { $y - $channel_y / 2 } }]
  set ::ct_slot_x [lmap x $column_x { expr { $x + $pin_x } }]
  set ::ct_centre_y [expr { ([lindex $::ct_crossing_y 0] + [lindex $::ct_crossing_y end]) / 2 }]
  set ::ct_strip_top [expr { [lindex $row_y 0] - $channel_y }]
}

# buffers along one axis, the other coordinate fixed
proc ct_run { prefix net from to axis fixed } {
  if { $axis == "x" } {
    return [lindex [tb_chain $prefix $net $from $fixed [list [list $to $fixed]]] 0]
  }
  return [lindex [tb_chain $prefix $net $fixed $from [list [list $fixed $to]]] 0]
}

# balanced line tree over sorted points
proc ct_line_tree { prefix net from points axis fixed } {
  if { [llength $points] == 1 } {
    return [list [ct_run $prefix $net $from [lindex $points 0] $axis $fixed]]
  }
  set middle [expr { ([lindex $points 0] + [lindex $points end]) / 2.0 }]
  set node [ct_run $prefix $net $from $middle $axis $fixed]
  set half [expr { [llength $points] / 2 }]
  return [concat \
    [ct_line_tree ${prefix}_0 $node $middle [lrange $points 0 [expr { $half - 1 }]] $axis $fixed] \
    [ct_line_tree ${prefix}_1 $node $middle [lrange $points $half end] $axis $fixed]]
}

# ladder, then an H along each crossing
proc ct_grid { prefix net } {
  set crossings [ct_line_tree ${prefix}_y $net $::ct_centre_y $::ct_crossing_y y $::ct_trunk_x]
  set slots [dict create]
  foreach crossing $crossings row {0 1 2 3} y $::ct_crossing_y {
    set nets [ct_line_tree ${prefix}_r$row $crossing $::ct_trunk_x $::ct_slot_x x $y]
    foreach slot $nets column {0 1 2 3} {
      dict set slots $row $column $slot
    }
  }
  return $slots
}

proc ct_is_gate { iterm } {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc ct_centre { inst } {
  set box [$inst getBBox]
  return [list [tb_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [tb_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc ct_nearest { value points } {
  set best 0
  set index 0
  foreach point $points {
    if { abs($point - $value) < abs([lindex $points $best] - $value) } {
      set best $index
    }
    incr index
  }
  return $best
}

# a sink's slot by nearest column and crossing, the south strip going with
# crossing 0
proc ct_slot_of { x y } {
  set column [ct_nearest $x $::ct_slot_x]
  if { $y < $::ct_strip_top } {
    return [list 0 $column]
  }
  return [list [ct_nearest $y $::ct_crossing_y] $column]
}

# groups by halving the longer side
proc ct_bisect { sinks size span } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [ct_bisect [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [ct_bisect [lrange $sorted $half end] $size $span]]
}

proc ct_centroid { sinks } {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr { $x + [lindex $sink 1] }]
    set y [expr { $y + [lindex $sink 2] }]
  }
  return [list [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]]
}

# buffer at the group's centroid, input open
proc ct_group_buffer { name cell sinks } {
  set block [ord::get_db_block]
  lassign [ct_centroid $sinks] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set out [odb::dbNet_create $block ${name}_y]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $buffer setLocation [tb_dbu $x] [tb_dbu $y]
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $out
  }
  return $buffer
}

# the lead of a register or gate by its name and cell, 0 when in no group
proc ct_lead_of { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach { pattern cells lead } $::clock_leads {
    if { [string match $pattern $name] && [string match $cells $master] } {
      return $lead
    }
  }
  return 0
}

# trunk and grids drawn from the outline, leaving the tree builder only the
# nets below the leaves. Its whole-block tree spread the top's unit means
# from 989 to 1,387 ps (run p11c).
proc build_clock_trunk { report } {
  set block [ord::get_db_block]
  ct_plan

  # sinks by slot, the tile gates apart
  set port_net [[$block findBTerm clk] getNet]
  set tile_gates [lmap tile [tc_tiles $block] { tc_tile_gate $tile }]
  set sinks [dict create]
  foreach iterm [$port_net getITerms] {
    if { [$iterm getInst] in $tile_gates } {
      continue
    }
    lassign [ct_centre [$iterm getInst]] x y
    dict lappend sinks [ct_slot_of $x $y] [list $iterm $x $y]
  }

  # shared trunk from the pin to the centre of the crossings
  set ::tile_branch_count 0
  lassign [tb_clock_pin $block] pin_x pin_y
  set root [tb_buffer clock_trunk_root $port_net $pin_x $pin_y]
  set centre [lindex [tb_chain clock_trunk $root $pin_x $pin_y \
    [list [list $::ct_trunk_x $pin_y] [list $::ct_trunk_x $::ct_centre_y]]] end]
  set trunk_count $::tile_branch_count

  # tile gates on one copy of the grid
  set ::tile_branch_count 0
  set ::tile_branch_removed 0
  set tile_root [tb_buffer tile_branch_root $centre $::ct_trunk_x $::ct_centre_y]
  set tile_slots [ct_grid tile_branch $tile_root]
  foreach tile [tc_tiles $block] {
    regexp {^u_tile_r([0-3])c([0-3])$} [$tile getName] -> row column
    tb_attach [tc_tile_gate $tile] [dict get $tile_slots $row $column]
  }
  set tile_count $::tile_branch_count

  # registers and gates on the register grid, free registers in leaves of a
  # gate's size, then taps over each slot's leaves
  set ::tile_branch_count 0
  set grid_root [tb_buffer clock_grid_root $centre $::ct_trunk_x $::ct_centre_y]
  set slots [ct_grid clock_grid $grid_root]
  set grid_count $::tile_branch_count
  set clock_nets {}
  set lead_count 0
  set out [open $report w]
  puts $out [format "trunk x %.1f um, crossings at y %s um, slots at x %s um" $::ct_trunk_x \
    [join [lmap y $::ct_crossing_y { format %.1f $y }] { }] [join [lmap x $::ct_slot_x { format %.1f $x }] { }]]
  puts $out [format "%-6s %6s %6s %6s %9s" slot gates leaves taps registers]
  set leaf_count 0
  set tap_count 0
  foreach slot [lsort [dict keys $sinks]] {
    lassign $slot row column
    set name r${row}c${column}
    set leaves {}
    set free {}
    set early [dict create]
    set registers 0
    foreach sink [dict get $sinks $slot] {
      set iterm [lindex $sink 0]
      set lead [ct_lead_of [$iterm getInst]]
      if { [ct_is_gate $iterm] } {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        lappend clock_nets [$gated getName]
        incr registers [expr { [$gated getITermCount] - 1 }]
        if { $lead > 0 } {
          $iterm disconnect
          $iterm connect [dict get $tile_slots $row $column]
          incr lead_count
        } else {
          lappend leaves $sink
        }
      } elseif { $lead > 0 } {
        dict lappend early $lead $sink
        incr registers
      } else {
        lappend free $sink
        incr registers
      }
    }
    set gates [llength $leaves]
    set index 0
    foreach group [ct_bisect $free $::clock_leaf_size $::clock_leaf_span_um] {
      set leaf [ct_group_buffer clock_leaf_${name}_[incr index] $::clock_leaf_cell $group]
      lappend clock_nets [[[$leaf findITerm Y] getNet] getName]
      lappend leaves [concat [list [$leaf findITerm A]] [ct_centre $leaf]]
    }

    # registers that lead the rest hang on the tile gates' grid, which is
    # earlier than the register grid by about the tile's insertion
    dict for {lead group} $early {
      foreach part [ct_bisect $group $::clock_leaf_size $::clock_leaf_span_um] {
        set leaf [ct_group_buffer clock_leaf_lead_${name}_[incr index] $::clock_leaf_cell $part]
        lappend clock_nets [[[$leaf findITerm Y] getNet] getName]
        [$leaf findITerm A] connect [dict get $tile_slots $row $column]
        incr lead_count
      }
    }
    incr leaf_count $index
    set taps 0
    if { [llength $leaves] == 0 } {
      puts $out [format "%-6s %6d %6d %6d %9d" $name $gates $index $taps $registers]
      continue
    }
    set count [expr { min($::clock_slot_taps, int(ceil([llength $leaves] / double($::clock_tap_size)))) }]
    set size [expr { int(ceil([llength $leaves] / double($count))) }]
    foreach group [ct_bisect $leaves $size 1e9] {
      set tap [ct_group_buffer clock_tap_${name}_[incr taps] $::tile_branch_cell $group]
      [$tap findITerm A] connect [dict get $slots $row $column]
    }
    incr tap_count $taps
    puts $out [format "%-6s %6d %6d %6d %9d" $name $gates $index $taps $registers]
  }
  puts $out "buffers ($::tile_branch_cell): trunk $trunk_count, tile grid $tile_count,\
register grid $grid_count, taps $tap_count; $leaf_count free leaves ($::clock_leaf_cell);\
$lead_count leading leaves on the tile gates' grid"
  close $out

  # the tree builder builds below the leaves only
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
  utl::info FLW 961 [format "clock_trunk: %d trunk, %d tile and %d register grid buffers, %d taps,\
%d leaf nets for the tree builder" $trunk_count $tile_count $grid_count $tap_count [llength $clock_nets]]
}

# leaf matching after the tree

# gate or free leaf above a register
proc ct_leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] || [string match clock_leaf_* [$driver getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc ct_is_register { inst } {
  return [cell_matches [[$inst getMaster] getName] {SDF* DFF* DLL*}]
}

proc ct_input { leaf } {
  set input [$leaf findITerm A]
  if { $input == "NULL" } {
    set input [$leaf findITerm CLK]
  }
  return $input
}

# mean latency of each leading (1) or other (0) leaf at the slow corner, the
# leaves' leads kept in ::ct_leads
proc ct_leaf_means { block { leading 0 } } {
  estimate_parasitics -placement
  sta::worst_slack -max
  set sums [dict create]
  set ::ct_leads [dict create]
  foreach inst [$block getInsts] {
    if { ![ct_is_register $inst] } {
      continue
    }
    set leaf [ct_leaf_of $inst]
    if { $leaf == "" || [string match u_cg/* [$leaf getName]] } {
      continue
    }
    set lead [ct_lead_of $inst]
    if { ($lead > 0) != $leading } {
      continue
    }
    dict set ::ct_leads $leaf $lead
    dict lappend sums $leaf [tc_arrival_ps $inst CLK]
  }
  return [dict map {leaf values} $sums {
    expr { [tcl::mathop::+ {*}$values] / [llength $values] }
  }]
}

# match cells ahead of a leaf
proc ct_chain { leaf } {
  set chain {}
  set net [[ct_input $leaf] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clock_match_* [[$driver getInst] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc ct_add_delay { leaf count } {
  set input [ct_input $leaf]
  set net [$input getNet]
  $input disconnect
  lassign [$leaf getLocation] x y
  set names {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend names clock_match_[incr ::clock_match_index]
  }
  $input connect [tc_delay_chain $net $names $x $y]
}

# match cells taken out, leaf end first
proc ct_remove_delay { leaf count } {
  set removed 0
  set input [ct_input $leaf]
  foreach cell [lrange [ct_chain $leaf] 0 [expr { $count - 1 }]] {
    set out [$input getNet]
    set above [[$cell findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    $input connect $above
    incr removed
  }
  return $removed
}

# a late leaf moves up the register grid, never onto the trunk
proc ct_move_up { leaf late levels } {
  set input [ct_input $leaf]
  set need [expr { [tc_arrival_ps $leaf [[$input getMTerm] getName]] - $late }]
  set net [$input getNet]
  set moved 0
  while { $moved < $levels } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match clock_grid* [$driver getName]] && ![string match clock_tap_* [$driver getName]] } {
      break
    }
    set above [[$driver findITerm A] getNet]
    set source [[$above getFirstOutput] getInst]
    if { ![string match clock_grid* [$source getName]] } {
      break
    }
    set net $above
    incr moved
    if { [tc_arrival_ps $source Y] <= $need } {
      break
    }
  }
  if { $moved > 0 } {
    $input disconnect
    $input connect $net
  }
  return $moved
}

proc ct_percentile { values share } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int(round($share * ([llength $sorted] - 1))) }]]
}

# a register more than twice the tolerance early gets a chain of its own,
# since three ingress port registers at the near end of a wide leaf came
# 35 ps before the rest
proc ct_trim_registers { block target step } {
  set trimmed 0
  foreach inst [$block getInsts] {
    if { ![ct_is_register $inst] } {
      continue
    }
    set leaf [ct_leaf_of $inst]
    if { $leaf == "" || [string match u_cg/* [$leaf getName]] } {
      continue
    }
    if { [ct_lead_of $inst] > 0 } {
      continue
    }
    set short [expr { $target - [tc_arrival_ps $inst CLK] }]
    if { $short > 2 * $::clock_match_tolerance_ps } {
      ct_add_delay $inst [expr { max(1, int(round($short / $step))) }]
      incr trimmed
    }
  }
  detailed_placement
  return $trimmed
}

# target set once, after the moves. Each pass adds or takes out cells by the
# step that the last pass showed, since the chains' own loads and
# legalization change it.
proc match_clock_leaves { report } {
  set block [ord::get_db_block]
  set ::clock_match_index 0
  set out [open $report w]
  set means [ct_leaf_means $block]
  set values [dict values $means]
  set median [ct_percentile $values 0.5]
  puts $out [format "before: %d leaves, means %.1f to %.1f ps, median %.1f ps" \
    [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $median]
  set moved 0
  foreach leaf [dict keys $means] {
    set late [expr { [dict get $means $leaf] - $median }]
    if { $late > 2 * $::clock_match_tolerance_ps } {
      set levels [ct_move_up $leaf $late $::clock_move_levels]
      if { $levels > 0 } {
        puts $out [format "  %-56s %+6.1f ps, moved up %d" [$leaf getName] $late $levels]
        incr moved
      }
    }
  }
  detailed_placement
  set means [ct_leaf_means $block]
  set values [dict values $means]
  set target [ct_percentile $values $::clock_match_share]
  set step $::tile_clock_delay_step_ps
  puts $out [format "%d late leaves moved up: means %.1f to %.1f ps; target %.1f ps (%.0f%% of the leaves)" \
    $moved [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target \
    [expr { 100 * $::clock_match_share }]]
  for { set pass 1 } { $pass <= $::clock_match_passes } { incr pass } {
    set added 0
    set removed 0
    set counts [dict create]
    foreach leaf [dict keys $means] {
      set short [expr { $target - [dict get $means $leaf] }]
      set chain [llength [ct_chain $leaf]]
      dict set counts $leaf $chain
      if { $short > $::clock_match_tolerance_ps } {
        set count [expr { max(1, int(round($short / $step))) }]
        ct_add_delay $leaf $count
        incr added $count
      } elseif { $short < -$::clock_match_tolerance_ps && $chain > 0 } {
        incr removed [ct_remove_delay $leaf [expr { max(1, int(round(-$short / $step))) }]]
      }
    }
    detailed_placement
    set before $means
    set means [ct_leaf_means $block]
    set values [dict values $means]

    # the step as these chains show it
    set gained 0.0
    set cells 0
    foreach leaf [dict keys $means] {
      set change [expr { [llength [ct_chain $leaf]] - [dict get $counts $leaf] }]
      if { $change > 0 } {
        set gained [expr { $gained + [dict get $means $leaf] - [dict get $before $leaf] }]
        incr cells $change
      }
    }
    if { $cells > 0 && $gained > 0 } {
      set step [expr { $gained / $cells }]
    }
    puts $out [format "pass %d: %d cells added, %d taken out; means %.1f to %.1f ps, step %.1f ps" \
      $pass $added $removed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $step]
  }
  set trimmed [ct_trim_registers $block $target $step]
  puts $out "registers trimmed on their own: $trimmed"

  set total 0
  set rows {}
  foreach leaf [dict keys $means] {
    set chain [llength [ct_chain $leaf]]
    incr total $chain
    lappend rows [list [$leaf getName] [[$leaf getMaster] getName] [dict get $means $leaf] $chain]
  }
  puts $out [format "result: leaf means %.1f to %.1f ps, %d match cells (%s)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $total $::tile_clock_delay_cell]
  foreach row [lsort -index 0 $rows] {
    puts $out [format "  %-56s %-20s %7.1f ps  %2d cells" {*}$row]
  }
  close $out
  utl::info FLW 962 [format "clock_trunk: leaf means %.1f to %.1f ps, %d late leaves moved up,\
%d match cells" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $moved $total]
}

# leading leaves matched after the tile branch's root delay, which moves the
# register grid against the tile gates' grid. Each gets cells until it stands
# its lead before the other leaves' median.
proc match_lead_leaves { report } {
  set block [ord::get_db_block]
  set out [open $report a]
  set median [ct_percentile [dict values [ct_leaf_means $block]] 0.5]
  set means [ct_leaf_means $block 1]
  if { [dict size $means] == 0 } {
    puts $out "leading leaves: none"
    close $out
    return
  }
  set step $::tile_clock_delay_step_ps
  puts $out [format "leading leaves: %d, the other leaves' median %.1f ps" [dict size $means] $median]
  for { set pass 1 } { $pass <= $::clock_match_passes } { incr pass } {
    set added 0
    set removed 0
    foreach leaf [dict keys $means] {
      set target [expr { $median - [dict get $::ct_leads $leaf] }]
      set short [expr { $target - [dict get $means $leaf] }]
      if { $short > $::clock_match_tolerance_ps } {
        set count [expr { max(1, int(round($short / $step))) }]
        ct_add_delay $leaf $count
        incr added $count
      } elseif { $short < -$::clock_match_tolerance_ps && [llength [ct_chain $leaf]] > 0 } {
        incr removed [ct_remove_delay $leaf [expr { max(1, int(round(-$short / $step))) }]]
      }
    }
    detailed_placement
    set means [ct_leaf_means $block 1]
    puts $out "pass $pass: $added cells added, $removed taken out"
  }
  set median [ct_percentile [dict values [ct_leaf_means $block]] 0.5]
  set means [ct_leaf_means $block 1]
  set worst 0.0
  foreach leaf [lsort [dict keys $means]] {
    set lead [dict get $::ct_leads $leaf]
    set off [expr { $median - $lead - [dict get $means $leaf] }]
    set worst [expr { max($worst, abs($off)) }]
    puts $out [format "  %-56s lead %5.1f ps, mean %7.1f ps, off %+6.1f ps, %2d cells" [$leaf getName] \
      $lead [dict get $means $leaf] $off [llength [ct_chain $leaf]]]
  }
  close $out
  utl::info FLW 963 [format "clock_trunk: %d leading leaves, worst %.1f ps off their lead" \
    [dict size $means] $worst]
}
