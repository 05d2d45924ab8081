Run p8: rast_top with the tile's routed views, placement to detailed route
==========================================================================

The top on the head RTL with the tile views of run t3b (LEF, Liberty at SS,
TT and FF, GDS; tile of 143.1 um, RTL 399f317, same ports as the head), by
``scripts/top_flow.sh`` on four cores (``FLOW_CPUS=8-11``) to the tree and
eight (``0-3,8-11``) from the global route on. Commits as each stage ran:
placement f011912 (the per-row fences, SI multicycles in the flow), tree
the same, global route c629a96 (own step, rules off the clock nets). Run p7
was the same placement without the per-row fences; it was stopped after its
placement and is given for comparison.

The tile's views are those of run t3b, not of run t8: t8's were written
during this run (a 144.18 um tile), and the top's floorplan follows the
tile's size, so taking them means a new placement.

Placement
---------

================================  ==================  ==================
Figure                            p7                  p8
================================  ==================  ==================
worst setup slack, SS (ideal)     -351.0 ps           -626.2 ps
total negative slack, SS          -24.0 ns            -37.7 ns
worst hold slack, FF (ideal)      -12.1 ps            -12.1 ps
standard cells (taps 33,440)      45,347              45,990
Vt mix                            RVT 64.3%, LVT      RVT 64.7%, LVT
                                  35.7%               35.3%
utilization                       66.9% of the core,  67.0%, 5.3%
                                  5.3% outside tiles
================================  ==================  ==================

Die 626.508 x 813.240 um, core 622.188 x 808.920 um (1.300), channels
9.984 um. Picture: ``runs/pictures/top_place_p8.png``.

p7's worst paths were the last broadcast stage's per-tile bits, all at the
middle crossing, to the tiles two pitches away: row 0's sleep -351.0 ps,
rst_n -318.4, out_credit -279.7; the credit from row 0's merge stage -196.2.
p8 fences those bits at their own row's crossing: the tile pins then meet
within -200 ps (in_valid -198.3, sleep -146.3, rst_n -18.5), but the
synchronous reset of the stages, one register in the strip, now reaches row
3's crossing in half a period: u_rst/bcast_rst_n to
u_bcast/u_col0_stage2/valid_out[3] -626.2 ps; with it
u_rst/merge_rst_n[c] to the merge stages of row 3 (-245.1) and to
u_merge_c<c>/drained (-202.1). Both runs estimate signal wires at the
platform's default (32 ohm/um, about twice M4 to M7's); the M4-to-M7 mean is
committed for later runs.

Ten worst endpoints, p8 placed (SS, ideal clocks)::

  -626.2  u_bcast/u_col0_stage2/valid_out[3]/D   from u_rst/bcast_rst_n
  -620.4  u_bcast/u_col0_stage2/sleep_out[3]/D   from u_rst/bcast_rst_n
  -569.9  u_bcast/u_col0_stage2/sleep_out[2]/D   from u_rst/bcast_rst_n
  -565.2  u_bcast/u_col0_stage2/valid_out[2]/D   from u_rst/bcast_rst_n
  -504.9  u_bcast/u_col1_stage2/valid_out[3]/D   from u_rst/bcast_rst_n
  -486.7  u_bcast/u_col1_stage2/sleep_out[3]/D   from u_rst/bcast_rst_n
  -463.4  u_bcast/u_col0_stage2/sleep_out[1]/D   from u_rst/bcast_rst_n
  -453.2  u_bcast/u_col3_stage2/valid_out[3]/D   from u_rst/bcast_rst_n
  -449.4  u_bcast/u_col0_stage2/valid_out[1]/D   from u_rst/bcast_rst_n
  -245.1  u_merge_c2/u_stage_r3/...              from u_rst/merge_rst_n[2]

Clock tree
----------

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
tile insertion (t3b view, SS)            341.8 ps (clock tree path arcs)
top register mean latency, SS            1,424 ps after balance
tile clock offset after balance          18.0 ps worst; 42 delay buffers
falling-edge hop, all 16 tiles           +266.3 ps slow, +306.3 ps fast at
                                         the least (u_tile_r3c2)
