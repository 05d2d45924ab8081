# Walking a net back to its source, through the buffers that the tree builder
# and repair insert.

# {port NAME}, {inst INST} (the first driver that is no buffer) or {none}
proc source_behind_buffers { net } {
  while { $net != "NULL" } {
    if { [$net getBTermCount] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none]
}
