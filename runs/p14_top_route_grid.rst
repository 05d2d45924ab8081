Run p14: rast_top global route without overflow, and the top's grid at the crossings
=====================================================================================

Both tries start from run p12's tree database (main 2f98e2b, tile views of
run t11) with the grid rebuilt from the committed ``flow/top/pdn.tcl``
before the route (``TOP_GRT_REGRID=1``), by ``scripts/top_flow.sh grt`` and
``scripts/top_flow.sh ir`` on one core (``FLOW_CPUS=12``). Placement and
the tree were not run again.

=======  ==========  ==============================================================
Try      Commit      Flow
=======  ==========  ==============================================================
p14a     ee65dae     hop buffers to their drivers, cells spread, an M6 pair on every
                     crossing, 10 overflow rounds
p14b     c07e4c9     p14a with M6 at 10.8 um, 20 rounds, supply pins of added cells
                     connected
=======  ==========  ==============================================================

Global route
------------

The overflow of p12g sat in two places. Of its 979, 686 were on the
horizontal layers (M2, M4 and M6), most at the channel ends of the
crossings and worst at crossing 2 of column 2 (x 459 to 465 um, y 490 to
518 um). There the merge stages' tile buffers packed to about 64% next to
the tile's coverage pins, and the router took their local nets over the tile
edges on M6. The nets named in the router's congestion report there were
the stage's own (``u_merge_c2/u_stage_r2/u_tile_buffer/...``), its gated
clock leaves and repair buffers. Most of the 293 on the vertical layers (M3,
M5 and M7) lay in the 10 um channels, on the broadcast and merge hops
between crossings. Timing repair had put 1,921 buffers between two stages
in the channel rows beside the tiles, the only rows near a hop's midpoint,
so each hop ran up the channel instead of over the tile on M7.

Before the route (``flow/top/grt_pre.tcl``), each such buffer goes to the
stage that drives it, and every cell is spread along its row by two sites
of padding and a legalization (max displacement 7.0 um, HPWL +1%). The
fences are taken off first, because the legalizer with padding and groups
stops in its padding check::

  Signal 11 received
   2# odb::dbInst::getMaster() const
   4# dpl::PlacementDRC::checkPadding(...)
  10# dpl::Opendp::placeGroups2()

p14a left 24 overflow, one unit each at the corners of crossing 1 and the
channels and in the top rows of crossing 2, and its rounds were still
converging (120 at round 5, 20 at round 10 in the router's reports). p14b
gives the rounds 20::

  [INFO FLW-0894] grt_pre: 1921 column hop buffers moved to their drivers' crossings
  Total         36249461       2955674            8.15%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1818632 um

=======  ==========  ==========  ==========  ==========
Layer    p12g        p14a        p14b        p14b usage
=======  ==========  ==========  ==========  ==========
M2       111         0           0           7.70%
M3       117         4           0           14.61%
M4       241         12          0           6.98%
M5       103         1           0           9.47%
M6       334         3           0           3.28%
M7       73          4           0           6.95%
total    979         24          0           8.15%
=======  ==========  ==========  ==========  ==========

==========================================  ============  ============  ============
Figure (global-route parasitics)            p12g          p14a          p14b
==========================================  ============  ============  ============
wire length                                 1,926,123 um  1,822,862 um  1,818,632 um
router run time                             12 min (4     20 min (1     22 min (1,
                                            cores)        core)         shared core)
worst setup slack, SS                       -722.5 ps     -752.2 ps     -722.8 ps
total negative setup slack, SS              -278.5 ns     -209.0 ns     -167.5 ns
worst hold slack, FF                        -201.0 ps     -188.1 ps     -199.4 ps
worst tile offset                           82.0 ps       72.7 ps       52.4 ps
least falling-edge hop margin, SS           +140.3 ps     +101.9 ps     +99.7 ps
==========================================  ============  ============  ============

The worst setup path is the same in all three, ``u_merge_c3/u_stage_r2/
out_valid`` to ``u_merge_c3/u_stage_r1/g_north.u_north_buffer/count[2]``,
and then the broadcast's stage 1 to stage 2 of column 3 (-347.8 ps in p14b,
-330.3 ps in p12g). The worst hold endpoints at FF are ingress input
registers (``tri_data`` to ``u_ingress/pin_data_q``). The 20 scan chains
trace on p14b's netlist. The map is ``runs/pictures/top_congestion_p14b.png``;
the tiles show as full because they block M1 to M5.

