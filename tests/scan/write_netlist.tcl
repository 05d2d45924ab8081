proc scan_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts stderr "write_netlist: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc scan_write_netlist { } {
  set db_path [scan_env SCAN_DB]
  set netlist [scan_env SCAN_NETLIST]
  if { ![file readable $db_path] } {
    puts stderr "write_netlist: database $db_path not found"
    exit 1
  }
  read_db $db_path
  # taps, fill, decaps and power pins are left out, as the simulation has no
  # rails (the top's fill alone is over 600,000 instances)
  set physical [physical_only_masters]
  write_verilog -remove_cells $physical $netlist
  puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of\
[[ord::get_db_block] getName] from $db_path written to $netlist without\
[llength $physical] masters that have no signal pin"
}

proc physical_only_masters { } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
          set signal 1
        }
      }
      if { !$signal } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

scan_write_netlist
