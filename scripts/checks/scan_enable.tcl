source [file join [file dirname [info script]] common.tcl]

set check scan_enable
set offenders_shown 10
set lockup_pattern scan_lockup_*

# signal terminals of a master by direction
proc scan_mterms { master direction } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == $direction } {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc scan_is_flop { master } {
  return [expr { ![$master isBlock] && [$master findMTerm SE] != "NULL" && [$master findMTerm SI] != "NULL" }]
}

# Buffers and inverters are told apart by their Liberty function, and every
# scan flop master is read there too. A scan flop that the cell step can't
# read stops the check, and any other cell it can't read is no buffer.
proc scan_classify { block } {
  set flops {}
  set singles {}
  foreach lib [[$block getDb] getLibs] {
    foreach cell [$lib getMasters] {
      if { [$cell isBlock] } {
        continue
      }
      if { [scan_is_flop $cell] } {
        lappend flops [$cell getName]
      } elseif { [llength [scan_mterms $cell INPUT]] == 1 && [llength [scan_mterms $cell OUTPUT]] == 1 } {
        lappend singles [$cell getName]
      }
    }
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
  }
  set flops [lsort [lmap name $flops { expr { [dict exists $used $name] ? $name : [continue] } }]]
  set singles [lsort [lmap name $singles { expr { [dict exists $used $name] ? $name : [continue] } }]]

  set script [file join [file dirname [info script]] scan_cells.py]
  if { [catch { exec python3 $script --scan {*}$flops --single {*}$singles 2>@1 } output] } {
    set lines [split [string trim $output] \n]
    set errors [lsearch -all -inline $lines "error *"]
    check_abort $::check "cell step failed: [lindex [concat $errors [lrange $lines end end]] 0]"
  }
  set ::scan_kind [dict create]
  set ::scan_files 0
  set ::scan_views 0
  set ::scan_flop_faults {}
  foreach line [split [string trim $output] \n] {
    if { [regexp {^files (\d+)$} $line -> ::scan_files] } {
      continue
    }
    if { ![regexp {^(scan|single) (\S+) (\d+) (.+)$} $line -> group name views kind] } {
      check_abort $::check "cell step line not understood: $line"
    }
    dict set ::scan_kind $name $kind
    if { $group == "scan" } {
      if { $views == 0 } {
        check_abort $::check "no Liberty view of scan flop $name"
      }
      incr ::scan_views $views
      if { $kind != "independent" } {
        lappend ::scan_flop_faults "$name: $kind"
      }
    }
  }
  foreach name [concat $flops $singles] {
    if { ![dict exists $::scan_kind $name] } {
      check_abort $::check "cell step gave no line for $name"
    }
  }
  if { $::scan_files == 0 } {
    check_abort $::check "cell step read no Liberty file"
  }
  return $flops
}

proc scan_kind { master } {
  set name [$master getName]
  return [expr { [dict exists $::scan_kind $name] ? [dict get $::scan_kind $name] : "other" }]
}

proc scan_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# instance terminals and ports on the driving or the loading side of a net
proc scan_terms { net side } {
  set terms {}
  foreach iterm [$net getITerms] {
    if { $side == "driver" ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      lappend terms $iterm
    }
  }
  set directions [expr { $side == "driver" ? {INPUT INOUT} : {OUTPUT INOUT} }]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in $directions } {
      lappend terms $bterm
    }
  }
  return $terms
}

proc scan_is_port { object } {
  return [string match *dbBTerm* $object]
}

proc scan_is_lockup { inst } {
  return [string match $::lockup_pattern [$inst getName]]
}

