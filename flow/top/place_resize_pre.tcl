source $::env(TOP_FLOW)/fanout_limit.tcl
source $::env(TOP_FLOW)/clocked_hold.tcl

hold_clocked_sizes

# scan_en handed back to the resizer, which buffers it by cluster under the
# fanout limit
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
foreach name $::env(TOP_GPL_HELD_NETS) {
  [[ord::get_db_block] findNet $name] setDoNotTouch 0
}
