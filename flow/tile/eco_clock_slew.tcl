# clock pin slews of named registers at the slow corner on placement
# parasitics, for the clock lead's guard, in a session of its own so that the
# ECO's session keeps its parasitics state
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LEAD_SLEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
set names [open $::env(LEAD_SLEW_NAMES)]
set out [open $::env(LEAD_SLEW_OUT) w]
foreach name [split [string trim [read $names]] \n] {
  set pin [get_pins "$name/CLK"]
  if { [llength $pin] != 1 } {
    utl::error FLW 876 "clock lead slew: no clock pin on $name"
  }
  puts $out "$name\t[get_property $pin slew_max]"
}
close $names
close $out
