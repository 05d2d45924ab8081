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
  # taps, fill and power pins are left out, as the simulation has no rails
  write_verilog $netlist
  puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of\
[[ord::get_db_block] getName] from $db_path written to $netlist"
}

scan_write_netlist
