source [file join [file dirname [info script]] common.tcl]

set slvt_max_pct 28.0
set rvt_min_pct 30.0

# a cell of no known flavour stops the check
proc vt_count { block } {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [check_physical_only $master] } {
      continue
    }
    set flavour [check_flavour $master]
    if { $flavour == "" } {
      check_abort "vt_mix [$block getName]" "cell [$inst getName] ([$master getName]) has no Vt flavour"
    }
    dict incr count $flavour
  }
  return $count
}

proc vt_pct { count flavour total } {
  return [expr { 100.0 * [dict get $count $flavour] / $total }]
}

set block [check_read_db vt_mix]
set name "vt_mix [$block getName]"
set count [vt_count $block]
set total [expr { [dict get $count R] + [dict get $count L] + [dict get $count SL] }]
if { $total == 0 } {
  check_abort $name "no logic cells in the database"
}

set slvt [vt_pct $count SL $total]
set lvt [vt_pct $count L $total]
set rvt [vt_pct $count R $total]
set mix [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %s logic cells" $slvt $lvt $rvt \
  [check_count $total]]
check_line "$name SLVT" [expr { $slvt <= $slvt_max_pct }] \
  [format "%s (SLVT limit %.0f%%)" $mix $slvt_max_pct]

# the floor holds for the final layout, after leakage recovery; a database
# from before it (CHECK_BEFORE_RECOVERY=1) is reported only
set floor [format "RVT %.1f%% (floor %.0f%%)" $rvt $rvt_min_pct]
if { [info exists ::env(CHECK_BEFORE_RECOVERY)] && $::env(CHECK_BEFORE_RECOVERY) == "1" } {
  set state [expr { $rvt >= $rvt_min_pct ? "MET" : "NOT MET" }]
  puts "$state $name RVT floor: $floor, before leakage recovery and not judged"
} else {
  check_line "$name RVT floor" [expr { $rvt >= $rvt_min_pct }] $floor
}
check_finish
