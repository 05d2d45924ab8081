Run tp4: the crossings' channel intersections at global route
=============================================================

rast_top of 16e5103 with the tile's placeholder abstract (``TILE_SIDE=144.72``,
four threads, cores 8-11) in a build folder that started empty: synthesis,
floorplan, placement and the tree (``scripts/top_flow.sh cts``), then the
global route stage of 4094bfe, whose only change is the repeater move in
``flow/top/grt_pre.tcl``. The run was to find why the route overflows at
crossing 1's channel intersections (runs tp2 and p21) and to repair it.
Scratch global routes on the run's own placement (``3_place.odb``, the flow's
hook and route settings, no tree) judged the causes and the repairs first.

Cause
-----

The crossings are fenced from end to end (broadcast, beat copy, merge, credit
and gate fences), so during placement the only free rows near a long top net's
Steiner points are the column channels beside the tiles. Timing repair
therefore puts the repeaters of the broadcast's hops there. Stage 0's beat
(crossing 0) into stage 1 (crossing 2), 221 bits a column over two tile
pitches, got 701 to 771 repeaters a column, 566 to 623 of them in the channel
west of the column beside rows 0 and 1. Stage 1's beat into beat copy 0 got
more beside row 1. Both buses then ran down the channel and through its
intersection with crossing 1, where copy 0 sits in its fence and sends 442
wires into the same channel to the ``in_data`` pins of rows 0 and 1. Crossing 3,
which holds copy 1 but no passing bus, stayed nearly clear (4 gcells in tp2).

The scratch route of the placement ended, as tp2 had, with congestion at
crossing 1: 546 overflow in 291 gcells, 539 of it in 284 gcells of the three
50 um squares round the channel intersections (x about 162, 317 and 471 um,
y about 350 um), 414 vertical and 125 horizontal. Counted over the nets that
cross those overflowed gcells:

=========================================  =========================
Nets (origin through repeaters to loads)   Net crossings of the
                                           overflowed gcells
=========================================  =========================
stage 0 beat into stage 1                  1,551
stage 1 beat into beat copy 0              961
beat copy 0 into the tiles of rows 0, 1    665
``scan_en`` into crossing 1's merge stage  131
=========================================  =========================

Fix
---

``grt_pre.tcl`` moved only single buffers between stage fences to their
driver. It now follows every repeater chain (buffers, inverters, delay cells)
that stands beside a tile back to its origin and forward to its loads, and
when both are cells of the broadcast, merge, beat copy or credit fences it
moves the repeater to the nearest crossing, 20 um clear of the column channel
on the side of the hop's ends. The legalizer after it spreads them (the fences
are gone by then), and the hops run over the tiles on M6 and M7, which the
tiles leave free. The tree stage's database gave 4,680 such repeaters. The
floorplan, the fences, the beat copies and the placement are unchanged.

Two narrower rules were routed on the same placement and left overflow:
moving each repeater to the crossing nearer its driver put stage 1's hops to
both copies into crossing 2 (759 overflow after five rounds, there, stopped),
and moving only the chains that span two crossings (stage 0 into stage 1)
left 45 (M2 7, M3 2, M4 6, M5 11, M6 10, M7 9) at crossing 1.

Results
-------

=====  ===================  ==============================  ==============================
Layer  overflow, scratch    overflow after the tree,        demand (%), scratch before
       route, old hook      tp2 (old hook) / tp4 (new)      to after / tp4
=====  ===================  ==============================  ==============================
M2     15                   18 / 0                          8.85 to 8.59 / 9.21
M3     172                  143 / 0                         16.42 to 14.06 / 14.45
M4     16                   39 / 0                          7.72 to 7.98 / 9.16
M5     142                  177 / 0                         10.12 to 8.64 / 9.04
M6     98                   129 / 0                         3.76 to 3.63 / 4.20
M7     103                  91 / 0                          7.34 to 9.78 / 9.92
total  546 (291 gcells)     597 / 0                         8.98 to 8.96 / 9.46
=====  ===================  ==============================  ==============================

The scratch route with the new hook also ended at 0. In the flow's stage the
rounds went from 492 overflow after five to 169 after ten and 14 after fifteen,
and the route ended clean after 24.5 min::

  [INFO GRT-0096] Final congestion report:
  Total         36109919       3415588            9.46%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2099705 um

