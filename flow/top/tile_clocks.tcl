source $::env(TOP_FLOW)/net_trace.tcl

# one tree buffer's delay at the slow corner, since a tree level cannot move
# a smaller residue
set ::tile_clock_tolerance_ps 25

# six passes of moves and delays, each correcting what the last one's wires
# added. Run p10e's three passes left 206.0, 160.2, 130.7 and then 69.6 ps,
# still falling, with the tile clock pins aligned at the top's registers
# (gates nearer the tree's root move further).
set ::tile_clock_passes 6

# delay cell for early tiles, and its delay at the slow corner on a short net
# for a chain's first guess
set ::tile_clock_delay_cell BUFx2_ASAP7_75t_L
set ::tile_clock_delay_step_ps 20

# tile inputs outside the hop (clock, scan and test pins)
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

# the tile's insertion from its view of the corner (slow: ss, fast: ff)
proc tc_insertion_ps { { corner slow } } {
  set view [dict get {slow ss fast ff} $corner]
  set lib $::env(TILE_VIEWS)/rast_tile_$view.lib
  return [exec python3 $::env(TOP_FLOW)/tile_insertion.py --lib $lib]
}

# latest max or earliest min arrival of an edge at a pin at one corner, in
# ps. A path's tag names its corner second.
proc tc_pin_arrival_ps { inst pin edge side corner } {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if { $sta_pin == "NULL" || $sta_pin == "" } {
    utl::error FLW 862 "tile_clocks: no timing pin [$inst getName]/$pin"
  }
  set best ""
  set paths [[lindex [$sta_pin vertices] 0] path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] != $corner } {
      continue
    }
    set time [$path arrival]
    if { $best == "" || ($side == "max" && $time > $best) || ($side == "min" && $time < $best) } {
      set best $time
    }
  }
  $paths finish
  if { $best == "" } {
    utl::error FLW 863 "tile_clocks: no clock arrives at [$inst getName]/$pin at the $corner corner"
  }
  return [expr { $best * 1e12 }]
}

# latest rising arrival at an instance pin, slow corner by default
proc tc_arrival_ps { inst pin { corner slow } } {
  return [tc_pin_arrival_ps $inst $pin rise max $corner]
}

# earliest falling arrival at an instance pin
proc tc_fall_arrival_ps { inst pin corner } {
  return [tc_pin_arrival_ps $inst $pin fall min $corner]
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

# move a late gate to the first ancestor whose arrival is early enough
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
  return "moved to [$chosen getName]"
}

# chain of the delay cell from net, one buffer a name, all at (x, y) in
# database units, returning the chain's output net
proc tc_delay_chain { net names x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tile_clock_delay_cell]
  foreach name $names {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return $net
}

# delay an early gate by buffers in front of its clock pin, placed at the gate
proc tc_delay_gate { gate earliness } {
  set count [expr { max(1, round($earliness / $::tile_clock_delay_step_ps)) }]
  set clk [$gate findITerm CLK]
  set net [$clk getNet]
  $clk disconnect
  lassign [$gate getLocation] x y
  set names {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend names tile_clock_delay_[incr ::tile_clock_delay_count]
  }
  $clk connect [tc_delay_chain $net $names $x $y]
  return "delayed by $count $::tile_clock_delay_cell"
}

proc tc_report_row { out tile gate insertion top } {
  set pin [tc_arrival_ps $tile clk]
  puts $out [format "%-12s %-40s gate %7.1f  pin %7.1f  registers %7.1f  top %7.1f  late %+7.1f" \
    [$tile getName] [$gate getName] [tc_arrival_ps $gate CLK] $pin [expr { $pin + $insertion }] \
    $top [expr { $pin + $insertion - $top }]]
}

# one pass, moving up late gates and delaying early ones, returning the worst
# offset before the pass
proc tc_balance_pass { block insertion out } {
  sta::worst_slack -max
  set top [tc_top_latency_ps $block]
  set worst 0.0
  foreach tile [tc_tiles $block] {
    set gate [tc_tile_gate $tile]
    tc_report_row $out $tile $gate $insertion $top
    set lateness [tc_lateness_ps $tile $insertion $top]
    set worst [expr { max($worst, abs($lateness)) }]
    if { $lateness > $::tile_clock_tolerance_ps && $::env(TOP_TILE_CLOCK_BRANCH) } {
      puts $out "  [$gate getName] late, left: the branch's nets above it lie far from it"
    } elseif { $lateness > $::tile_clock_tolerance_ps } {
      puts $out "  [$gate getName] [tc_move_gate $gate $lateness]"
    } elseif { $lateness < -$::tile_clock_tolerance_ps } {
      puts $out "  [$gate getName] [tc_delay_gate $gate [expr { -$lateness }]]"
    }
  }
  puts $out [format "top register mean latency %.1f ps, worst tile offset %.1f ps" $top $worst]
  estimate_parasitics -placement
  return $worst
}

