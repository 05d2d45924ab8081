source $::env(TOP_FLOW)/tile_clocks.tcl

# port registers later than the registers' mean at the fast corner by more
# than ECO_PORT_SKEW_TARGET_PS lose the last delay-matching buffer on their
# clock path, one a pass. Run p19t's channel registers of u_merge_c1 stood
# 54.9 ps after the mean at FF (47.2 allowed) and 42.5 at SS: a wire-heavy
# branch that the tree matched at the slow corner only.

# each register's clock latency at the corner, in ps, midway between early
# and late, as the port budgets' mean (the signoff procedures that the SDC
# sources)
proc pct_register_arrivals { block corner } {
  lassign [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set arrivals [$inst getName] [expr { [dict get $corners $corner] * 1e12 }]
  }
  return $arrivals
}

proc pct_mean { arrivals } {
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  return [expr { $sum / [dict size $arrivals] }]
}

# the delay-matching buffer nearest the register on its clock path, or NULL
proc pct_match_buffer { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set up [$driver getInst]
    if { [string match clock_match_* [$up getName]] } {
      return $up
    }
    set input [$up findITerm A]
    if { $input == "NULL" } {
      set input [$up findITerm CLK]
    }
    if { $input == "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# the buffer's loads moved to its input net, the buffer and its net removed
proc pct_bypass { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] == $buffer } {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

proc pct_report_line { out label ports arrivals mean } {
  set worst 0.0
  set worst_name ""
  set over 0
  foreach name $ports {
    if { ![dict exists $arrivals $name] } {
      utl::error FLW 982 "port_clock_trim: no clock latency for the port register $name"
    }
    set offset [expr { [dict get $arrivals $name] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_name $name
    }
    if { abs($offset) > $::env(ECO_PORT_SKEW_TARGET_PS) } {
      incr over
    }
  }
  puts $out [format "  %-28s mean %6.1f ps, worst %+6.1f ps %s, %d of %d over %s ps" \
    $label $mean $worst $worst_name $over [llength $ports] $::env(ECO_PORT_SKEW_TARGET_PS)]
}

proc port_clock_trim { block out } {
  set ports [dict keys [port_registers $block $::data_ports]]
  puts $out "\nport registers against the registers' mean"
  for { set pass 1 } { $pass <= $::env(ECO_PORT_SKEW_PASSES) } { incr pass } {
    foreach corner {slow fast} {
      set arrivals($corner) [pct_register_arrivals $block $corner]
      set mean($corner) [pct_mean $arrivals($corner)]
      pct_report_line $out "pass $pass, $corner" $ports $arrivals($corner) $mean($corner)
    }
    set buffers [dict create]
    foreach name $ports {
      if { [dict get $arrivals(fast) $name] - $mean(fast) <= $::env(ECO_PORT_SKEW_TARGET_PS) } {
        continue
      }
      set buffer [pct_match_buffer [$block findInst $name]]
      if { $buffer == "NULL" } {
        utl::warn FLW 981 "port_clock_trim: no delay-matching buffer on the clock of $name"
        continue
      }
      dict set buffers [$buffer getName] $buffer
    }
    if { [dict size $buffers] == 0 } {
      flush $out
      return
    }
    puts $out "  bypassed: [join [lsort [dict keys $buffers]] {, }]"
    dict for {name buffer} $buffers {
      pct_bypass $buffer
    }
  }
  foreach corner {slow fast} {
    set arrivals($corner) [pct_register_arrivals $block $corner]
    set mean($corner) [pct_mean $arrivals($corner)]
    pct_report_line $out "after, $corner" $ports $arrivals($corner) $mean($corner)
  }
  flush $out
}

port_clock_trim [ord::get_db_block] $::eco_report
