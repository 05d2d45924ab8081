# Walking a net back to its source, through the buffers that the tree builder
# and repair insert.

# {port NAME}, {inst INST} (the first driver whose cell matches none of the
# patterns in pass, by default the buffers) or {none}
proc source_behind_buffers { net { pass {BUF*} } } {
  while { $net != "NULL" } {
    if { [$net getBTermCount] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![cell_matches $master $pass] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none]
}

proc cell_matches { master patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}