Power grid and static drop
--------------------------

Analysis by ``flow/top/ir_top.tcl`` at the typical corner and 0.7 V, fed
from the 58 M9 pin shapes of each rail, on the global-route parasitics
(p12: placement parasitics), with the default switching activity of the
flow session and each tile drawing run t11's 11.13 mW. ``scripts/ir_sum.py``
adds the tile's own worst drop from t11's sign-off (VDD 1.33 mV, VSS
1.28 mV) to the top's drop at each tile.

Two faults were found in the grid of p12's floorplan. The 21.6 um M6 pitch
missed the rows of crossings 0 and 3 on the 144.18 um tile, and there the
VSS M5 straps met the M6 strap edge to edge without a via (135 of these in
the floorplan log)::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (13.2000, 653.0040) - (13.3200, 653.0040) on VSS

so the top's own cells of crossing 3 dropped 6.92% on VSS. And 21,432
cells added by placement repair and the tree had their supply pins on no
net, so the first analysis of p12 left them out. ``flow/top/pdn.tcl`` now
centres an M6 pair on every crossing at the tile pitch, and M6 crosses the
tiles every 10.8 um. Scaling layer resistances on p12 put 3.1 of the
15.6 mV at the worst tile in the vias into the tile's straps and M6, and
0.2 mV in M7 to M9.

=====================================  ==============  ==============  ==============
Figure (typical, 0.7 V)                p12             p14a            p14b
=====================================  ==============  ==============  ==============
grid                                   M6 21.6 um      crossing pairs  crossing pairs,
                                                                       M6 10.8 um
PSM total power                        257 mW          257 mW          257 mW
top's own cells, VDD                   6.17%           4.48%           3.32%
top's own cells, VSS                   7.40%           not run         3.47%
top at the worst tile, VDD / VSS       2.23 / 2.33%    2.23% / n/r     1.29 / 1.37%
summed at the worst tile, VDD / VSS    2.42 / 2.51%    n/r             1.48 / 1.55%
=====================================  ==============  ==============  ==============

The p12 column is the analysis with the added cells connected. The first,
without them, gave 2.22% VDD (at a tile) and 6.92% VSS (crossing 3). Lines that
decided it, p14b::

  VDD worst: top at a tile 1.29% (planned share 2.0%), summed 1.48% (limit 3.0%); the top's own cells 3.32% at wire38110
  VSS worst: top at a tile 1.37% (planned share 2.0%), summed 1.55% (limit 3.0%); the top's own cells 3.47% at wire38110
  ir_sum: pass

The summed drop at every tile is within 3% on both rails, and the top's
share within its 2%. The crossing pairs took crossing 3's VSS from 51.8 mV to
9.5 mV. The top's own cells still miss 3% at one corner, in channel 2 just
below crossing 1 (x 312 to 320 um, y 342 to 345 um), on about ten nodes of
each rail. In p12 and p14a the worst nodes there were upper clock-tree
buffers (``clkbuf_4_1_0_clk``, ``clkbuf_5_18_0_clk``, ``clkbuf_5_21_0_clk``)
and the merge stage's gated-clock buffers, in p14b a wire buffer beside
them (``wire38110``). Their rows reach the channel's one strap of each rail
over 3 to 4 um of M1 and M2 rail. The same corner was
the worst of p12 (6.17%) and p14a. Moving those buffers apart along the
crossing, or a second strap of each rail in the channels, is the next
change; neither was run.

What failed or was not checked
------------------------------

- The top's drop in this record comes from the flow's analysis, not from
  sign-off's ir check, which needs the final database and the workload's
  activity. The tile's own drop is that of t11's sign-off, which fed the
  tile over the whole length of its M5 straps rather than at the top's M6
  crossings.
- The analysis treats each tile as one load node with run t11's power.
- The fences are gone from p14's database. Cells moved by at most 7.0 um,
  but a later legalization would not keep them in their crossings.
- Neither try was routed in detail, so the spacing violations of p8 at the
  tile edges are not yet checked against this route.
- Placement and the tree were not run with the new grid. A rebuild from the
  floorplan would place against it and set ``TOP_GRT_REGRID`` to 0.
- p14a's VSS analysis was stopped to free the core.
