Run p6: rast_top to detailed placement at the 143.1 um tile
===========================================================

The top on the head RTL (retimed ingress and queue) with the placeholder tile
view at 143.136 um (``TILE_SIDE=143.1``), by ``scripts/top_flow.sh place``
then ``report`` on two cores each (``FLOW_CPUS=8-9`` and ``10-11``), flow as
committed in 0480074 with ``GPL_TIMING_DRIVEN = 1`` on the command line
(variant ``td``), which the next commit makes the default. The placed
database of that variant is the one the clock tree reads. The same flow with
``GPL_TIMING_DRIVEN = 0`` is given for comparison.

Result
------

=================================  ===================  =====================
Figure (um where a size)           p6, timing-driven    p6, not timing-driven
=================================  ===================  =====================
die                                626.832 x 813.780    same
core                               622.512 x 809.460    same
                                   (1.3003)
channels                           9.984 um             same
south strip                        196.944 um           same
synthesized cells                  33,355 (+ 16 tiles)  same
standard cells after placement     44,470               43,856
taps                               33,468               33,468
Vt mix (cells)                     RVT 63.8%, LVT       RVT 55.3%, LVT
                                   36.2%, SLVT 0%       44.7%, SLVT 0%
standard-cell area                 9,184 um2            9,624 um2
utilization                        66.9% of the core,   67.0%, 5.5%
                                   5.2% outside tiles
worst setup slack, slow            -839.8 ps            -1144.8 ps
total negative slack, slow         -23.8 ns             -294.7 ns
worst hold slack, slow / fast      +27.6 / +9.6 ps      +27.1 / +9.4 ps
                                   (ideal clocks)
scan chains                        20; see Scan         same
pin order                          568 pins, checked    same
                                   on the placed
                                   layout: pass
=================================  ===================  =====================

The overflow estimate of the report's global route is not given: the report
ran it without ``-verbose``, so it printed no table (fixed for later runs),
and the timing-driven variant's estimate was stopped after 20 of its 50
overflow iterations. The global route after the clock tree is the figure
(the record "Run p6: rast_top clock tree and global route").

Worst paths, slow corner, timing-driven::

  slack (ps)  startpoint                   endpoint
  -839.8      scan_in[16]                  u_bcast/u_col0_stage2/beat_out[168] (falling)
  -758.3      scan_in[19]                  u_bcast/u_col3_stage2/beat_out[127] (falling)
  -751.6      scan_in[17]                  u_bcast/u_col1_stage2/beat_out[59] (falling)
  -674.9      u_tile_r3c3                  scan_out[12]
  -662.5      u_tile_r3c3                  scan_out[13]
  -619.6      u_tile_r3c3                  scan_out[14]
  -598.0      u_tile_r3c3                  scan_out[15]
  -592.5      u_tile_r3c2                  scan_out[8]
  -580.4      u_tile_r3c2                  scan_out[9]
  -537.9      u_tile_r3c2                  scan_out[10]

Not timing-driven, the ten worst run from ``u_bind/tile_ok[11]`` through the
issue decision and the queue's pop to ``u_queue/control_q[*][*]`` (-1144.8 to
-1043.7 ps): 12 cells and about 400 um of wire across the south strip in one
cycle.

Stage times
-----------

=========================  ==========  =====================================
Stage                      Time        Note
=========================  ==========  =====================================
synthesis                  0:46        yosys, 1 core
floorplan (4 steps)        1:14
global placement           13:49       timing-driven, 2 threads (5:28 not
                                       timing-driven)
repair after placement     1:57        repair_design 38 s (69 s not
                                       timing-driven)
detailed placement         5:16        legalizer reach 82 um
report                     about 8     mostly its global route
=========================  ==========  =====================================

Causes found and fixed
----------------------

- Repair after placement stalled. Without a fanout limit the resizer buffered
  scan_en (13,640 scan-enable pins from one port buffer) as one Steiner tree;
  then each flop it resized made it estimate the unbuffered ``clk`` net (2,267
  pins) again and retime every register on it. The first attempt had reached
  25,000 of 35,025 nets after 16 minutes, with 9 minutes on the last 1,000.
  A fanout limit of 20 in the placement sessions and the kit's clocked cells
  barred as resize targets until the tree took repair_design to 69 s.
- Timing-driven placement stopped with RSZ-2008 in its rebuffering of the
  scan_en port buffer. Rebuffering strips a net's buffers and rebuilds it; on
  scan_en's bare tree no option stayed within the fanout limit at a junction.
  scan_en is timed over 10 periods, so the hook before global placement holds
  that net from the resizer, and the repair step frees it and builds its tree
  by cluster. Both passes of timing-driven placement then completed.
- Make ran the outline script at every recipe, since DIE_AREA and CORE_AREA
  were recursive ``$(shell)`` variables: synthesis had not started after 5
  minutes. Simply expanded, synthesis took 46 s.
- The legalizer's reach (-max_displacement) now comes from the tile size:
  half a tile and a channel, 82 um at 143.1 um.

Scan
----

Stitched after global placement (``flow/top/place_post.tcl``), traced again
by the checker: 20 chains, 64 lock-up latches (DLLx1_ASAP7_75t_R).

=========================  ===============================================
Chains                     Length
=========================  ===============================================
0 to 15 (tiles)            4 tile chains each (tile chain k of rows 0 to 3
                           in one column), 4 lock-up latches; the length is
                           the sum of the tile's chain k, from the tile's
                           own chain record (the placeholder has none)
16, 17, 18, 19 (top)       3,405, 3,405, 3,405, 3,406 flops (13,621), falling
                           edge first, no latch
=========================  ===============================================

The checker was seen to fail on bad inputs (the database after global
placement, edited in a scratch session): with chain 5's second latch fed
from tile chain 2 it stopped with ``FLW-0851 chain 5: net tile_scan_out[5]
leads to 0 chain steps``; with one top flop's SI left open, ``FLW-0851
chain 16: net u_bcast/stage_beat[2578] leads to 0 chain steps``.

Diagnosis
---------

The worst paths are scan paths timed at the functional period, since the
flow leaves scan_en free: the port to the first flop of a top chain, which is
a falling-edge flop of the broadcast's last stage at the middle crossing
(half a period after a 470 ps input budget), and a top-row tile's scan_out
to its port across the whole block height. They are shift paths, at 10 ns in
sign-off's shift mode. Their functional-period budgets in the constraints
are an open item; a functional worst path of the issue decision shows only
without timing-driven placement, which spreads the strip's logic less.

Not checked
-----------

IR drop, shift-mode timing in the flow, the flush test. Picture:
``runs/pictures/top_place_r2.png``.