# lead that the balance gives a tile's clock pin over the top's register
# mean. With the gates on a branch of their own (TOP_TILE_CLOCK_BRANCH) it is
# the view's insertion, which aligns the tile's registers with the top's.
# Otherwise it is TOP_TILE_CLOCK_LEAD_PS, since with that alignment the tree
# builder padded the top's register tree by 580 ps to meet the tiles (run p10).
proc tc_balance_insertion_ps { } {
  if { $::env(TOP_TILE_CLOCK_BRANCH) } {
    return [expr { [tc_insertion_ps slow] - [tc_aim_late_ps] }]
  }
  set lead $::env(TOP_TILE_CLOCK_LEAD_PS)
  if { ![string is double -strict $lead] || $lead < 0 } {
    utl::error FLW 864 "tile_clocks: TOP_TILE_CLOCK_LEAD_PS is $lead, not a lead in ps"
  }
  return $lead
}

# lateness that the balance aims the tiles at. From the tree to the global
# route the top's register leaves gained about 60 ps and the tile branch
# about 40, which left the tiles 30 ps early on average (runs p18h, p19g:
# -41.4 to +2.3 ps) and cost the falling-edge hops into them as much.
proc tc_aim_late_ps { } {
  set aim $::env(TOP_TILE_CLOCK_AIM_LATE_PS)
  if { ![string is double -strict $aim] || abs($aim) > $::tile_clock_tolerance_ps } {
    utl::error FLW 983 "tile_clocks: TOP_TILE_CLOCK_AIM_LATE_PS is $aim, not within the\
 tolerance of $::tile_clock_tolerance_ps ps"
  }
  return $aim
}

# tile clock balance (design review DR-10). A tile's registers see the clock
# at its clk pin plus the insertion of its slow view, and the target is the
# top's mean register latency. A tile later than that by more than the
# tolerance has its gate moved up its branch of the tree, to the first net
# early enough, and an earlier one gets delay buffers ahead of its gate.
proc balance_tile_clocks { report } {
  set block [ord::get_db_block]
  set insertion [tc_balance_insertion_ps]
  set ::tile_clock_delay_count 0
  estimate_parasitics -placement
  set out [open $report w]
  puts $out [format "tile insertion %.1f ps (slow view) less the aim, tolerance %d ps, slow corner late arrivals" \
    $insertion $::tile_clock_tolerance_ps]
  for { set pass 1 } { $pass <= $::tile_clock_passes } { incr pass } {
    puts $out "pass $pass:"
    tc_balance_pass $block $insertion $out
  }
  puts $out "result:"
  sta::worst_slack -max
  set top [tc_top_latency_ps $block]
  set worst 0.0
  foreach tile [tc_tiles $block] {
    tc_report_row $out $tile [tc_tile_gate $tile] $insertion $top
    set worst [expr { max($worst, abs([tc_lateness_ps $tile $insertion $top])) }]
  }
  puts $out [format "top register mean latency %.1f ps, worst tile offset %.1f ps, %d delay buffers" \
    $top $worst $::tile_clock_delay_count]
  close $out
  utl::info FLW 867 [format "tile_clocks: worst tile offset %.1f ps against the top's registers,\
%d delay buffers" $worst $::tile_clock_delay_count]
  return $worst
}

# offsets as they stand, for the stages after the balance
proc report_tile_clocks { report } {
  set block [ord::get_db_block]
  set insertion [expr { [tc_balance_insertion_ps] + ($::env(TOP_TILE_CLOCK_BRANCH) ? [tc_aim_late_ps] : 0) }]
  sta::worst_slack -max
  set top [tc_top_latency_ps $block]
  set out [open $report w]
  puts $out [format "tile insertion %.1f ps (slow view), slow corner late arrivals" $insertion]
  set worst 0.0
  foreach tile [tc_tiles $block] {
    tc_report_row $out $tile [tc_tile_gate $tile] $insertion $top
    set worst [expr { max($worst, abs([tc_lateness_ps $tile $insertion $top])) }]
  }
  puts $out [format "top register mean latency %.1f ps, worst tile offset %.1f ps" $top $worst]
  close $out
  utl::info FLW 869 [format "tile_clocks: worst tile offset %.1f ps against the top's registers" $worst]
  return $worst
}

