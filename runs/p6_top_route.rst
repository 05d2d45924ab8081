Run p6: rast_top clock tree and global route
============================================

The placed top of run p6 (timing-driven placement, placeholder tile of
143.136 um), on four cores (``FLOW_CPUS=8-11``). Clock step as committed in
2686bc4, global route as committed in e3da676.

How the clock step was run: ``scripts/top_flow.sh cts`` built the tree and
saved it (``4_1_cts_tree.odb``, first line of the post-tree hook); that run
was stopped in the hold repair's legalization, which the flow no longer
runs. The step was then finished in one session on the saved tree:
``load_design 4_1_cts_tree.odb 3_place.sdc``, ``source`` of
``flow/top/cts_pre.tcl`` and ``flow/top/cts_post.tcl``, then the stock
step's writes of ``4_1_cts.odb`` and ``4_cts.sdc``. That is the committed
step from the point where the hook starts; it saved 11 minutes of tree
building.

Clock tree
----------

=================================  ==========================================
Figure                             Value
=================================  ==========================================
tree                               stock builder, LVT BUFx4/x8/x12f, clock
                                   wires estimated on M5; 327 latency-balance
                                   delay buffers of its own
top register mean latency, slow    1,136.5 ps (late arrival, 5% derates)
tile insertion (placeholder view)  100 ps slow, 55 ps fast, from the clock
                                   pin's clock tree path arcs
tile clock offset after balance    40.2 ps worst (u_tile_r3c0) against the
                                   top's mean register latency, before
                                   legalization; limit 50 ps
balance moves                      3 passes: 7 late gates moved up the tree,
                                   34 delay buffers (BUFx2 LVT) in front of
                                   early gates
falling-edge hop, all 16 tiles     225 inputs from falling-edge registers and
                                   19 tied a tile; margin +263.4 ps slow and
                                   +305.9 ps fast at the least (u_tile_r3c0),
                                   after legalization
scan chains                        20 traced after the tree; 64 lock-up
                                   latches, each on its launching clock
timing repair                      none (see below)
=================================  ==========================================

The legalization after the balance moved arrivals: u_tile_r3c0's capture
latency went from 1,176.7 to 1,274.4 ps. The offsets as routed are in the
global-route report (``5_tile_clocks.txt``).

Repair after the tree, tried and taken out:

- Setup repair ran 10 minutes and 2,250 moves and took the worst slack
  only from -1,023.1 to -997.7 ps, at ``u_rst/port_rst_n``, and the
  endpoints' total from -319.5 to -302.4 ns over 3,710 failing endpoints.
  With the tree built the rst_n input delay counts from the mean
  arrival (1,136 ps) while its 943 ps bound ignores the capture latency. The
  scan ports' functional budgets fail the same way on paths that cross the
  block.
- Hold repair met hold on 5,129 endpoints (-202.2 ps worst, TNS -120.2 ns,
  all on scan-in pins between clock branches) with 12,961 buffers in 163 s,
  to +10.0 ps with the 10 ps margin. Legalizing them had not ended after 20
  minutes (the crossings were full).

Global route
------------

The global route is not clean, so detailed route and GDS were not run.

The stage as committed (``scripts/top_flow.sh grt``, 30 overflow iterations)
was stopped after 12 iterations and 21 minutes with overflow left. A second
run with 5 iterations a round and ``-allow_congestion`` on the command line
(``GLOBAL_ROUTE_ARGS``) went on disabling the clock nets' non-default rules
one round after another (GRT-0273) and had not ended 20 minutes in; it is
named in the report, not here. The figures and the map below are from one
global route of ``4_cts.odb`` with no overflow iterations, in a session of
its own (``global_route -allow_congestion -verbose -congestion_iterations
0``, then ``flow/top/congestion_image.tcl``), 21 s of routing:

=======  ===========  ==========  ======  =================================
Layer    Resource     Demand      Usage   Overflow (max H / max V / total)
=======  ===========  ==========  ======  =================================
M2       4,964,509    359,547     7.24%   12 / 2 / 1,637
M3       6,293,116    790,447     12.56%  1 / 30 / 12,506
M4       4,813,998    326,837     6.79%   12 / 1 / 1,590
M5       4,649,310    422,965     9.10%   2 / 13 / 61,811
M6       6,120,010    235,759     3.85%   10 / 1 / 2,041
M7       8,905,412    747,182     8.39%   1 / 11 / 64,888
total    35,746,355   2,882,737   8.06%   38 / 58 / 144,473
=======  ===========  ==========  ======  =================================

Where the overflow lies (11,917 congested cells of the router's grid in its
report, summed by place):

====================================  ======  ==========
Place                                 Cells   Overflow
====================================  ======  ==========
vertical, over the tiles              9,339   31,229
horizontal, in the row crossings      485     14,015
vertical, in the vertical channels    597     3,743
horizontal, over the tiles            936     1,904
horizontal, in the vertical channels  297     1,079
the south strip                       200     774
====================================  ======  ==========

Before the tree the same route with 5 iterations left 203 (run p6 placed
database, scratch session). Reading (DR-13): most overflow is vertical and
over the tiles, whose obstructions block M1 to M5, so that M7, less its
supply straps, carries the columns' buses and chains between the strip and
the crossings; the tile-edge channels (the dark bands at each tile's west
edge in rows 1 and 2, where the broadcast climbs to crossings 1 and 2) and
the crossings' fences are the hot spots. The tree's double-spacing rules add
to it. The map is ``runs/pictures/top_congestion_r1.png`` (all layers; over
a tile the blocked M1 to M5 show as full).

Open: a route that ends clean. Candidates, not tried: the clock rule only
on the trunks, M5 straps of the strip and channels taken off the tile
columns' vertical tracks, wider vertical channels where the broadcast
climbs (the outline allows 10 um), the top's M7 straps at a wider pitch
over the tiles (DR-12 needs only M6 at 21.6 um).

Stage times
-----------

=============================  ==========  ==================================
Stage                          Minutes     Note
=============================  ==========  ==================================
tree and its legalization      about 11    builder 24 s; legalization with
                                           82 um reach the rest
balance, checks, writes        2.5         resumed session
setup repair (stopped)         10          no gain
hold repair                    2.7         then 20 minutes of legalization,
                                           stopped
global route, stage            21+         30-iteration default; stopped
                                           with overflow after 12
global route, one pass         0.35        routing only, no iterations
=============================  ==========  ==================================
