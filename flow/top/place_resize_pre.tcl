# rast_top before repair after global placement (PRE_RESIZE_TCL): the fanout
# limit, the clocked cells' sizes held, and scan_en given back to the
# resizer, which builds its buffer tree by cluster here.

source $::env(TOP_FLOW)/fanout_limit.tcl
source $::env(TOP_FLOW)/clocked_hold.tcl

hold_clocked_sizes
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
