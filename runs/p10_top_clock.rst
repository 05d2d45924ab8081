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
p10d     p10c + a lead of 200 ps for   see the state of the run table
         the tile clock pins, the
         drained register fenced at
         crossing 1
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

p10d gives the tile clock pins a lead of 200 ps over the top's register
mean, so that the tiles' registers stand 151 ps after it (hop margin at SS
about +50 ps by the same rule if the registers stay as in p10c), and fences column c's drained register in
crossing 1's merge fence of that column.
