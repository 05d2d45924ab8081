proc audit_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "swap_audit: $name is not set"
  }
  return $::env($name)
}

# cells with a pin on a clock net: tree buffers, dummy loads, gates, registers
proc audit_clock_cells { block } {
  set cells [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

proc audit_kind { inst clock_cells } {
  set master [$inst getMaster]
  if { [$master isSequential] } {
    return register
  }
  if { [string match ICG* [$master getName]] } {
    return clock_gate
  }
  if { [dict exists $clock_cells [$inst getName]] } {
    return clock_net
  }
  return logic
}

read_db [audit_env AUDIT_DB]
set block [ord::get_db_block]
set clock_cells [audit_clock_cells $block]
# one tab-separated line a cell
set out [open [audit_env AUDIT_OUT] w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [audit_kind $inst $clock_cells] \
    $x $y [$inst getOrient]] \t]
}
close $out
