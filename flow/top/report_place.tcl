source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# slack
set summary [open $reports/3_top_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "worst setup slack %-4s %8.1f ps" $corner [sta::worst_slack -scene $corner -max]]
  puts $summary [format "worst hold slack  %-4s %8.1f ps" $corner [sta::worst_slack -scene $corner -min]]
}
puts $summary [format "total negative setup slack slow %.1f ps" [sta::total_negative_slack -scene slow -max]]

# paths
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_top_paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/3_top_hold_fast.txt

# outline and utilization
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] \
  [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]

proc count_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

# cells and area by Vt flavour
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    set kind [dict get {SL SLVT L LVT R RVT} $flavour]
  } else {
    set kind other
  }
  dict incr counts $kind
  dict set areas $kind [expr {[count_of $areas $kind] + [$master getArea] / double($unit * $unit)}]
}

set logic 0
foreach flavour {RVT LVT SLVT other} {
  set logic [expr {$logic + [count_of $counts $flavour]}]
}
puts $summary [format "standard cells %d (taps %d), macros %d" $logic [count_of $counts tap] \
  [count_of $counts macro]]
foreach flavour {RVT LVT SLVT other} {
  set count [count_of $counts $flavour]
  puts $summary [format "  %-5s %6d cells %5.1f%%  %8.1f um2" $flavour $count \
    [expr {100.0 * $count / $logic}] [count_of $areas $flavour]]
}

set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
set macro_area [count_of $areas macro]
set cell_area [expr {[count_of $areas RVT] + [count_of $areas LVT] \
  + [count_of $areas SLVT] + [count_of $areas other] + [count_of $areas tap]}]
puts $summary [format "core %.0f um2, tiles %.0f um2, standard cells %.0f um2" $core_area $macro_area $cell_area]
puts $summary [format "utilization %.1f%% of the core, %.1f%% of the core outside the tiles" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $summary

# picture
gui::show "source $::env(TOP_FLOW)/placement_image.tcl" false

# overflow estimate, a global route kept only for its congestion table in
# the log. The global-route stage routes again after the clock tree.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_top_congestion.rpt

puts [exec cat $reports/3_top_summary.txt]
