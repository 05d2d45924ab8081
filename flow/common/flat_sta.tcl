proc require_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat_sta: $name is not set"
  }
  return $::env($name)
}

proc require_file { path } {
  if { ![file readable $path] } {
    error "flat_sta: cannot read $path"
  }
  return $path
}

proc read_libraries { libs } {
  foreach lib $libs {
    read_liberty [require_file $lib]
  }
}

# tile instances, found by their cell
proc tile_instances { } {
  set tiles [get_cells -hierarchical -filter "ref_name == rast_tile"]
  if { [llength $tiles] == 0 } {
    error "flat_sta: no rast_tile instance in the linked top"
  }
  return $tiles
}

proc read_parasitics { top_spef tile_spef } {
  read_spef [require_file $top_spef]
  foreach tile [tile_instances] {
    read_spef -path [get_full_name $tile] [require_file $tile_spef]
  }
}

# the search returns the worst path of each path group, so the least of them
# is taken rather than the first (run p8's first flat run took the path delay
# group's +294.7 ps where clk's worst was -769.1 ps)
proc worst_of { side } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "flat_sta: no $side path is timed"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# design and parasitics
set corner [require_env FLAT_CORNER]
set mode [require_env FLAT_MODE]
set report [require_env FLAT_REPORT]
set path_count [require_env FLAT_PATHS]

read_libraries [require_env FLAT_LIBS]
read_verilog [require_file [require_env FLAT_TILE_NETLIST]]
read_verilog [require_file [require_env FLAT_TOP_NETLIST]]
link_design rast_top
read_parasitics [require_env FLAT_TOP_SPEF] [require_env FLAT_TILE_SPEF]

# constraints in sign-off's mode, trees built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [require_file [require_env FLAT_SDC]]
set_propagated_clock [all_clocks]

# summary
set setup [worst_of max]
set hold [worst_of min]
set tiles [llength [tile_instances]]

set out [open $report w]
puts $out "flat timing: corner $corner, mode $mode, $tiles tile instances"
puts $out [format "worst setup slack: %.1f ps" $setup]
puts $out [format "worst hold slack: %.1f ps" $hold]
close $out

# worst paths in full
report_checks -path_delay max -group_path_count $path_count -format end >> $report
report_checks -path_delay min -group_path_count $path_count -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
