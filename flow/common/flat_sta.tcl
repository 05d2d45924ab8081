# Flat timing of the whole block (sta, one corner and one mode a session).
# Reads the top's final netlist and the tile's, links rast_top, reads the top's
# parasitics and each tile instance's with -path, applies the top's SDC in the
# mode given, and reports the worst setup and hold slack with the worst paths.
# The block's own sign-off times the top against the tile's Liberty view; this
# run sees the paths that cross the tile's edge with both sides' real wiring.
#
# Environment (every one required; a missing file stops the run with an error):
#   FLAT_CORNER       slow or fast
#   FLAT_MODE         func or shift (passed to the SDC as SIGNOFF_MODE)
#   FLAT_LIBS         the kit's Liberty files of the corner, space separated
#   FLAT_TOP_NETLIST  rast_top's final netlist
#   FLAT_TILE_NETLIST rast_tile's final netlist
#   FLAT_TOP_SPEF     rast_top's parasitics at the corner
#   FLAT_TILE_SPEF    rast_tile's parasitics at the corner
#   FLAT_SDC          rast_top's SDC
#   FLAT_REPORT       the report to write
#   FLAT_PATHS        how many worst paths of each check to list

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

# the tile instances of the linked top, found by their cell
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

# worst slack of a check as a number, failing when nothing is timed
# The search returns the worst path of each path group (clk, path delay,
# ...): the least of them, not the first (run p8's first flat run took the
# path delay group's +294.7 ps, where clk's worst was -769.1 ps)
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

set corner [require_env FLAT_CORNER]
set mode [require_env FLAT_MODE]
set report [require_env FLAT_REPORT]
set path_count [require_env FLAT_PATHS]

read_libraries [require_env FLAT_LIBS]
read_verilog [require_file [require_env FLAT_TILE_NETLIST]]
read_verilog [require_file [require_env FLAT_TOP_NETLIST]]
link_design rast_top
read_parasitics [require_env FLAT_TOP_SPEF] [require_env FLAT_TILE_SPEF]

# the SDC reads its mode from SIGNOFF_MODE, as in sign-off; the trees are built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [require_file [require_env FLAT_SDC]]
set_propagated_clock [all_clocks]

set setup [worst_of max]
set hold [worst_of min]
set tiles [llength [tile_instances]]

set out [open $report w]
puts $out "flat timing: corner $corner, mode $mode, $tiles tile instances"
puts $out [format "worst setup slack: %.1f ps" $setup]
puts $out [format "worst hold slack: %.1f ps" $hold]
close $out

# the worst paths in full, after the summary lines
report_checks -path_delay max -group_path_count $path_count -format end >> $report
report_checks -path_delay min -group_path_count $path_count -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
