source $::env(COMMON_FLOW)/dft_util.tcl
source $::env(COMMON_FLOW)/clock_gate_te.tcl
source $::env(COMMON_FLOW)/scan_swap.tcl
source $::env(COMMON_FLOW)/vt_assign.tcl

# test insertion
reconnect_clock_gate_test_enables
swap_scan_flops

# fixed Vt classes
assign_fixed_vt
