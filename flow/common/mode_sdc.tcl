source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# global-routed stage, for tests only
set estimate [expr { [info exists ::env(VIEW_ESTIMATE)] ? $::env(VIEW_ESTIMATE) : "" }]
if { $estimate == "" } {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_db $::env(RESULTS_DIR)/$estimate.odb
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -global_routing
}

# the SDC is read after the parasitics, as sign-off reads it, since the port
# delays take their reference register from the clock arrivals
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(MODE_SDC)
