# useful skew ahead of the ECO's repair: a register that launches a failing
# path while the paths into it have room takes its clock from a net higher
# in the tree. Run t19's routed tile failed at 312 endpoints, 223 of them
# launched by four setup registers (phase[4], phase[6], step_held and the
# descent's res_ready, -22.1 to -43.2 ps) whose own inputs had 202 to 531 ps
# to spare; the repair alone left -36.7 ps on their 24-gate paths, already
# mostly SLVT.

# slack kept on both sides of a moved register, in ps
set ::lead_margin_ps $::env(ECO_CLOCK_LEAD_MARGIN_PS)

proc lead_slack_ps { inst pins } {
  set worst 1e9
  foreach pin $pins {
    if { [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL" } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if { $slack != "INF" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# latest rising clock arrival at a pin at the slow corner, in ps
proc lead_clock_ps { inst pin } {
  set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] == "slow" && ($latest == "" || [$path arrival] > $latest) } {
      set latest [$path arrival]
    }
  }
  $paths finish
  if { $latest == "" } {
    utl::error FLW 870 "clock lead: no slow clock arrival at [$inst getName]/$pin"
  }
  return [expr { $latest * 1e12 }]
}

# nets above a clock pin through the tree's buffers, nearest first, each
# with the arrival at its driver; a gate or the clock port ends the walk
proc lead_ancestors { inst } {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while { [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set buffer [$driver getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set above [$net getFirstOutput]
    if { $above == "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]] } {
      break
    }
    lappend found [list $net [lead_clock_ps [$above getInst] Y]]
  }
  return $found
}

# each pass chosen on the timing before its first move, then made: a move
# only adds slack to the paths into the registers that its own register
# launches. A later pass finds the registers that launched the next worst
# paths (run t19's one pass moved the descent's res_ready and left setup's
# res_valid at -29.9 ps on the same lane paths).
proc lead_choose { block } {
  set choices {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] == "NULL" || [$inst findITerm D] == "NULL" } {
      continue
    }
    set launch [lead_slack_ps $inst {QN Q}]
    if { $launch >= 0 } {
      continue
    }
    set into [lead_slack_ps $inst {D SI SE}]
    set room [expr { $into - $::lead_margin_ps }]
    set need [expr { $::lead_margin_ps - $launch }]
    set arrival [lead_clock_ps $inst CLK]
    set chosen ""
    foreach entry [lead_ancestors $inst] {
      lassign $entry net time
      set lead [expr { $arrival - $time }]
      if { $lead > $room || [dict exists $::lead_refused "[$inst getName] [$net getName]"] } {
        break
      }
      set chosen [list $inst $net $lead $launch $into]
      if { $lead >= $need } {
        break
      }
    }
    if { $chosen != "" } {
      lappend choices $chosen
    }
  }
  return $choices
}

proc lead_move { chosen pass } {
  lassign $chosen inst net lead launch into
  set clk [$inst findITerm CLK]
  set old [$clk getNet]
  $clk disconnect
  $clk connect $net
  foreach changed [list $old $net] {
    if { [$changed getWire] != "NULL" } {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  lappend ::lead_pass_moves [list $inst $old $net]
  utl::info FLW 871 [format "clock lead, pass %d: %s %.1f ps earlier from %s (launch %.1f ps, into it %.1f ps)" \
    $pass [$inst getName] $lead [$net getName] $launch $into]
}

# clock slew: a moved register takes its new net's slew at its own place,
# far along a net laid out for a few buffers. Each pass's moves are judged at
# the slow corner on placement parasitics, in a session of its own
# (eco_clock_slew.tcl): placement parasitics estimated here would leave the
# edits that follow marked invalid, and repair_design then stops on EST-0104.
# The slowest move on each net over ECO_CLOCK_LEAD_SLEW_PS is undone, round
# by round, until none is over, and a later pass may take that register to a
# nearer net.
proc lead_slews { moves } {
  set dir $::env(OBJECTS_DIR)/lead_slew
  file mkdir $dir
  write_db $dir/moved.odb
  set names [open $dir/names.txt w]
  foreach move $moves {
    puts $names [[lindex $move 0] getName]
  }
  close $names
  set ::env(LEAD_SLEW_DB) $dir/moved.odb
  set ::env(LEAD_SLEW_NAMES) $dir/names.txt
  set ::env(LEAD_SLEW_OUT) $dir/slews.txt
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(TILE_FLOW)/eco_clock_slew.tcl \
    > $dir/slews.log 2>@1
  set slews [dict create]
  set in [open $dir/slews.txt]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] name slew
    dict set slews $name $slew
  }
  close $in
  if { [dict size $slews] != [llength $moves] } {
    utl::error FLW 877 "clock lead slew: [dict size $slews] slews read for [llength $moves] moves"
  }
  return $slews
}

proc lead_slew_undo { pass } {
  set undone 0
  while { [llength $::lead_pass_moves] > 0 } {
    set slews [lead_slews $::lead_pass_moves]
    set worst [dict create]
    foreach move $::lead_pass_moves {
      lassign $move inst old net
      set slew [dict get $slews [$inst getName]]
      if { $slew <= $::env(ECO_CLOCK_LEAD_SLEW_PS) } {
        continue
      }
      set key [$net getName]
      if { ![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 1] } {
        dict set worst $key [list $move $slew]
      }
    }
    if { [dict size $worst] == 0 } {
      break
    }
    dict for { key entry } $worst {
      lassign $entry move slew
      lassign $move inst old net
      set clk [$inst findITerm CLK]
      $clk disconnect
      $clk connect $old
      set ::lead_pass_moves [lsearch -all -inline -not -exact $::lead_pass_moves $move]
      dict set ::lead_refused "[$inst getName] $key" 1
      incr undone
      utl::info FLW 875 [format "clock lead, pass %d: %s back on %s (%.1f ps slew from %s)" \
        $pass [$inst getName] [$old getName] $slew $key]
    }
  }
  return $undone
}

set lead_block [ord::get_db_block]
set lead_moves 0
set ::lead_refused [dict create]
for { set pass 1 } { $pass <= $::env(ECO_CLOCK_LEAD_PASSES) } { incr pass } {
  set ::lead_pass_moves {}
  set choices [lead_choose $lead_block]
  foreach chosen $choices {
    lead_move $chosen $pass
  }
  set undone [lead_slew_undo $pass]
  set kept [llength $::lead_pass_moves]
  incr lead_moves $kept
  utl::info FLW 872 "clock lead, pass $pass: $kept registers moved up the tree, $undone moves undone for clock slew,\
    worst setup slack then [format %.1f [sta::worst_slack -max]] ps"
  if { $kept == 0 } {
    break
  }
}

# lag: a register that captures a failing path while the paths it launches
# have room takes its clock through delay buffers at its clock pin. After the
# lead passes, t19's lanes still failed from setup's res_valid (-29.9 ps),
# which can't lead: the paths into it carry the cull decision.
proc lag_choose { block } {
  set choices {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] == "NULL" || [$inst findITerm D] == "NULL" } {
      continue
    }
    set capture [lead_slack_ps $inst {D SI SE}]
    if { $capture >= 0 } {
      continue
    }
    set room [expr { [lead_slack_ps $inst {QN Q}] - $::lead_margin_ps }]
    set need [expr { $::lead_margin_ps - $capture }]
    if { $room > 0 } {
      lappend choices [list $inst $need $room $capture]
    }
  }
  return $choices
}

proc lag_chain { inst count } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_LAG_CELL)]
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  $clk disconnect
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lassign [$inst getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set name clock_lag_[incr ::lag_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clk connect $net
}

set ::lag_buffers 0
# one buffer's delay is taken from the settings: measured on the first chain
# in the session, before its net had parasitics, it read under 5 ps, and
# 462 buffers on 116 registers took the worst slack from -29.9 to -53.0 ps
set lag_step $::env(ECO_CLOCK_LAG_STEP_PS)
set lag_moves 0
foreach chosen [lag_choose $lead_block] {
  lassign $chosen inst need room capture
  set count [expr { min(int(ceil($need / $lag_step)), int(floor($room / $lag_step))) }]
  if { $count < 1 } {
    continue
  }
  lag_chain $inst $count
  incr lag_moves
  utl::info FLW 873 [format "clock lag: %s %d buffers (capture %.1f ps, room %.1f ps)" \
    [$inst getName] $count $capture $room]
}
utl::info FLW 874 [format "clock lag: %d registers, %d buffers of %s, worst setup slack then %.1f ps" \
  $lag_moves $::lag_buffers $::env(ECO_CLOCK_LAG_CELL) [sta::worst_slack -max]]
