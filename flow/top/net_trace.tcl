# source of a net behind the cells in pass (buffers by default) as
# {port NAME}, {inst INST} or {none}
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

# data ports. clk, rst_n and the test ports have bounds or modes of their
# own, so their registers are not port registers.
set ::data_ports {tri_valid tri_data* tri_ready cov*_credit cov*_valid cov*_data* cov_link_in cov_link_out}

# registers on port paths, the first behind each input and the last ahead
# of each output, each with the ports it meets
proc port_registers { block patterns } {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if { ![cell_matches [$bterm getName] $patterns] || [$bterm getNet] == "NULL" } {
      continue
    }
    set port [$bterm getName]
    set todo [list [$bterm getNet]]
    set direction [$bterm getIoType]
    set seen [dict create]
    while { [llength $todo] } {
      set todo [lassign $todo net]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        if { $direction == "INPUT" } {
          set near [$iterm isInputSignal]
        } else {
          set near [$iterm isOutputSignal]
        }
        if { !$near } {
          continue
        }
        if { [cell_matches [[$inst getMaster] getName] {SDF* DFF* DLL*}] } {
          dict lappend found [$inst getName] $port
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other getNet] == "NULL" } {
            continue
          }
          if { ($direction == "INPUT" && [$other isOutputSignal]) \
            || ($direction == "OUTPUT" && [$other isInputSignal]) } {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
