source $::env(COMMON_FLOW)/report_util.tcl

# hook scripts are sourced inside a proc, so the settings that the procs
# read are global
set ::gate_tolerance_ps 8
set ::gate_passes 4
set ::gate_delay_cell BUFx2_ASAP7_75t_L
# a BUFx2 (LVT) adds about 20 ps at SS on run t11's tree. Chains are sized
# down and later passes add what is still missing.
set ::gate_delay_step_ps 20

proc gate_arrival_ps { pin_name } {
  set pin [sta::find_pin $pin_name]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] != "slow" } {
      continue
    }
    set time [$path arrival]
    if { $best == "" || $time > $best } {
      set best $time
    }
  }
  $paths finish
  if { $best == "" } {
    utl::error FLW 880 "gate balance: no clock at $pin_name at the slow corner"
  }
  return [expr { $best * 1e12 }]
}

# the clock gate behind a register's clock pin, through buffers, or "" at the root
proc gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    if { ![string match BUF* [[$source getMaster] getName]] } {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# mean arrival of each gate's registers, the root's under ""
proc gate_means { block } {
  set sums [dict create]
  set counts [dict create]
  sta::worst_slack -max
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set gate [gate_of $inst]
    set key [expr { $gate == "" ? "" : [$gate getName] }]
    dict incr counts $key
    set arrival [gate_arrival_ps "[$inst getName]/CLK"]
    dict set sums $key [expr { [dict exists $sums $key] ? [dict get $sums $key] + $arrival : $arrival }]
  }
  set means [dict create]
  dict for { key count } $counts {
    dict set means $key [list [expr { [dict get $sums $key] / $count }] $count]
  }
  return $means
}

proc gate_delay { block gate count } {
  set master [[ord::get_db] findMaster $::gate_delay_cell]
  set clk [$gate findITerm CLK]
  set net [$clk getNet]
  $clk disconnect
  lassign [$gate getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set name gate_delay_[incr ::gate_delay_count]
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

# clock buffers above an instance's clock pin, up to the clock port
proc clock_ancestors { inst } {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# first buffers of the free registers' branches, where they leave the
# buffers that also drive clock gates
proc free_heads { block } {
  set trunk [dict create]
  set heads [dict create]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      foreach buffer [clock_ancestors $inst] {
        dict set trunk [$buffer getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst findITerm CLK] == "NULL" || [gate_of $inst] != "" } {
      continue
    }
    set head ""
    foreach buffer [clock_ancestors $inst] {
      if { [dict exists $trunk [$buffer getName]] } {
        break
      }
      set head $buffer
    }
    if { $head != "" } {
      dict set heads [$head getName] $head
    }
  }
  return [dict values $heads]
}

proc gate_report { out means target } {
  dict for { key entry } $means {
    lassign $entry mean count
    puts $out [format "  %-40s %6d registers  mean %7.1f ps  early %6.1f ps" \
      [expr { $key == "" ? "(clock root)" : $key }] $count $mean [expr { $target - $mean }]]
  }
}

# free branch onto the trunk
# The tree builder starts the free registers' branch at the clock port, beside
# the trunk to the gates, behind delay buffers of its own. A path between a
# free and a gated register then shares no clock buffer, and the derate of
# the SDC counts on both whole latencies (about 40 ps on each of the
# descent's paths between node_column2 and column_copy, run t21). The branch
# is moved below the trunk's first buffer, and its leading delay buffers are
# removed while the free registers stay later than before.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_before [lindex [dict get [gate_means $block] ""] 0]
set port_net [[$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]] getNet]
set heads [free_heads $block]
set trunks {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [lsearch -exact $heads [$iterm getInst]] < 0 } {
    lappend trunks [$iterm getInst]
  }
}
if { [llength $trunks] != 1 || [llength $heads] != 1 } {
  utl::error FLW 883 "free branch: [llength $heads] free heads and [llength $trunks] trunks at the clock port"
}
set trunk_net [[[lindex $trunks 0] findITerm Y] getNet]
set head [lindex $heads 0]
[$head findITerm A] disconnect
[$head findITerm A] connect $trunk_net
set dropped 0
while { 1 } {
  estimate_parasitics -placement
  set free [lindex [dict get [gate_means $block] ""] 0]
  set next_net [[$head findITerm Y] getNet]
  if { ![string match delaybuf* [$head getName]] || [$next_net getITermCount] != 2
       || $free - $free_before <= $::gate_delay_step_ps } {
    break
  }
  set next [lindex [lsearch -all -inline -not [lmap iterm [$next_net getITerms] { $iterm getInst }] $head] 0]
  [$next findITerm A] disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $next_net
  [$next findITerm A] connect $trunk_net
  set head $next
  incr dropped
}
utl::info FLW 884 [format "free branch: below %s, %d delay buffers removed, free registers %.1f ps (%.1f ps before)" \
  [[lindex $trunks 0] getName] $dropped $free $free_before]

# gate balance
# the tree builder leaves gated branches early. On run t11's tree the free
# registers' mean arrival at SS was 440 ps and the gated groups' 377 to
# 437 ps, the descent's node_rows branch earliest, so the worst setup paths
# ended on gated registers 100 ps before their launch. Every gate whose
# registers arrive early by more than the tolerance gets delay buffers ahead
# of its clock pin, in passes, until their mean meets the free registers'.
# Aimed at the latest gated group instead (a few of setup's gates, 43 ps
# after the free registers on run t21's tree), the balance clocked the
# descent's node registers that much after its free pick registers
# (column_copy, slot_copy, the queue's count), the tile's worst paths.
# Gates later than the free registers keep their arrival.
set ::gate_delay_count 0
set gate_out [open $::env(REPORTS_DIR)/4_cts_gates.txt w]
# the target stays that of the first pass, so that an overshoot can't raise it
set means [gate_means $block]
set target [lindex [dict get $means ""] 0]
for { set pass 1 } { $pass <= $::gate_passes } { incr pass } {
  if { $pass > 1 } {
    set means [gate_means $block]
  }
  puts $gate_out [format "pass %d, slow corner, placement parasitics, target %.1f ps" $pass $target]
  gate_report $gate_out $means $target
  set moved 0
  dict for { key entry } $means {
    set early [expr { $target - [lindex $entry 0] }]
    if { $key == "" || $early <= $::gate_tolerance_ps } {
      continue
    }
    set count [expr { max(1, int($early / $::gate_delay_step_ps)) }]
    gate_delay $block [$block findInst $key] $count
    incr moved
  }
  puts $gate_out "  $moved gates delayed, $::gate_delay_count delay buffers in all"
  estimate_parasitics -placement
  if { $moved == 0 } {
    break
  }
}
puts $gate_out "result"
gate_report $gate_out [gate_means $block] $target
close $gate_out
utl::info FLW 881 "gate balance: $::gate_delay_count delay buffers ahead of the clock gates"

# common repair
source $::env(COMMON_FLOW)/cts_post.tcl
