# fanout limit of the placement sessions, not the SDC's. scan_en reaches
# 13,640 scan-enable pins from one port buffer, and without a limit the
# resizer buffered it as one Steiner tree (repair of the placed top in run p6
# had reached 25,000 of 35,025 nets after 16 minutes, slowest on that net).
# With the limit it splits the loads into local clusters first, each under a
# buffer of its own. 20 is the clock tree's default sink cluster size.
set_max_fanout 20 [current_design]
