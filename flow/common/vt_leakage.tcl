source $::env(SCRIPTS_DIR)/util.tcl

proc vtl_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "vt_leakage: $name is not set"
  }
  return $default
}

# leakage at TT, and at SS for reference
proc vtl_read_libraries { } {
  define_corners typical slow
  foreach lib [vtl_env VT_LEAKAGE_TYPICAL_LIBS $::env(TC_NLDM_LIB_FILES)] {
    read_liberty -corner typical $lib
  }
  foreach lib [vtl_env VT_LEAKAGE_SLOW_LIBS $::env(SLOW_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
}

proc vtl_load { } {
  source_env_var_if_exists PLATFORM_TCL
  vtl_read_libraries
  set db [vtl_env VT_LEAKAGE_DB ""]
  set path [file join $::env(RESULTS_DIR) $db]
  read_db $path
  # the SDC gives the clocks for the timer's default activity, under which
  # the kit's state-dependent leakage is taken
  read_sdc [file join [file dirname $path] [vtl_env VT_LEAKAGE_SDC [file rootname [file tail $db]].sdc]]
  return $db
}

# a cell's first hierarchy level, with hardened blocks apart
proc vtl_partition { inst } {
  if { [[$inst getMaster] isBlock] } {
    return (macros)
  }
  # an escaped divider (\/, as in the clock tree's buffer names) belongs to
  # the name
  if { [regexp {^((?:[^/\\]|\\.)*)/} [$inst getName] -> first] } {
    return $first
  }
  return (top)
}

proc vtl_flavour { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    return $flavour
  }
  return other
}

# fill and decap placed by the flow are not physical-only in the database, so
# they are told by their LEF class as in the Vt report
proc vtl_counted { inst } {
  set master [$inst getMaster]
  return [expr { ![$inst isPhysicalOnly] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
    && ![string match TAPCELL* [$master getName]] }]
}

proc vtl_add { table key field amount } {
  upvar 1 $table rows
  if { ![dict exists $rows $key] } {
    dict set rows $key [dict create R 0 L 0 SL 0 other 0 typical 0.0 slow 0.0 \
      R_area 0.0 L_area 0.0 SL_area 0.0 other_area 0.0]
  }
  dict set rows $key $field [expr { [dict get $rows $key $field] + $amount }]
}

# cells counted in the mix, from the database
proc vtl_count_db { block } {
  set count 0
  foreach inst [$block getInsts] {
    incr count [vtl_counted $inst]
  }
  return $count
}

# the counted cells as {timer instance, partition, flavour}, found by walking
# the timer's instances, since a lookup by name searches the whole block. A
# counted cell that is not found there refuses the summary.
proc vtl_cells { block } {
  set cells {}
  foreach sta_inst [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if { $inst ne "NULL" && [vtl_counted $inst] } {
      lappend cells [list $sta_inst [vtl_partition $inst] [vtl_flavour [$inst getMaster]]]
    }
  }
  set expected [vtl_count_db $block]
  if { [llength $cells] != $expected } {
    error "vt_leakage: the timer holds [llength $cells] of the $expected counted cells"
  }
  return $cells
}

# one corner at a time, since the timer propagates activity again whenever
# the corner of a power query changes
proc vtl_collect { block } {
  set rows [dict create]
  set cells [vtl_cells $block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach row $cells {
    lassign $row sta_inst key flavour
    vtl_add rows $key $flavour 1
    set master [[sta::sta_to_db_inst $sta_inst] getMaster]
    vtl_add rows $key ${flavour}_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  foreach corner {typical slow} {
    set scene [sta::find_scene $corner]
    foreach row $cells {
      lassign $row sta_inst key
      vtl_add rows $key $corner [lindex [sta::instance_power $sta_inst $scene] 2]
    }
  }
  return $rows
}

proc vtl_write { path design db rows } {
  set out [open $path w]
  puts $out "design\t$design"
  puts $out "database\t$db"
  set total [dict create R 0 L 0 SL 0 other 0 typical 0.0 slow 0.0 R_area 0.0 L_area 0.0 SL_area 0.0 other_area 0.0]
  foreach key [lsort [dict keys $rows]] {
    set row [dict get $rows $key]
    puts $out [join [list mix $key [dict get $row R] [dict get $row L] [dict get $row SL] [dict get $row other]] \t]
    dict for {field value} $row {
      dict set total $field [expr { [dict get $total $field] + $value }]
    }
  }
  foreach key [lsort [dict keys $rows]] {
    set row [dict get $rows $key]
    puts $out [join [list area $key {*}[lmap flavour {R L SL other} { format %.3f [dict get $row ${flavour}_area] }]] \t]
  }
  foreach key [lsort [dict keys $rows]] {
    set row [dict get $rows $key]
    puts $out [join [list leakage $key [format %.6e [dict get $row typical]] [format %.6e [dict get $row slow]]] \t]
  }
  set cells [expr { [dict get $total R] + [dict get $total L] + [dict get $total SL] + [dict get $total other] }]
  puts $out [join [list total $cells [dict get $total R] [dict get $total L] [dict get $total SL] [dict get $total other] \
    [format %.6e [dict get $total typical]] [format %.6e [dict get $total slow]]] \t]
  puts $out end
  close $out
}

set started [clock seconds]
set db_name [vtl_load]
set block [ord::get_db_block]
set rows [vtl_collect $block]
if { [dict size $rows] == 0 } {
  error "vt_leakage: no logic cells in $db_name"
}
vtl_write [vtl_env VT_LEAKAGE_SUMMARY ""] [$block getName] $db_name $rows
puts "vt_leakage: $db_name summarized in [expr { [clock seconds] - $started }] s"
