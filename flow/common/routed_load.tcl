# a routed database for timing as sign-off reads it
proc load_routed { odb spef { sdc "" } } {
  if { $sdc == "" } {
    set sdc $::env(BLOCK_SDC_FILE)
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the SDC comes before the SPEF, since a load set after the SPEF is timed
  # wrongly until the SPEF is read again
  set ::clock_tree_built 1
  source $sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # both again, since the SDC takes numbers from the clock's arrivals, which
  # only the wires give: rast_top's reset bound came 475 ps short on the
  # arrivals without them (run p19e, -371.3 ps on the reset bypass)
  source $sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
