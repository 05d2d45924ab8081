# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rast_top.sdc: unknown SIGNOFF_MODE '$mode', expected func or shift"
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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins by mode
# the flow reads func without SIGNOFF_MODE and leaves both pins free, so that
# gated and scan paths both get repaired
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # chains enabled, clock gates open, reset synchronizer bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # functional data selected, tile clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# never-live tile coverage bits
# a stamp of 8 samples sets no bit of out_data[33:8] or out_data[43], and the
# tile's output stage drives them low (rast_tile_out, word_bits over
# word_live). Its timing model has no arc to them, and without a constant the
# top's merge buffers that capture them are unclocked (run p17, 384 endpoints
# unconstrained and the 16 tiles taken as asynchronous sources). The tile's
# rtl and equiv checks tie the netlist to that RTL.
set dead_bits {8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 43}
foreach bit $dead_bits {
  set_case_analysis 0 [get_pins "u_tile_r*c*/out_data\[$bit\]"]
}

# drive and load (fF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the cells' slew limit on every pin, since the tile views set none on their
# inputs and the repairs passed run p20e's broadcast nets into the tiles at
# up to 1,178 ps (1,654 pins over 320 ps)
set_max_transition 320 [current_design]

# port groups
set tri_inputs [get_ports {tri_valid tri_data[*]}]
set tri_outputs [get_ports tri_ready]
set credit_inputs [get_ports {cov*_credit}]
set cov_outputs [get_ports {cov*_valid cov*_data[*] cov_link_out}]
set scan_outputs [get_ports {scan_out[*]}]

# port budgets by mode
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
  set other_inputs [get_ports {cov_link_in test_mode rst_n}]
  set tri_input_max 470
  set cov_output_max 425
  set scan_input_max 4000
  set scan_output_max 4000
} else {
  set scan_inputs [get_ports {scan_in[*]}]
  set other_inputs [get_ports {cov_link_in scan_en test_mode rst_n}]
  set tri_input_max 425
  set cov_output_max 380
  set scan_input_max 470
  set scan_output_max 425
}

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $tri_input_max $tri_inputs
set_input_delay {*}$outside -min 0 $tri_inputs
set_output_delay {*}$outside -max 425 $tri_outputs
set_output_delay {*}$outside -min 0 $tri_outputs

set_input_delay {*}$outside -max 470 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max $cov_output_max $cov_outputs
set_output_delay {*}$outside -min 0 $cov_outputs

set_input_delay {*}$outside -max 470 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# test pins in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en changes only around shift, at the 10 ns shift period, and
  # test_mode only between test and function. Every sign-off mode holds both
  # by case analysis. The flow leaves them free so that gated and shift paths
  # get hold repair, and times their fanout (some 15,000 SE pins and every
  # clock gate's test enable) over the shift period of 10 cycles of 943 ps
  # rather than in 473 ps.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
  # scan_in and scan_out carry data only in shift (Integration notes, Test).
  # Each scan_in drives only its chain's first step and each scan_out is
  # driven only by its chain's last step, which the chain trace asserts after
  # placement, after the tree and on the final netlist (FLW-0851, FLW-0855).
  # Their values are unused in function (see scan in function, below). They
  # are timed over the shift period like scan_en, so that hold is still
  # repaired on them (run p6, -839.8 ps on these ports at 943 ps).
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  # a chain that starts on a falling-edge step has half the shift period less
  # the 4 ns budget, 1,000 ps, where ten periods hid it from the repairs (run
  # p19et, shift setup -62.4 ps from scan_in[16]); one and a half periods
  # less the function budget give it 944.5 ps
  set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}] -fall_to [get_clocks clk]
  set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}] -fall_to [get_clocks clk]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
  # chain hops inside the block end on scan flops' SI pins and on the D pins
  # of the lock-up latches of the rast_top RTL, which take data only with
  # scan_en high, in shift. The hops are timed over the shift period too,
  # with hold at the same edge (run p7 placed, a falling-edge chain hop across
  # the strip at -305.7 ps).
  set_multicycle_path -setup 10 -to [get_pins -hierarchical */SI]
  set_multicycle_path -hold 9 -to [get_pins -hierarchical */SI]
  set lockup_d [get_pins -quiet scan_lockup_*/D]
  if {[llength $lockup_d]} {
    set_multicycle_path -setup 10 -to $lockup_d
    set_multicycle_path -hold 9 -to $lockup_d
  }
}

# scan in function
# With scan_en at 0 every scan flop takes D, so nothing that reaches only SI
# pins matters: the scan inputs, the lock-up latches and the tiles' scan
# inputs feed chain steps alone (chain trace of the flow, FLW-0851 and
# FLW-0855), and every SE pin is scan_en through buffers (checks-top,
# scan_enable). The timer still checks SI pins whatever SE holds (run p17n:
# -844.4 ps from scan_in[19] to a falling-edge first step across the die),
# and the scan outputs carry nothing in function (Integration notes, Test).
# Their hold checks stay, being those of shift mode, which times all of them.
if {[info exists ::env(SIGNOFF_MODE)] && $mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # no SI pin before the flow swaps in the scan flops
  set si_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $si_pins]} {
    set_false_path -setup -to $si_pins
  }
  set_false_path -setup -to [get_pins scan_lockup_*/D]
  set_false_path -setup -to [get_pins {u_tile_r*c*/scan_in[*]}]
}

# asynchronous reset
# rst_n enters the two-flop reset synchronizer, or the reset pipeline through
# the test bypass. Its input delay is the common 470 ps from the registers'
# mean clock arrival, and its bound ends one functional period (943 ps) after
# that same arrival in every mode, so that both synchronizer flops and the
# bypass see the edge in the same cycle. The bound ignores the capture clock's
# latency while the input delay's reference pin puts the mean arrival into
# the path's start, so the mean is added to the bound (run p6, -997.7 ps
# after the tree on 943 ps alone at a 1,136 ps mean). With several corners
# loaded, as in the flow, the latest corner's mean is used. It binds at the
# slow corner and is looser at the fast one.
proc rst_bound_ps { period } {
  lassign [::clock_arrival::measure clk] name pins means
  set latest 0.0
  dict for {corner seconds} $means {
    set latest [expr { max($latest, [sta::time_sta_ui $seconds]) }]
  }
  return [expr { $period + $latest }]
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [rst_bound_ps 943]
# no hold check, since the synchronizer absorbs the arrival
set_false_path -hold -from [get_ports rst_n]
