Run p10: rast_top on the routed tile's views, placement and clock tree
=====================================================================

The top at the RTL of a383496 (per-column reset chains) with the tile views of
run t8 (144.18 um tile, LEF and Liberty at SS, TT and FF, each written in a
session of its own), by ``scripts/top_flow.sh`` on four cores
(``FLOW_CPUS=8-11``), build ``/var/cache/hunstanton/top3``. Four tries of the
tree on the same placement or a new one; each row names the flow's state.

=======  ============================  =========================================
Try      Flow                          Outcome
=======  ============================  =========================================
p10      a383496 + 4d7f224 (global     tree stage stopped: u_tile_r2c0 129.6 ps
         route repair)                 off the top's registers (FLW-0868)
p10b     91d8d3b (lock-up latches by   tree stage stopped: hold repair at its
         the tile clock pin)           cap of 5% (RSZ-0060, 4,117 buffers)
p10c     p10b + tile clock pins        tree stage stopped: the falling-edge
         aligned with the top's        hop check (FLW-0874), u_tile_r0c0
         registers, -no_insertion_     margin -135.2 ps at SS
         delay, hold cap not fatal
p10d     p10c + a lead of 200 ps for   tree stage stopped: tiles left up to
         the tile clock pins (p10b's   298.2 ps late after three passes
         placement)                    (FLW-0868)
p10e     b82a379: no lead, the         new placement; tree stage stopped:
         drained register fenced at    balance at 69.6 ps after three passes,
         crossing 1                    still falling (FLW-0868)
p10f     6f2fd90: six balance passes   tree done; global route's slew repair
                                       stopped with GRT-0229 and wrote nothing
p10g     67fa152: global route         see the run table
         without the slew repair
=======  ============================  =========================================

Placement (p10, p10b, p10c)
---------------------------

===================================  =========================================
Figure                               Value
===================================  =========================================
die                                  631.044 x 819.180 um, core 626.724 x
                                     814.860 um (1.300), channels 9.996 um
worst setup slack, SS, ideal clocks  -282.2 ps (TNS -6.64 ns)
worst hold slack, FF, ideal clocks   +10.4 ps
standard cells (taps 34,112 apart)   44,928
Vt mix                               RVT 62.4%, LVT 37.6%, SLVT 0%
utilization                          66.9% of the core, 5.2% outside tiles
===================================  =========================================

Worst paths (SS, ideal clocks), p10b's placement::

  -282.2  u_merge_c3/u_stage_r3/u_tile_buffer/filled  u_merge_c3/drained
  -111.9  u_merge_c0/u_chan_out/cov_data[22]          cov0_data[22]
  -101.0  u_queue/u_fifo/read_select[3]               u_bcast/u_col3_stage0/beat_out[111]
   -98.9  u_queue/u_fifo/read_select[3]               u_bcast/u_col3_stage0/beat_out[71]
   -90.9  u_queue/u_fifo/read_select[2]               u_bcast/u_col3_stage0/beat_out[168]
   -90.3  u_bcast/u_col0_stage2/sleep_out[1] (fall)   u_tile_r1c0 (sleep)
   -88.6  u_bcast/u_col3_stage1/beat_out[198]         u_bcast/u_col3_stage2/beat_out[198] (fall)
   -88.2  u_queue/u_fifo/read_select[2]               u_bcast/u_col3_stage0/beat_out[40]
   -88.1  u_merge_c0/u_chan_out/cov_data[49]          cov0_data[49]
   -87.6  u_bcast/u_col1_stage2/sleep_out[1] (fall)   u_tile_r1c1 (sleep)

The drained register of column 3 was placed at (373.5, 180.6) um, by the
strip, 676 um from stage 3's flag at (572.5, 656.1) um. Picture of p10's
placement: ``runs/pictures/top_place_p10.png``.

Clock tree
----------

