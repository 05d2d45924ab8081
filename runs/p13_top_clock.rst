Run p13: rast_top clock distribution drawn from the outline
===========================================================

The top at main's RTL (43467e0) on the placed database of run p12 (tile
views of run t11, 144.18 um tile), copied from p12's build and run through
the tree stage alone by ``scripts/top_flow.sh cts-adopt`` at 9f0598e, on
four cores (``FLOW_CPUS=8-11``), build ``/var/cache/hunstanton/topclock``.
The stage took 13 min 38 s and 2.8 GB at most. Run p13b repeated it at
04f8543, with the trunk's settings moved to ``flow/top/config.mk`` and one
delay chain procedure shared by the tile branch, the tile balance and the
leaf matching, and wrote a ``4_cts.odb`` identical to p13's byte for byte.

Structure
---------

The clock enters at the clk pin (288.6 um, south edge) and runs up the
column channel between columns 1 and 2 to the centre of the four
crossings. There two copies of one grid split off. Each is a ladder in
that channel, split at the middle of its span down to the four crossings,
then an H along each crossing down to the four tile slots (the x of each
tile's clock pin), so that every slot is the same number of buffers and
the same wire from the split. All positions come from
``flow/top/outline.py``, so the grid follows the tile's outline.

The tile clock gates hang on the leaves of one copy. The other copy ends
in taps: the top's own gates and free leaf buffers (up to 40 ungated
registers within 50 um) are grouped by slot, the south strip going with
crossing 0, and each group of up to 8 leaves gets a tap at its centroid,
at most four taps a slot. The tree builder is then given the leaf nets
only (``-clk_nets``), so it builds the local trees and nothing above them.

===================================  ===========================================
Level                                Cells (p13)
===================================  ===========================================
trunk, pin to the crossings' centre  8 BUFx12f
register grid / tile gates' grid     46 / 46 BUFx12f
taps                                 56 BUFx12f (55 left, see below)
leaves                               216 gates (ICGx1), 144 free leaves (BUFx4)
local trees (tree builder)           1,974 buffers, 409 dummy loads
leaf matching                        1,645 BUFx2 on the leaves, 8 on 3
                                     registers trimmed on their own
register grid behind the split       8 BUFx2 (tile alignment)
===================================  ===========================================

After the tree, leaves later than the median by more than 20 ps move up
their branch, at most three grid nets, to a net early enough; the target
is then the latency that 95% of the leaves reach, and each earlier leaf
gets a chain of delay cells, corrected over three passes. The tile branch
balance (``tile_branch.tcl``, ``tile_clocks.tcl``) then delays the register
grid where the two grids split, so that each tile's registers (clock pin
plus the view's 349.6 ps) meet the top's register mean.

Cause and fix
-------------

The crossing fences kept the tree's own buffers out. The legalizer keeps
a cell outside a group out of every fence, inclusive or not, so a buffer
put in an empty part of crossing 1 moved 73 um along it to the next
column channel. In the first try of this trunk the taps of crossings 1
to 3 all landed in the column channels and arrived 647 to 712 ps, with
their leaves 640 to 810 ps. New cells of the stage that stand in a fence
now join its group before each legalization (``cts_pre.tcl``). The taps
then arrive within 7 ps of each other. The same rule applied to the tree
builder's buffers in the crossings in p11 and p12; how far they moved
there was not measured.

A single tap over a whole slot of the strip drove 21 leaves at 92 ps of
slew, and its leaves came 60 to 100 ps after the rest. Taps now take at
most eight leaves, and a slot at most four taps.

What is left is the depth below each leaf. With free leaves of one gate's
size, 282 of the 360 leaves fell within 40 ps (760 to 800 ps before
matching). The gates of 220 to 235 registers (broadcast stages 0 and 1,
the queue FIFO and the ingress) came 50 to 190 ps later, the worst being
``u_ingress/_5658_``, whose registers reach from the ingress down to the
south pins. Upsizing those gates to ICGx4 gained nothing in a scratch
session; moving them up the grid did, at the cost of longer wires.

Results
-------

Slow corner, placement parasitics, clock wires on M5 as the flow
estimates them (``4_top_clock.txt`` from ``flow/top/report_clock.tcl``;
``4_cts_repair.txt``). p12's spread figures come from the same report run
on p12's ``4_cts.odb``.

=====================================  =============  =============  =============
Figure                                 p11g           p12            p13
=====================================  =============  =============  =============
all top registers, SS                  unit means     701.0 to       1,013.9 to
                                       989 to 1,387   1,284.4 ps     1,057.3 ps
                                       (p11c)         (583.4)        (43.4)
registers on port paths, SS (503)      n/r            293.5 ps       33.2 ps
worst tile offset                      23.2 ps        23.7 ps        14.8 ps
clock pin slew at TT, worst            n/r            386.5 ps,      41.9 ps,
                                                      7 over 60 ps   none over
falling-edge hop, least margin         +244.7 ps      +97.8 ps       +395.6 ps
setup before repair                    n/r            -1,085.2 ps    -1,079.8 ps
setup after setup repair               -251.6 ps      -218.7 ps      -143.9 ps
after hold repair and legalization,    -251.2 /       -455.6 /       -144.6 /
setup / hold at FF                     -175.6 ps      -180.1 ps      +9.7 ps
setup TNS after legalization           -102.7 ns      -106.6 ns      -330.1 ns
hold buffers                           4,066 (cap)    4,129 (cap)    1,862
=====================================  =============  =============  =============

