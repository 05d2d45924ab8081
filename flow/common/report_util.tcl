# unit of a pin's instance, its first hierarchy level
proc report_unit { pin } {
  if { [get_property $pin is_port] } {
    return (port)
  }
  set name [get_full_name [$pin instance]]
  set parts [split $name /]
  if { [llength $parts] > 1 } {
    return [lindex $parts 0]
  }
  return (top)
}

# gates between the launching and the capturing register
proc report_depth { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] } {
      set inst [get_full_name [$pin instance]]
      if { $inst ni $cells } {
        lappend cells $inst
      }
    }
  }
  return [expr { max([llength $cells] - 2, 0) }]
}

# one line a path: slack, logic depth, units, startpoint and endpoint
proc report_worst_paths { count } {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set lines [list [format "%8s %5s  %-12s %-12s %s -> %s" slack depth from_unit to_unit startpoint endpoint]]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend lines [format "%8.1f %5d  %-12s %-12s %s -> %s" [get_property $path slack] [report_depth $path] \
      [report_unit $start] [report_unit $end] [get_full_name $start] [get_full_name $end]]
  }
  return [join $lines \n]
}

# worst setup slack at the slow corner and worst hold slack at the fast one,
# each with its total negative slack
proc report_slack_lines { } {
  set lines {}
  foreach {corner side check} {slow max setup fast min hold} {
    lappend lines [format "worst %s slack at %s: %.1f ps, total %.1f ps" $check $corner \
      [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
  }
  return [join $lines \n]
}

# the report command is built as a list, since with_output_to_variable runs
# its body in a scope of its own
proc report_worst_paths_full { channel count } {
  puts $channel "\n$count worst setup paths at the slow corner"
  puts $channel [report_worst_paths $count]
  set command [list report_checks -path_delay max -corner slow -group_path_count $count \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1]
  with_output_to_variable paths $command
  puts $channel $paths
}

# clock latency and skew at each corner, from the registers' clock pins
proc report_clock_lines { channel } {
  with_output_to_variable skew {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
  }
  puts $channel "\nclock skew"
  puts $channel $skew
  with_output_to_variable latency {
    report_clock_latency -digits 1
  }
  puts $channel "clock latency"
  puts $channel $latency
}

# picture about 1,000 pixels high with supply nets hidden, display options
# given as pairs of control name and visibility
proc report_picture { path display_options } {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  foreach {control visible} $display_options {
    lappend options -display_option [list $control $visible]
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 1000.0 }] {*}$options $path
}
