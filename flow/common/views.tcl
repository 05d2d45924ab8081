source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/routed_load.tcl

# the block's SDC less its set_driving_cell lines, since write_timing_model
# counts a port's driving cell into every arc. It fails when there are none,
# so that a changed SDC can't pass its driving cells into the views silently.
proc write_view_sdc { source_path view_path } {
  set in [open $source_path]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set dropped 0
  foreach line $lines {
    if { [regexp {^\s*set_driving_cell\s} $line] } {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if { $dropped == 0 } {
    error "views: no set_driving_cell in $source_path to leave out"
  }
  set out [open $view_path w]
  puts -nonewline $out [join $kept \n]
  close $out
  utl::info FLW 840 "views: $view_path written without $dropped set_driving_cell lines"
}

# one corner a session, since with several loaded every view gets the slow
# corner's clock to output
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set view_sdc $views/${name}_views.sdc

write_view_sdc $::env(BLOCK_SDC_FILE) $view_sdc

# for tests only, VIEW_ESTIMATE names a global-routed stage (5_1_grt) whose
# wires are estimated in place of the SPEF, to try the views before a routed
# database exists. Such views are never handed off.
set estimate [expr { [info exists ::env(VIEW_ESTIMATE)] ? $::env(VIEW_ESTIMATE) : "" }]
if { $estimate == "" } {
  load_routed $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef $view_sdc
} else {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$estimate.odb
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set ::clock_tree_built 1
  source $view_sdc
  if { ![grt::have_routes] } {
    error "views: $estimate.odb has no global route to estimate from"
  }
  estimate_parasitics -global_routing
}

# the parent's tree gives the source latency and the model carries the block's own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$suffix -cell_name $name $views/${name}_$suffix.lib

# the port budgets count from the mean clock arrival at the registers, which
# the model doesn't carry, so the mean is written beside it
set clock [get_name [lindex [all_clocks] 0]]
set arrival [open $views/${name}_${suffix}_clock.txt w]
puts $arrival "$clock [format %.1f [mean_clock_arrival $clock]]"
close $arrival

# one extraction rule set on this kit, so every corner's SPEF is a copy
if { $estimate == "" } {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/${name}_$suffix.spef
}

# LEF abstract
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
