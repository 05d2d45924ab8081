# The placement report lists the ten worst paths of the whole tile. The worst
# path of each unit pair is listed here, so that paths outside the worst unit
# are seen too.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(UNIT_PATHS_STAGE)
set sdc [string map {.odb .sdc} $stage]
load_design $stage $sdc
if { [string match 1_* $stage] } {
  # a synthesized netlist has no placement: timing without wires
  set wires "none (synthesized netlist)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# above the tile's register count, so that every failing endpoint is seen
set endpoint_limit 20000
# ps, well above the +30 ps that a path outside the descent must keep
set slack_limit 200.0

# the unit of a pin: its first hierarchy level, or the port's name
proc path_unit { pin } {
  if { [get_property $pin is_port] } {
    # the bits of a bus are one group
    regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]} name
    return "port:$name"
  }
  set parts [split [get_full_name [$pin instance]] /]
  if { [llength $parts] > 1 } {
    return [lindex $parts 0]
  }
  return (top)
}

# key_proc names the procedure that makes a path's key
proc worst_by_key { paths key_proc } {
  set worst [dict create]
  foreach path $paths {
    set key [$key_proc $path]
    set slack [get_property $path slack]
    set failing 0
    if { [dict exists $worst $key] } {
      set failing [lindex [dict get $worst $key] 3]
    }
    if { $slack < 0 } {
      incr failing
    }
    if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      dict set worst $key [list $slack $start $end $failing]
    } else {
      set entry [dict get $worst $key]
      lset entry 3 $failing
      dict set worst $key $entry
    }
  }
  return $worst
}

proc pair_key { path } {
  set from [path_unit [get_property $path startpoint]]
  set to [path_unit [get_property $path endpoint]]
  return [list $from $to]
}

proc end_key { path } {
  return [list port:rst_n [path_unit [get_property $path endpoint]]]
}

# one line a key, worst first: slack in ps, failing endpoints, path
proc write_table { out worst } {
  set rows {}
  dict for {key entry} $worst {
    lappend rows [list {*}$key {*}$entry]
  }
  puts $out [format "%9s %9s  %-16s %-16s %s -> %s" slack failing from to startpoint endpoint]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row from to slack start end failing
    puts $out [format "%9.1f %9d  %-16s %-16s %s -> %s" $slack $failing \
      $from $to [get_full_name $start] [get_full_name $end]]
  }
}

proc slow_paths { args } {
  return [find_timing_paths -path_delay max -corner slow -group_path_count $::endpoint_limit \
    -endpoint_path_count 1 -slack_max $::slack_limit -sort_by_slack {*}$args]
}

set out [open $::env(UNIT_PATHS_REPORT) w]
puts $out "[[ord::get_db_block] getName]: $stage, wires: $wires"
puts $out "slack in ps at the slow corner; failing counts endpoints below 0 ps"

puts $out "\npaths from the rst_n port, worst by end unit"
write_table $out [worst_by_key [slow_paths -from [get_ports rst_n]] end_key]

# The rst_n port is cut for the second table only, so that a reset path does
# not hide a data path that ends at the same register. The database is not
# written.
set_false_path -from [get_ports rst_n]
puts $out "\nother paths, worst by start and end unit"
set pairs [worst_by_key [slow_paths] pair_key]
write_table $out $pairs

close $out

# the worst path of each pair in full, appended by the reporter's own
# redirection (a variable capture of report_checks comes back empty here)
set report $::env(UNIT_PATHS_REPORT)
dict for {key entry} $pairs {
  lassign $entry slack start end
  set out [open $report a]
  puts $out "\nworst path of $key"
  close $out
  # a register's output pin is no startpoint, so the path is found through it
  report_checks -path_delay max -corner slow -through $start -to $end \
    -fields {fanout cap slew} -digits 1 >> $report
}
