Run p9: rast_top reset distribution and stage placement, placed timing
======================================================================

The top at 943 ps with the tile's views of the tile flow (143.1 um), by
``scripts/top_flow.sh place`` then ``report``, and a timing session on each
placed database with the flow's estimate (``estimate_parasitics
-placement``, signal wires at the mean of M4 to M7). Slack at the slow
corner, ideal clocks.

=======  ========================  ==========================================
Run      Commit                    What it read
=======  ========================  ==========================================
p8 re    19f1f66 (estimate)        run p8's placed database (RTL of f011912),
                                   timed again with the M4 to M7 estimate
p9a      7bdce23                   the reset chains; flow as committed
p9b      7bdce23 + channels.tcl    p9a plus per-pin fences of the broadcast's
         edits (not kept)          row bits and fences of the channel ends
=======  ========================  ==========================================

Result
------

=====================================  ==========  ==========  ==========
Figure                                 p8 re       p9a         p9b
=====================================  ==========  ==========  ==========
worst setup slack, slow (ps)           -453.8      -148.8      -924.1
total negative slack, slow (ns)        -16.8       -3.87       -215.1
violating endpoints, slow              204         105         1,102
worst setup slack, fast (ps)           n/r         +40.8       -79.5
worst hold slack, slow / fast (ps)     n/r         +29.0 /     +30.4 /
                                                   -11.9       -12.0
synthesized cells (top, no tiles)      33,371      33,658      33,658
standard cells after placement         45,990 *    43,587      45,741
(taps 33,440 apart)
=====================================  ==========  ==========  ==========

``*`` run p8's own report. The bar (-47 ps at placement) is not met.
p9a is the state kept.

What was changed (p9a)
----------------------

Every synchronous reset that crossed the tile array in one cycle, or in half
a cycle to a falling-edge stage, now runs in a chain a tile column: a tap in
``rast_rst`` (south strip), then one ``rast_rst_hop`` a row crossing, each
one tile pitch (153.1 um) from the next, with TILE_ROWS - 1 - r waits at
crossing r. The broadcast's chain runs through the last stage, fenced with
row r's bits; the merge's through the merge stages. The rising broadcast
stages, the row bits, the tiles' reset copies, the return registers and the
tile clock gates take the reset of their crossing; ``drained`` takes merge
stage 0's. Every unit leaves and enters reset in the same cycle as before,
so nothing moves at the ports; the top unit bench checks that alignment in
every cycle.

Run p8 re's worst paths, all resets (slack in ps)::

  -453.8  u_rst/bcast_rst_n        u_bcast/u_col0_stage2/sleep_out[2] (falling)
  -452.0  u_rst/bcast_rst_n        u_bcast/u_col0_stage2/sleep_out[3] (falling)
  -449.8  u_rst/bcast_rst_n        u_bcast/u_col0_stage2/valid_out[3] (falling)
  -191.0  u_rst/tile_rst_n[0]      u_bcast/u_col0_stage2/tile_rst_out_n[3]

In p9a no reset path is among the violating endpoints.

Ten worst paths, p9a
--------------------

==========  ==========================================  =========================================
Slack (ps)  Startpoint                                  Endpoint
==========  ==========================================  =========================================
-148.8      u_bcast/u_col1_stage2/valid_out[0] (fall)   u_tile_r0c1/in_valid
-120.3      u_bcast/u_col1_stage2/valid_out[1] (fall)   u_tile_r1c1/in_valid
-118.4      u_bcast/u_col3_stage2/valid_out[1] (fall)   u_tile_r1c3/in_valid
-109.0      u_bcast/u_col0_stage2/valid_out[2] (fall)   u_tile_r2c0/in_valid
-97.7       u_bcast/u_col2_stage2/valid_out[1] (fall)   u_tile_r1c2/in_valid
-96.7       u_bcast/u_col1_stage1/sleep_out[3]          u_bcast/u_col1_stage2/sleep_out[3] (fall)
-95.2       u_bcast/u_col3_stage2/valid_out[2] (fall)   u_tile_r2c3/in_valid
-92.5       u_merge_c0/u_chan_out/cov_data[10]          cov0_data[10]
-89.6       u_merge_c1/u_chan_out/cov_data[62]          cov1_data[62]
-87.2       u_queue/u_fifo/read_select[2]               u_bcast/u_col3_stage0/beat_out[103]
==========  ==========================================  =========================================

Endpoint groups of p9a's 105: tile in_valid pins 16 (worst -148.8),
tile sleep pins (-84.4), cov0_data 22 and cov1_data 10 (-92.5, -89.6), the
broadcast's stage 0 beat of columns 2 and 3 (-87.2), the last stage's sleep
bits of row 3 from the middle stage (-96.7), tile rst_n pins (-17.4 to -0.1).

Causes read from p9a
--------------------

- in_valid: the tile's in_valid pin is at its north-west corner (the tile's
  abstract), a tile height north of crossing r, where row r's bit stands. At
  the tile's input the path also carries the view's 226.8 ps macro clock
  tree delay at ideal clocks (the min_clock_tree_path of the tile's clock),
  so the half period leaves about 190 ps after the falling edge.
- sleep: the pin is at 126.9 um along the tile's south edge, at the east end
  of the crossing; the bit stands in the broadcast fence at the west end.
- the middle stage (crossing 1) to row 3's last-stage bits: two tile
  pitches in half a period.
- cov0 and cov1: the channel-end registers sit near their column's merge,
  200 to 300 um from their pins, within the 380 ps output budget.

What was tried and not kept (p9b)
---------------------------------

``flow/top/channels.tcl`` edited: row r's in_valid bit at crossing r + 1
(row 3's in the north channel) by its pin; its sleep and out_credit bits in
the merge fence of crossing r, by their pins; the middle stage's in_valid and
sleep bits of row r at crossing r; and first a 4 um fence for each column's
channel end under its pins. The first try stopped in global placement
(GPL-0307, divergence in the fences chan_c0 and chan_c1). Without the
channel-end fences global placement finished, but the south strip's issue
and bind logic came out spread: -924.1 ps from ``u_bind/g_tile[8].settle_q``
to ``u_bind/tile_enable[8]``, and ``u_bind/tile_ok`` to the queue and the
stage-0 valid bits at -922.5 to -779.8 ps. The cause was not diagnosed in the
time of the run; the edits were dropped and the flow is as in 7bdce23.

Function
--------

On 7bdce23: ``make model vectors lint`` pass; the top unit bench passes
(553,699 checks) with the same case lines as at 19f1f66 (tri_ready 9 cycles
after rst_n); ``make xcheck`` passes (top: pins known from edge 2, tile
outputs from edge 7); ``signoff run signoff/rast_top.toml --only
lock,design,bench``: design and bench pass, lock not applicable in the work
tree, tested_stamps_per_kcycle 16000, delivered_stamps_per_kcycle 4000,
bench_cycles 9239.

Not run
-------

Clock tree, global route after placement, hold repair, coverage and mutants
on 7bdce23.
