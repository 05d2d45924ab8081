source $::env(TOP_FLOW)/net_trace.tcl

proc worst_path_line { label args } {
  set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if { ![llength $ends] } {
    utl::error FLW 973 "port_paths: no path $label"
  }
  set end [lindex $ends 0]
  return [format "  %-24s %8.1f ps  %s to %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# worst setup paths at the slow corner
proc report_port_paths { out paths } {
  set inputs {}
  set outputs {}
  foreach port [get_ports $::data_ports] {
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  puts $out "\nworst setup paths at the slow corner"
  puts $out [worst_path_line "any"]
  puts $out [worst_path_line "from the data inputs" -from $inputs]
  puts $out [worst_path_line "to the data outputs" -to $outputs]
  puts $out [worst_path_line "between registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  report_checks -from $inputs -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $paths
  report_checks -to $outputs -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
}
