set ::check_failed 0

# a check that can't run fails, and stops there
proc check_abort { name message } {
  puts "FAIL $name: $message"
  exit 1
}

# inputs come from the environment, since openroad passes no arguments to a
# script
proc check_env { name variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    check_abort $name "$variable is not set"
  }
  return $::env($variable)
}

proc check_line { name passed figure } {
  set verdict [expr { $passed ? "PASS" : "FAIL" }]
  if { !$passed } {
    set ::check_failed 1
  }
  puts "$verdict $name: $figure"
}

proc check_finish { } {
  exit $::check_failed
}

proc check_read_db { name } {
  set path [check_env $name CHECK_DB]
  if { ![file readable $path] } {
    check_abort $name "no database $path"
  }
  if { [catch { read_db $path } message] } {
    check_abort $name "openroad could not read $path: $message"
  }
  return [ord::get_db_block]
}

# taps, fill and decap, end caps and antenna cells carry no logic
proc check_physical_only { master } {
  set type [$master getType]
  return [expr { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
    || [string match ENDCAP* $type] }]
}

# fill and decap only take the rows left free, so no area counts them
proc check_space_filler { master } {
  return [expr { [$master getType] == "CORE_SPACER" }]
}

# _R, _L or _SL from the cell name, or empty
proc check_flavour { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    return $flavour
  }
  return ""
}

# thousands separators
proc check_count { count } {
  set text $count
  while { [regsub {^(\d+)(\d{3})} $text {\1,\2} text] } {}
  return $text
}

proc check_um2 { block area } {
  set unit [$block getDbUnitsPerMicron]
  return [expr { $area / double($unit) / $unit }]
}

proc check_um { block length } {
  return [expr { $length / double([$block getDbUnitsPerMicron]) }]
}