# Walks back from a net through buffers and inverters to what drives the
# first other net: a port, an instance pin, or nothing with a reason. Returns
# {origin inverters reason} and keeps each net's answer.
proc scan_trace_back { net } {
  if { $net == "NULL" } {
    return [list "" 0 "not connected"]
  }
  set id [$net getId]
  if { [dict exists $::scan_back $id] } {
    set answer [dict get $::scan_back $id]
    if { $answer == "open" } {
      return [list "" 0 "loop through net [$net getName]"]
    }
    return $answer
  }
  dict set ::scan_back $id open

  set drivers [scan_terms $net driver]
  set driver [lindex $drivers 0]
  if { [llength $drivers] != 1 } {
    set answer [list "" 0 "net [$net getName] has [llength $drivers] drivers"]
  } elseif { [scan_is_port $driver] || [[[$driver getInst] getMaster] isBlock]
    || [scan_kind [[$driver getInst] getMaster]] ni {buffer inverter} } {
    set answer [list $driver 0 ""]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set source [$inst findITerm [lindex [scan_mterms $master INPUT] 0]]
    lassign [scan_trace_back [$source getNet]] origin inverters reason
    set answer [list $origin [expr { $inverters + ([scan_kind $master] == "inverter") }] $reason]
  }
  dict set ::scan_back $id $answer
  return $answer
}

proc scan_origin_name { origin } {
  if { [scan_is_port $origin] } {
    return "port [$origin getName]"
  }
  set master [[$origin getInst] getMaster]
  if { [$master isBlock] } {
    return "block pin [scan_pin_name $origin]"
  }
  return "[scan_pin_name $origin] ([$master getName])"
}

# a scan_in port, a lock-up latch's Q or a block's scan_out
proc scan_is_step { origin } {
  if { [scan_is_port $origin] } {
    return [string match scan_in* [$origin getName]]
  }
  set inst [$origin getInst]
  set pin [[$origin getMTerm] getName]
  return [expr { ([scan_is_lockup $inst] && $pin == "Q") || ([[$inst getMaster] isBlock] && [string match scan_out* $pin]) }]
}

# An enable pin must be driven from scan_en through an even count of
# inverters, and a lock-up latch or a block's scan_in from a chain step.
# Returns the fault, or nothing.
proc scan_source_fault { iterm rule } {
  lassign [scan_trace_back [$iterm getNet]] origin inverters reason
  set pin [scan_pin_name $iterm]
  if { $origin == "" } {
    return "$pin: $reason"
  }
  if { $rule == "feed" } {
    return [expr { [scan_is_step $origin] ? "" : "$pin: fed from [scan_origin_name $origin]" }]
  }
  if { ![scan_is_port $origin] || [$origin getName] != "scan_en" } {
    return "$pin: driven from [scan_origin_name $origin], not scan_en"
  }
  return [expr { $inverters % 2 ? "$pin: an odd count of inverters ($inverters) from scan_en" : "" }]
}

# loads of a net through buffers and inverters, as instance terminals and
# output ports
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    dict set ::scan_forward [$net getId] 1
    foreach term [scan_terms $net load] {
      if { [scan_is_port $term] } {
        lappend loads $term
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set next NULL
      if { ![$master isBlock] && [scan_kind $master] in {buffer inverter} } {
        set next [[$inst findITerm [lindex [scan_mterms $master OUTPUT] 0]] getNet]
      }
      if { $next == "NULL" } {
        lappend loads $term
      } else {
        lappend pending $next
      }
    }
  }
  return $loads
}

# kinds of load that a scan path may reach: si, lockup (a lock-up latch's D)
# and tile (a block's scan_in)
proc scan_load_kind { load } {
  if { [scan_is_port $load] } {
    return "port [$load getName]"
  }
  set inst [$load getInst]
  set master [$inst getMaster]
  set pin [[$load getMTerm] getName]
  if { [scan_is_flop $master] && $pin == "SI" } {
    return si
  }
  if { [scan_is_lockup $inst] && $pin == "D" } {
    return lockup
  }
  if { [$master isBlock] && [string match scan_in* $pin] } {
    return tile
  }
  return "[scan_pin_name $load] ([$master getName])"
}

# the faults of one scan path's loads, and the counts of those allowed
proc scan_path_faults { what net allowed counts_name } {
  upvar $counts_name counts
  if { $net == "NULL" } {
    return [list "$what: not connected"]
  }
  set loads [scan_loads $net]
  if { [llength $loads] == 0 } {
    return [list "$what: loads nothing"]
  }
  set faults {}
  foreach load $loads {
    set kind [scan_load_kind $load]
    if { $kind in $allowed } {
      dict incr counts $kind
    } else {
      dict incr counts other
      lappend faults "$what: reaches $kind"
    }
  }
  return $faults
}

