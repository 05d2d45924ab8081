# SLVT limit, percent of logic cells
set ::vt_slvt_max_pct 28.0

# cells by flavour suffix, leaving out taps, fill and decap (CORE WELLTAP,
# CORE SPACER)
proc vt_mix { block } {
  set mix [dict create R 0 L 0 SL 0 other 0 registers_not_R 0 gates_not_L 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isPhysicalOnly] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
      set flavour other
    }
    dict incr mix $flavour
    if { [string match ICG* [$master getName]] } {
      if { $flavour != "L" } {
        dict incr mix gates_not_L
      }
    } elseif { [$master isSequential] && $flavour != "R" } {
      dict incr mix registers_not_R
    }
  }
  return $mix
}

# cells and taps over the core, fill and decap left out
proc vt_utilization { block } {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  if { $core_area == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $cell_area / $core_area }]
}

# prints the table and returns the violations
proc report_vt_mix { {channel stdout} } {
  set block [ord::get_db_block]
  set mix [vt_mix $block]
  set cells [expr { [dict get $mix R] + [dict get $mix L] + [dict get $mix SL] + [dict get $mix other] }]
  puts $channel "Vt mix of [$block getName], $cells logic cells"
  foreach flavour {R L SL other} {
    set count [dict get $mix $flavour]
    puts $channel [format "  %-6s %7d  %5.1f%%" $flavour $count [expr { 100.0 * $count / max($cells, 1) }]]
  }
  puts $channel [format "utilization %.1f%% of the core" [vt_utilization $block]]

  set violations {}
  set slvt_pct [expr { 100.0 * [dict get $mix SL] / max($cells, 1) }]
  if { $slvt_pct > $::vt_slvt_max_pct } {
    lappend violations [format "SLVT %.1f%% of cells, above %.0f%%" $slvt_pct $::vt_slvt_max_pct]
  }
  if { [dict get $mix registers_not_R] > 0 } {
    lappend violations "[dict get $mix registers_not_R] registers not RVT"
  }
  if { [dict get $mix gates_not_L] > 0 } {
    lappend violations "[dict get $mix gates_not_L] clock gates not LVT"
  }
  if { $cells == 0 } {
    lappend violations "no logic cells in the block"
  }
  foreach violation $violations {
    puts $channel "VIOLATION: $violation"
  }
  return $violations
}