top chains re-stitched by clock branch   4 chains, 3,405 to 3,406 flops on
                                         375 to 531 leaf nets; 879 chain
                                         buffers left without a load removed
before repair                            setup -968.7 ps (4,399 endpoints,
                                         TNS -1,091 ns); hold -177.7 ps FF
after setup repair (1,000 moves, 5%)     -515.8 ps
after hold repair (5% buffers), legal    setup -544.5 ps, TNS -994.3 ns;
                                         hold -145.9 ps, TNS -4.2 ns
scan chains after the tree               20 traced, 64 lock-up latches
=======================================  =====================================

The re-stitch was first tried on run p6's tree database: hold failures at
the fast corner went from 3,717 endpoints (TNS -119.2 ns) to 1,429 (-45.8
ns), the worst unchanged (-152.5 ps, a tile output into a merge buffer on
the placeholder's view).

The tree is the cause of most of the loss from placement to here: 1.4 ns of
insertion (a 370 ps trunk of five wire buffers from the south pin to the
tree's root, three buffers a level across the die, then delay buffers to
meet the tiles' registers at their pin plus 342 ps), on which the 5%
derates and the skew between crossings cost more than the paths.

Global route
------------

Stock step stopped twice: its overflow rounds disabled the clock nets'
non-default rules one net at a time and began again (over 40 minutes each
time), and with overflow allowed its power-recovery incremental route then
stopped with GRT-0116 and wrote nothing. The project's own step (rules off
683 clock nets, 10 rounds, overflow passed on) wrote the database in about
17 minutes of routing.

=======  ===========  ==========  ======  ============================
Layer    Resource     Demand      Usage   Overflow (max H / max V / total)
=======  ===========  ==========  ======  ============================
M2       5,046,180    427,670     8.48%   5 / 1 / 368
M3       6,369,596    1,004,276   15.77%  1 / 5 / 572
M4       4,881,120    408,791     8.37%   5 / 1 / 1,012
M5       4,700,657    473,868     10.08%  1 / 5 / 607
M6       6,135,478    291,888     4.76%   6 / 1 / 1,673
M7       8,893,113    620,508     6.98%   1 / 5 / 277
total    36,026,144   3,227,001   8.96%   19 / 18 / 4,509
=======  ===========  ==========  ======  ============================

Wire length 1,998,170 um, 55,561 nets. Overflow fell from 144,473 in run p6
(no rounds, placeholder view) to 4,509; the map is
``runs/pictures/top_congestion_p8.png``. On global-route parasitics: setup
-606.5 ps at SS (TNS -1,161 ns), hold -308.5 ps SS and -246.4 ps FF; the
worst setup and hold paths are inside the merge stage of column 2, row 1
(credit_held to its tile buffer's count and read select; a hold path with
the capture clock 390 ps after the launch at FF), where the crossing is full
and the clock nets take detours.

``make checks-top`` on the global-routed database (SS, global-route
parasitics): pin order, tile pins and Vt mix pass; clock_tree fails: the
top's 13,623 registers sit at 1,358.4 to 2,169.2 ps (mean 1,610.4, spread
810.7 ps) and the worst tile 168.4 ps from that mean (u_tile_r1c2; limit
47.2 ps). After the tree the same tiles were within 18.0 ps on placement
parasitics: the clock nets' routes through the full crossings moved them.

Detailed route
--------------

Started on eight threads from the global route above; its outcome is in the
README's state of the run table. No GDS or whole sign-off of the top stands
on record from this run when this record was written.

Stage times
-----------

=========================  ==========  =====================================
Stage                      Minutes     Note
=========================  ==========  =====================================
synthesis and floorplan    about 3
placement                  about 20    timing-driven, 4 threads
clock tree                 about 25    tree, balance, re-stitch, bounded
                                       repair, legalization
global route (own step)    about 19    8 threads
=========================  ==========  =====================================
