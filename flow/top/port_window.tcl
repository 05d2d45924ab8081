# capture registers of the input ports whose setup at the slow corner and hold
# at the fast corner stand on either side of zero, moved toward the
# middle: a hold miss with setup to spare loses delay-matching buffers
# nearest it on its clock, a setup miss with hold to spare loses hold buffers
# nearest it on its data. Run p20et: cov0_credit missed hold at FF by
# 5.0 ps with 22.1 ps of setup at SS; cov3_credit missed setup by 8.3 ps with
# 18.8 ps of hold. A step takes about 10.5 ps at FF and 21 ps at SS on the
# clock, 11 and 26 ps on the data.
proc pw_slack { pin side corner } {
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if { [llength $ends] == 0 } {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# the hold buffer nearest the register on its D pin's fan-in, or NULL
proc pw_hold_buffer { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set up [$driver getInst]
    if { [string match hold* [$up getName]] } {
      return $up
    }
    set input [$up findITerm A]
    if { $input == "NULL" || [llength [[$driver getNet] getITerms]] > 2 } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# up to steps buffers that find names, each bypassed, their names returned
proc pw_bypass { inst find steps } {
  set removed {}
  set steps [expr { min($steps, $::env(ECO_PORT_WINDOW_STEPS)) }]
  for { set step 0 } { $step < $steps } { incr step } {
    set buffer [$find $inst]
    if { $buffer == "NULL" } {
      break
    }
    lappend removed [$buffer getName]
    pct_bypass $buffer
  }
  return $removed
}

proc port_window { block out } {
  set step_hold $::env(ECO_PORT_WINDOW_HOLD_PS)
  set step_setup $::env(ECO_PORT_WINDOW_SETUP_PS)
  puts $out "\ninput port registers, setup at slow and hold at fast"
  set registers [dict create]
  dict for {name ports} [port_registers $block $::data_ports] {
    foreach port $ports {
      if { [[$block findBTerm $port] getIoType] == "INPUT" } {
        dict set registers $name $ports
      }
    }
  }
  set changed 0
  foreach d [all_registers -data_pins] {
    if { ![string match */D [get_full_name $d]] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$d instance]]
    set name [$inst getName]
    if { ![dict exists $registers $name] } {
      continue
    }
    set ports [dict get $registers $name]
    set setup [pw_slack $d max slow]
    set hold [pw_slack $d min fast]
    if { $setup == "" || $hold == "" || ($setup >= 0 && $hold >= 0) } {
      continue
    }
    # steps toward the middle, as many as close the miss while the other side
    # keeps its step, at most ECO_PORT_WINDOW_STEPS
    set action "left"
    if { $hold < 0 } {
      set steps [expr { min(int(ceil(-$hold / $step_hold)), int(floor($setup / $step_setup))) }]
      set removed [pw_bypass $inst pct_match_buffer $steps]
      set kind "clock buffers bypassed"
    } else {
      set steps [expr { min(int(ceil(-$setup / $step_setup)), int(floor($hold / $step_hold))) }]
      set removed [pw_bypass $inst pw_hold_buffer $steps]
      set kind "hold buffers removed"
    }
    if { [llength $removed] } {
      set action "$kind: [join $removed {, }]"
      incr changed
    }
    puts $out [format "  %-44s %-16s setup %+6.1f ps, hold %+6.1f ps, %s" \
      $name [join $ports ,] $setup $hold $action]
  }
  puts $out "  $changed changed"
  flush $out
}

port_window [ord::get_db_block] $::eco_report
