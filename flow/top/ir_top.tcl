source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_IR_STAGE).odb $::env(TOP_IR_STAGE).sdc
set_propagated_clock [all_clocks]
if { [string match 5_* $::env(TOP_IR_STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# cells added after the floorplan join the supply nets only at global routing
global_connect

set out $::env(REPORTS_DIR)/ir
file mkdir $out
set supply $::env(TOP_IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# the tile's abstract carries no power, so each tile draws its own run's figure
set tile_watts [expr {$::env(TILE_POWER_MW) / 1000.0}]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "rast_tile" } {
    psm::set_inst_power $inst [sta::cmd_scene] $tile_watts
    incr tiles
  }
}
if { $tiles != 16 } {
  utl::error FLW 941 "ir_top: $tiles rast_tile instances, 16 expected"
}

# drop fed over the block's M9 supply pins
report_power > $out/power.txt
puts [exec cat $out/power.txt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.txt
}
