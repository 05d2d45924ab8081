# rast_top before global placement (PRE_GLOBAL_PLACE_TCL): the fanout limit,
# the clocked cells' sizes held (timing-driven placement repairs too), and
# scan_en held from the resizer for this step. Timing-driven placement
# rebuffers every net from scratch; on scan_en's bare Steiner tree of 13,640
# loads it found no option within the fanout limit at a junction and stopped
# (RSZ-2008 on the port buffer). scan_en is timed over 10 periods, so
# placement gains nothing from buffering it here; repair builds its tree in
# the next step, which frees the net again.

source $::env(TOP_FLOW)/fanout_limit.tcl
source $::env(TOP_FLOW)/clocked_hold.tcl

hold_clocked_sizes
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