==================================  ===========  ===========  ===========
Figure (SS, placement parasitics)   p10          p10b         p10c
==================================  ===========  ===========  ===========
tile alignment                      registers    registers    clock pin
tree builder's delay buffers        763          n/r          none logged
top register mean latency           1,449.7 ps   1,394.6 ps   898.6 ps
worst tile offset after balance     129.6 ps     19.9 ps      22.7 ps
setup before repair                 n/r          -955.5 ps    -524.8 ps
                                                 (4,613       (897
                                                 endpoints)   endpoints)
setup after repair (1,000 moves)    n/r          -488.7 ps    -198.4 ps
setup TNS after repair              n/r          -658.1 ns    -95.1 ns
hold endpoints before repair, FF    n/r          2,705        1,206
hold after repair                   n/r          -254.8 ps    +10.0 ps
                                                 (cap, 4,117  (2,200
                                                 buffers)     buffers)
==================================  ===========  ===========  ===========

``n/r``: not reached; the stage stopped before.

- p10: with the lock-up latches of a chain junction by the lower tile's
  scan_out, four latches hung on each tile's gated clock 70 um from its
  gate; the tree builder rooted that clock's subtree at them, and rows 0 to
  2 reached their tile clock pins 140 to 300 ps after the gate (row 3, with
  no latches, 90 ps). The balance's moves left u_tile_r2c0 129.6 ps late.
  The latches now stand below the tile's clock pin, by its gate (91d8d3b).
- p10b: aligned at the tiles' registers (pin plus the view's 351.4 ps), the
  tree builder balanced the top's register tree against the tiles by 20
  delay buffers (580 ps) at its root; the launch clock of a last-stage
  register reached it at 1,719 ps after the edge (u_bcast/u_col3_stage2),
  through register-tree hops of 128 to 181 ps, and the tile it feeds saw
  its clock at 1,155 ps. Hold repair stopped at its cap; the worst hold,
  u_link/link_in_q from cov_link_in, did not move.
- p10c: with the tile clock pins aligned with the top's registers and the
  tree builder told not to count the tile's insertion, the mean fell by
  496 ps, setup and hold endpoints fell to a fifth and a half, and repair
  closed hold. The falling-edge hop check then failed: the earliest
  last-stage register of column 0 falls at 1,102.0 ps at SS, before the
  tile's registers at 886 + 351.4 = 1,237.2 ps (margin taken before the
  register's clock-to-output, as the check defines it). At FF the margin
  was +122.8 ps. The top's registers still spread widely (the earliest
  last-stage one rises at 630 ps against the 899 ps mean).

p10d gave the tile clock pins a lead of 200 ps over the top's register
mean. The balance then moved the gates up the tree onto nets far from the
tiles, and the wires from there made them later: 206 ps after the first
pass, 298.2 ps for u_tile_r3c3 after the third. The lead is not kept
(TOP_TILE_CLOCK_LEAD_PS = 0).

Placement with the drained fence (p10e)
---------------------------------------

===================================  =========================================
Figure                               Value
===================================  =========================================
worst setup slack, SS, ideal clocks  -239.8 ps (TNS -4.35 ns), from -282.2
worst hold slack, FF, ideal clocks   +10.4 ps
standard cells (taps 34,112 apart)   43,984
Vt mix                               RVT 61.0%, LVT 39.0%, SLVT 0%
utilization                          66.9% of the core, 5.1% outside tiles
===================================  =========================================

Ten worst paths (SS, ideal clocks)::

  -239.8  u_merge_c1/u_stage_r3/u_tile_buffer/filled  u_merge_c1/drained
  -123.3  u_merge_c0/u_chan_out/cov_data[53]          cov0_data[53]
  -101.6  u_bcast/u_col3_stage1/valid_out[3]          u_bcast/u_col3_stage2/valid_out[3] (fall)
   -97.2  u_bcast/u_col3_stage2/sleep_out[1] (fall)   u_tile_r1c3 (sleep)
   -89.7  u_merge_c0/u_chan_out/cov_data[49]          cov0_data[49]
   -89.0  u_merge_c0/u_stage_r3/u_tile_buffer/filled  u_merge_c0/drained
   -84.5  u_merge_c0/u_chan_out/cov_data[20]          cov0_data[20]
   -82.6  tri_data[253] (input)                       u_ingress/pin_data_q[233]
   -76.9  u_merge_c0/u_chan_out/cov_data[8]           cov0_data[8]
   -75.8  u_merge_c0/u_chan_out/cov_data[32]          cov0_data[32]

