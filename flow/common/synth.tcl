source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register names and state codes of the RTL
# memories map to flops ahead of coarse synthesis so that each flop keeps its
# array word and bit (entries[1][0]). Memory widening later folds an array
# that is read whole into one word (entries[0][40]). Without FSM extraction a
# state register keeps the RTL's codes.
set name_args {}
if { [env_var_equals SYNTH_RTL_NAMES 1] } {
  yosys proc
  memory_collect
  memory_map
  set name_args -nofsm
}

set synth_args [concat [env_var_or_empty SYNTH_ARGS] $name_args \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# unit hierarchy, so that placed cells carry their unit's name
synth -run :fine {*}$name_args
if { $::env(SYNTH_HIERARCHICAL) } {
  if { $::env(SYNTH_MINIMUM_KEEP_SIZE) > 0 } {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# register names
yosys rename -wire
opt -purge

# clock gating
# below 8 registers a gate saves little and adds a gated branch that the tree
# builder balances coarsely. SE is tied low until the flow reconnects it after
# the floorplan.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# flops, RVT only by the dont-use list
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic in the primary flavour (first of ASAP7_USE_VT)
set primary_only_args $lib_dont_use_args
foreach flavour {R L SL} {
  if { $flavour != $::env(PRIMARY_VT_TAG) } {
    lappend primary_only_args -dont_use *_ASAP7_75t_$flavour
  }
}
# named modules in the fast flavour first
if { [env_var_exists_and_non_empty SYNTH_FAST_MODULES] } {
  set fast_only_args $lib_dont_use_args
  foreach flavour {R L SL} {
    if { $flavour != $::env(FAST_VT_TAG) } {
      lappend fast_only_args -dont_use *_ASAP7_75t_$flavour
    }
  }
  # read_slang names an elaborated module MODULE$PATH
  set fast_modules {}
  foreach module $::env(SYNTH_FAST_MODULES) {
    lappend fast_modules "$module\$*"
  }
  log_cmd abc -script $abc_script {*}$lib_args {*}$fast_only_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$fast_modules
}

log_cmd abc -script $abc_script {*}$lib_args {*}$primary_only_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
