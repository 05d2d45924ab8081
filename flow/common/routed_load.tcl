# Loads a routed database for timing as sign-off reads it: the libraries of
# the corners that CORNERS names, the database, the committed SDC sourced with
# the tree built (or the SDC given), then the SPEF read once for each corner.
# The SDC comes before the SPEF, since a load set after the SPEF is timed
# wrongly until the SPEF is read again.

proc load_routed { odb spef { sdc "" } } {
  if { $sdc == "" } {
    set sdc $::env(BLOCK_SDC_FILE)
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  set ::clock_tree_built 1
  source $sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
