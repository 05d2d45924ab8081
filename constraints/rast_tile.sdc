# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rast_tile.sdc: unknown SIGNOFF_MODE '$mode', expected func or shift"
}

# clock (ps)
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins by mode
# the flow reads func without SIGNOFF_MODE and leaves both pins free, so that
# gated registers stay timed and scan paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # chain selected, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # functional data selected, clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# port groups
set clock_port [get_ports clk]
set falling_inputs [get_ports {in_valid in_data[*] sleep out_credit rst_n scan_in[*]}]
set test_inputs [get_ports {scan_en test_mode}]
set tile_outputs [get_ports {in_ready idle out_valid out_data[*] scan_out[*]}]

# drive and load (fF)
# inputs come from the top's last-stage buffers and clk from its tile clock
# gate. Each output sees 10 um of channel wire (0.173 fF/um) and one input of
# the top's buffer (0.53 fF), 2.3 fF in all.
set_driving_cell -lib_cell ICGx1_ASAP7_75t_L -from_pin CLK -pin GCLK $clock_port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $falling_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $test_inputs
set_load 2.3 $tile_outputs

# port budgets
# the top's last stage before the tile launches on the falling edge of clk
# (design review DR-10). An input arrives half a period after the rising edge
# plus the top's hop of 180 ps, which is the clock to output of that stage,
# its buffer and about one tile side of channel wire. The stage holds each
# tile's control bits at the tile's own row crossing and the beat once for
# each pair of rows at the crossing between them, so a hop runs along at most
# one tile side of the tile's edge. The top's layout check hop_reach measures
# each hop against one tile side and a channel each way. The earliest arrival
# is the falling edge itself. The tile keeps 291.5 ps at 943 ps from the port
# to its input registers, uncertainty and setup included. At 191.5 ps the port
# buffer and wire alone (about 100 ps) broke registers placed next to their
# pins (run t3s). Scan inputs follow the same rule through the top's lock-up
# latches, which pass data while clk is low.
# outputs are captured by the top on the next rising edge, after the 280 ps
# hop back to its register and its 40 ps setup (SDFHx1 RVT at SS). The top's
# hop is never shorter than its capture hold time, so -min is 0.
# scan_en and test_mode are static in function and change only between shift
# and capture cycles. They carry the output hop alone, so that the flow builds
# their trees at functional speed.
set input_hop 180
set output_hop 280
set top_capture_setup 40
set input_max [expr {$clk_period / 2.0 + $input_hop}]
set input_min [expr {$clk_period / 2.0}]
set output_max [expr {$top_capture_setup + $output_hop}]

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $input_max $falling_inputs
set_input_delay {*}$outside -min $input_min $falling_inputs
set_input_delay {*}$outside -max $output_hop $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_max $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