Column 1's drained register now stands at crossing 1 (229.9, 345.9 um),
310 um from stage 3's flag; the path there is driven through BUFx2 and BUFx3
repair buffers with 200 to 314 ps slews at placement, an AND4 among them.

Tree of p10f (p10e's placement, six passes)
-------------------------------------------

===================================  =========================================
Figure (SS, placement parasitics)    Value
===================================  =========================================
worst tile offset after balance      21.9 ps, 15 delay buffers
setup before repair                  -594.5 ps, TNS -185.3 ns
hold before repair, FF               -176.4 ps, TNS -89.1 ns
setup after repair (1,000 moves)     -263.4 ps
after hold repair (cap, 4,036        setup -334.0 ps, TNS -153.4 ns; hold
buffers) and legalization            -107.7 ps, TNS -20.6 ns
falling-edge hop, least margin       -254.8 ps at SS, all 16 tiles at or
                                     below zero (a listed miss, FLW-0876)
===================================  =========================================

The same flow settings gave -198.4 ps and +10.0 ps on p10b's placement
(p10c): the two placements differ in where the tree's early nets lie, and
the hold repair reached its cap of 5% here. The hop margin is the cost of
aligning the tile clock pins rather than the tiles' registers: the tile's
registers stand 351 ps after its pin, and the earliest last-stage registers
fall before them. A branch of the tree for the tile clock gates alone,
early enough to give them a lead, is the next change.

Global route of p10f's tree (p10g)
----------------------------------

The project's own step at 67fa152 (no slew repair), 10 overflow rounds, on
four threads: 20.7 minutes, 4.8 GB at most.

=======  ===========  ==========  ======  ============================
Layer    Resource     Demand      Usage   Overflow (max H / max V / total)
=======  ===========  ==========  ======  ============================
M2       5,110,404    417,969     8.18%   4 / 1 / 169
M3       6,461,608    1,005,588   15.56%  1 / 3 / 240
M4       4,939,863    398,057     8.06%   7 / 1 / 456
M5       4,764,633    481,604     10.11%  1 / 5 / 202
M6       6,223,721    288,646     4.64%   5 / 1 / 719
M7       9,026,687    578,195     6.41%   0 / 3 / 139
total    36,526,916   3,170,059   8.68%   18 / 14 / 1,925
=======  ===========  ==========  ======  ============================

Overflow fell from 4,509 (p8) to 1,925, most of it on M6 and M4 at the
crossings' ends. Map: ``runs/pictures/top_congestion_p10g.png``.

On global-route parasitics: setup -423.2 ps at SS (TNS -263.8 ns), hold
-158.9 ps at SS and -186.2 ps at FF; tile clock offset 112.4 ps after the
routes (21.9 ps at the tree); top register mean 991.2 ps; hop margin
-359.9 ps at SS. The worst setup paths now run from the tiles' outputs into
their merge stage's tile buffer (u_tile_r2c2 to u_merge_c2/u_stage_r2's
write select, -423.2 ps; u_tile_r0c3 to u_merge_c3/u_stage_r0's count,
-417.9 ps): with the tile clock pins aligned with the top's registers, the
tiles' outputs launch 351 ps after the top's registers that take them, and
the tile buffer's write logic sits behind them. With the tiles' registers
aligned (p8) these paths were not among the worst. The tree therefore
trades one side of the tile boundary for the other; the branch of its own
for the tile clock gates, with a lead between the two, is the change these
figures call for. Not routed further in this run.
