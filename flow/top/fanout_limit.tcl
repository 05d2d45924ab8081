# The placement sessions' fanout limit, not the SDC's (sourced by the
# placement hooks). scan_en reaches 13,640 scan-enable pins over the whole
# block from one port buffer. Without a limit the resizer buffered that net as
# one Steiner tree: repair of the placed top (run p6) had reached 25,000 of
# 35,025 nets after 16 minutes, slowest on that net. With a limit it first
# splits the loads into local clusters, each under a buffer of its own.

# a buffer's load stays within one placement cluster, as the clock tree's
# default sink clusters of 20
set_max_fanout 20 [current_design]