The demand moved from M3 and M5, the channel's vertical layers, to M7 over the
tiles. Where stage 0's bus crossed the channels beside row 1 (y = 362 um), its
wires there fell from 415 to 142 and stage 1's into copy 0 from 269 to 196.

.. image:: pictures/top_congestion_tp4.png

The picture is the route's heat map as ``flow/top/congestion_image.tcl`` draws
it, scaled to 700 pixels and 128 colours; runs/pictures/top_congestion_p21.png
is the same view of p21.

Timing at global route, on the placeholder
------------------------------------------

These figures are the stage's route before its repair, read by
``report_grt.tcl``. The placeholder's views give the tile no clock insertion,
so the broadcast's leads and the tiles' balance are not the real top's, and
the figures judge nothing about the real tile's top.

=======================================  ================================
Figure                                   tp4
=======================================  ================================
placement, after three repair rounds     -83.0 ps (TNS -0.54 ns), as tp3
tree, after repair and legalization      -44.4 ps; hold -45.5 ps at FF
global route, worst setup at SS          -416.1 ps, TNS -86.4 ns
global route, worst hold at FF           -64.6 ps
falling-edge hop margin (clock only)     +318.3 ps least, no tile at zero
=======================================  ================================

The same tree was routed in scratch sessions with the old hook and with the
rule that moves only the chains over two crossings (the flow's hook and route
settings, timing on the route before any repair):

=======================================  ========  ============  =========  ========
Hook on tp4's tree                       Overflow  Setup at SS   TNS (ns)   Hold FF
=======================================  ========  ============  =========  ========
old, single buffers to the driver        607       -485.8 ps     -52.4      -51.4 ps
every chain between stages (4094bfe)     0         -416.1 ps     -86.4      -64.6 ps
chains over two crossings only           89        -278.5 ps     -35.5      -58.0 ps
=======================================  ========  ============  =========  ========

The old hook's overflow by layer (M2 11, M3 137, M4 32, M5 175, M6 148, M7 104)
is much as tp2's. With every hook the worst paths are stage 1's hops into beat
copy 0. With the new hook the move leaves a whole tile pitch of wire on one
side of a moved repeater, which costs total slack against the narrower rule
(a timing session on the route, cell origins in um, arrivals at SS)::

  u_bcast/u_col0_stage1/_375_/Y   (13.3, 503.0)  INVx2   1127.4 ps
  place26862/A                    (36.7, 506.2)  BUFx3   1425.9 ps
  u_col0_stage2/g_falling.g_beat_copy[0].beat_q[108]/D   1724.1 ps  slack -416.1 ps

  u_bcast/u_col3_stage1/_316_/Y   (490.5, 508.7) INVx2   1258.3 ps
  place24327/A                    (492.3, 352.1) BUFx5   1514.0 ps
  u_col3_stage2/g_falling.g_beat_copy[0].beat_q[167]/D   1695.6 ps  slack -277.7 ps

The stage's repair on the routes (``TOP_GRT_REPAIR``) had worked through
13,000 of about 56,000 nets in 43 minutes, with 847 buffers added, and was
stopped. The flow then wrote the report and picture of the route before the
repair, and the stage is recorded as failed.

Reach of the hops
-----------------

``hop_reach`` passes on the placement and on the global route (the hook moves
no register): 0 of 3,600 tile inputs beyond 164.7 um, worst 160.7 um
(``u_tile_r0c1/in_data[3]`` from beat copy 0 of column 1), 304 tied.

Stage times
-----------

Synthesis 1.2 min, floorplan 1.4, placement 35.8, tree 21.9 and its report
0.6, global route 24.5 to the route, then 43 min of repair until it was
stopped, and the report 3.5.

Open
----

- Stage 1's hops into the beat copies: their repeaters need a place that
  neither crowds crossing 1's intersections nor leaves a pitch of wire
  unbuffered (the narrower rule's timing with the new rule's capacity), and
  the repair on the routes, which is too slow to finish in the stage as it
  runs now.
- The real tile's views (run p21's configuration) with the new hook.
- Detailed route, extraction and sign-off were not run.