The lock-up latches on the tile gates (48 on the top's chains) are clocked
with the tiles, at 666.8 to 669.4 ps, and are left out of the register
figures.

The flow's own lines::

   [INFO FLW-0961] clock_trunk: 8 trunk, 46 tile and 46 register grid buffers, 56 taps, 360 leaf nets for the tree builder
   [INFO FLW-0962] clock_trunk: leaf means 859.7 to 885.2 ps, 59 late leaves moved up, 1645 match cells
   [INFO FLW-0953] tile_branch: tiles +146.9 to +150.5 ps against the top's registers, 8 delay buffers at the root
   [INFO FLW-0867] tile_clocks: worst tile offset 15.1 ps against the top's registers, 0 delay buffers
   [INFO RSZ-0046] Found 1481 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1862 hold buffers.

and the matching (``4_clock_leaves.txt``)::

   before: 360 leaves, means 706.1 to 961.6 ps, median 771.8 ps
   59 late leaves moved up: means 706.1 to 895.4 ps; target 870.2 ps (95% of the leaves)
   pass 1: 1535 cells added, 0 taken out; means 842.4 to 889.2 ps, step 19.0 ps
   pass 2: 114 cells added, 8 taken out; means 856.0 to 885.3 ps, step 18.6 ps
   pass 3: 6 cells added, 2 taken out; means 859.7 to 885.2 ps, step 15.0 ps

The worst setup paths after repair are all the broadcast's last stage
(falling edge) into tile inputs two tile pitches away, for example
``u_bcast/u_col0_stage2/beat_out[209]`` to ``u_tile_r0c0/in_data[209]`` at
-144.6 ps; the twenty worst lie between -139.3 and -144.6 ps. These paths
have half a period, and the hop's hold margin of +395.6 ps is their other
side. The larger TNS comes from these tile inputs; 3,606 endpoints failed
before repair, but their split by kind was not counted.

Picture: ``runs/pictures/top_clock_p13.png`` (trunk and register grid red,
tile gates' grid blue, taps green, leaves grey; lines run from driver to
load). The long red lines are leaves moved up onto grid nets.

Global route of p13 (p13g)
--------------------------

The project's step (``scripts/top_flow.sh grt``, 10 overflow rounds) on
p13's database, at 12ea225 (the flow as at 9f0598e). It ends with no
overflow on any layer (979 in p12g). On global-route parasitics, from
``5_top_grt_summary.txt``, ``5_tile_clocks.txt``, ``5_tile_hops.txt`` and
``flow/top/report_clock.tcl`` run in a scratch session with
``estimate_parasitics -global_routing`` on ``5_1_grt.odb``:

=====================================  =============  =============
Figure (global-route parasitics)       p12g           p13g
=====================================  =============  =============
overflow                               979            0
all top registers, SS                  n/r            1,016.4 to
                                                      1,103.9 ps (87.4)
registers on port paths, SS            n/r            81.7 ps
worst tile offset                      82.0 ps        43.1 ps
clock pin slew at TT, worst            n/r            77.4 ps, 4 over
falling-edge hop, least margin         +140.3 ps      +393.8 ps
worst setup, SS                        -722.5 ps      -301.6 ps
worst hold, FF                         -201.0 ps      -15.1 ps
setup TNS, SS                          -278.5 ns      -508.2 ns
=====================================  =============  =============

The registers' 5th to 95th percentiles lie 40.5 ps apart; the ends are
channel output registers, ``u_merge_c2/u_chan_out`` early (1,016.4 ps) and
``u_merge_c0/u_chan_out`` late (1,098.2 ps), leaves whose wires the
matching balanced by delay cells on the M5 estimate. The worst setup path
is ``u_bind/tile_enable[12]`` to the enable of tile r3c0's clock gate
(-301.6 ps): the tile gates lead the top's registers by the tile's
insertion, and their enables come from top registers. Then come the last
stage's paths into the tiles (-265.5 ps). Congestion map:
``runs/pictures/top_congestion_p13g.png``.

What failed or was not checked
------------------------------

- The project's clock check (``scripts/checks/clock_tree.tcl`` on
  ``4_cts.odb``, t11's slow view) fails: registers 1,174.4 to 1,316.5 ps
  (skew 142.1 ps), worst tile offset 118.2 ps against its limit of
  47.2 ps. It estimates clock wires with the platform's clock resistance
  rather than M5's, and takes the centre of the view's insertion range
  (207.2 to 314.0 ps), where the flow balances the tile to 349.6 ps
  (``tile_insertion.py``); the two rules differ by 89 ps on their own.
  The same report with the platform's clock wires reads all registers
  142.2 ps, port registers 130.6 ps, tile offset 29.9 ps and 2 clock pins
  over 60 ps at TT (worst 63.9 ps). The spread then comes from the long
  wires that matching balanced by delay cells: the moved-up leaves, and
  ``u_merge_c2/u_chan_out``'s gate, which placement put at crossing 1,
  150 um from its registers in the strip (1,316.7 ps, the latest).
- Hold buffers: 1,862, against the aim of fewer than 1,000. Hold at FF was
  -81.8 ps on 1,481 endpoints before repair; those endpoints were not
  sorted by kind.
- Setup after repair is -144.6 ps, beyond the 47 ps (5% of the period)
  that the plan allows before routing.
- One tap lost all its leaves to the moves up and was removed with the
  old chain hops' buffers by the scan re-stitch, which takes out every
  buffer left without a load.
- The 1,645 delay cells of the matching add clock power, not estimated.
- Not routed in detail; the global route's timing was not repaired.