proc scan_report { name faults figure } {
  foreach fault [lrange $faults 0 [expr { $::offenders_shown - 1 }]] {
    puts "  $fault"
  }
  if { [llength $faults] > $::offenders_shown } {
    puts "  ... [expr { [llength $faults] - $::offenders_shown }] more"
  }
  set count [llength $faults]
  check_line $name [expr { $count == 0 }] "$figure, $count [expr { $count == 1 ? "fault" : "faults" }]"
}

set block [check_read_db $check]
set name "$check [$block getName]"
if { [$block findBTerm scan_en] == "NULL" } {
  check_abort $name "no port scan_en"
}

# cell functions
set flop_masters [scan_classify $block]
scan_report "$name cells" $scan_flop_faults \
  [format "%d scan flop masters (%s) in %d Liberty views, next state with SE = 0 compared for SI = 0 and 1 at every D and flop state" \
    [llength $flop_masters] [join $flop_masters ", "] $scan_views]

# enable pins
set scan_back [dict create]
set flops {}
set tiles {}
set lockups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [scan_is_flop $master] } {
    lappend flops $inst
  } elseif { [$master isBlock] } {
    lappend tiles $inst
  } elseif { [scan_is_lockup $inst] } {
    lappend lockups $inst
  }
}
if { [llength $flops] == 0 } {
  check_abort $name "no scan flops"
}
set faults {}
foreach inst $flops {
  set fault [scan_source_fault [$inst findITerm SE] enable]
  if { $fault != "" } {
    lappend faults $fault
  }
}
foreach inst $tiles {
  set iterm [$inst findITerm scan_en]
  if { $iterm == "NULL" } {
    lappend faults "[$inst getName]: block [[$inst getMaster] getName] has no scan_en pin"
    continue
  }
  set fault [scan_source_fault $iterm enable]
  if { $fault != "" } {
    lappend faults $fault
  }
}
scan_report "$name SE" $faults \
  [format "%s scan flop SE pins and %d block scan_en pins traced to scan_en over %s nets" \
    [check_count [llength $flops]] [llength $tiles] [check_count [dict size $scan_back]]]

# scan paths that the function mode leaves untimed
set scan_forward [dict create]
set counts [dict create si 0 lockup 0 tile 0 other 0]
set faults {}
set ports 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] && [$bterm getIoType] == "INPUT" } {
    incr ports
    set faults [concat $faults [scan_path_faults "port [$bterm getName]" [$bterm getNet] {si lockup} counts]]
  }
}
if { $ports == 0 } {
  check_abort $name "no scan_in port"
}
foreach inst $lockups {
  set master [$inst getMaster]
  foreach pin {D Q} {
    if { [$inst findITerm $pin] == "NULL" } {
      check_abort $name "lock-up latch [$inst getName] ([$master getName]) has no pin $pin"
    }
  }
  set faults [concat $faults [scan_path_faults "[$inst getName]/Q" [[$inst findITerm Q] getNet] {tile si} counts]]
}

# where the lock-up latches and the blocks' scan_in pins are fed from
set sinks {}
foreach inst $lockups {
  lappend sinks [$inst findITerm D]
}
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if { [string match scan_in* [[$iterm getMTerm] getName]] } {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  set fault [scan_source_fault $iterm feed]
  if { $fault != "" } {
    lappend faults $fault
  }
}
scan_report "$name scan paths" $faults \
  [format "%d scan_in ports and %d lock-up latches load %s SI pins, %d latch D pins, %d block scan_in pins and %d other pins over %s nets, %d latch D and block scan_in pins traced back" \
    $ports [llength $lockups] [check_count [dict get $counts si]] [dict get $counts lockup] \
    [dict get $counts tile] [dict get $counts other] [check_count [dict size $scan_forward]] [llength $sinks]]
check_finish