# falling-edge hop into the tiles

proc tc_exempt { pin } {
  foreach pattern $::tile_clock_exempt {
    if { [string match $pattern $pin] } {
      return 1
    }
  }
  return 0
}

# driver behind buffers and inverters, since the last stage's flops have only
# QN. Setup repair after the tree can put a clock inverter on the hop (run
# p19, CKINVDCx8 ahead of u_tile_r0c3/in_data[215]).
proc tc_data_source { net } {
  lassign [source_behind_buffers $net {BUF* INV* CKINV*}] kind inst
  if { $kind != "inst" } {
    return ""
  }
  return $inst
}

# clk port to the register's clock pin through buffers only
proc tc_clock_is_upright { inst } {
  return [expr { [source_behind_buffers [[$inst findITerm CLK] getNet]] == {port clk} }]
}

# registers behind the tile's data inputs, each a falling-edge register with
# an upright clock unless the input is tied
proc tc_hop_sources { tile } {
  set sources {}
  set tied 0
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
    lappend sources $source
  }
  return [list $sources $tied]
}

# earliest fall at the last stage against the tile's latest capture (clk pin
# plus insertion), at each corner
proc tc_check_tile_inputs { tile half out } {
  lassign [tc_hop_sources $tile] sources tied
  set line [format "%-12s %4d inputs from falling-edge registers, %3d tied;" [$tile getName] \
    [llength $sources] $tied]
  set worst ""
  foreach corner {slow fast} {
    set earliest ""
    foreach source $sources {
      set fall [tc_fall_arrival_ps $source CLK $corner]
      if { $earliest == "" || $fall < $earliest } {
        set earliest $fall
      }
    }
    set capture [expr { [tc_arrival_ps $tile clk $corner] + [tc_insertion_ps $corner] }]
    set margin [expr { $earliest - $capture }]
    append line [format " %s: fall %7.1f, capture %7.1f, margin %+7.1f ps;" $corner $earliest $capture $margin]
    if { $worst == "" || $margin < $worst } {
      set worst $margin
    }
  }
  puts $out $line
  flush $out
  return $worst
}

# every tile data input must come, through buffers and inverters only, from
# a register of the broadcast's last stage on the falling edge of clk, clocked
# from the clk port through buffers only, or from a tie cell. The fall must
# leave the tile's capture a positive hold margin. A tile at or below zero
# stops the stage (FLW-0874), or with stop_on_miss 0 is reported as a miss
# (FLW-0876).
proc check_tile_hops { report { stop_on_miss 1 } } {
  set block [ord::get_db_block]
  set half [expr { [[sta::find_clock clk] period] * 1e12 / 2 }]
  sta::worst_slack -max
  set out [open $report w]
  puts $out [format "falling-edge hop: half period %.1f ps; at each corner the margin is the earliest\
fall at the last stage less the tile's latest capture (clk pin plus that corner's insertion, %.1f ps slow,\
%.1f ps fast), before the register's clock-to-output" $half [tc_insertion_ps slow] [tc_insertion_ps fast]]
  set least ""
  set missed {}
  foreach tile [tc_tiles $block] {
    set margin [tc_check_tile_inputs $tile $half $out]
    if { $least == "" || $margin < $least } {
      set least $margin
    }
    if { $margin <= 0 } {
      lappend missed [$tile getName]
    }
  }
  puts $out [format "least margin %+.1f ps; %d tiles at or below zero" $least [llength $missed]]
  close $out
  utl::info FLW 875 "tile_clocks: every tile data input comes from the falling-edge stage, see $report"
  if { [llength $missed] == 0 } {
    return
  }
  set message [format "tile_clocks: %s capture after the falling edge reaches their last stage\
(least margin %+.1f ps), see %s" [join $missed {, }] $least $report]
  if { $stop_on_miss } {
    utl::error FLW 874 $message
  }
  utl::warn FLW 876 $message
}
