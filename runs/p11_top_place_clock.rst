Run p11: rast_top placement with setup repair, and the tile clock gates on a branch of their own
================================================================================================

The top at main's RTL (ba6dcb9; the top's RTL equals that of run p10e) with
the tile views of run t8, by ``scripts/top_flow.sh`` on two cores
(``FLOW_CPUS=12-13``), build ``/var/cache/hunstanton/top3``; synthesis and
floorplan outline as p10e.

=======  ============================  =========================================
Try      Flow                          Outcome
=======  ============================  =========================================
p11      p10e's global placement,      setup met before legalization (+0.1 ps),
         setup repair before           -184.2 ps after it
         legalization
p11b     46c0f13: the drained cone     placed +10.8 ps, see below
         fenced, repair rounds after
         legalization
p11c     c90d2c1: p11b's placement,    tree stage done; see below
         tile clock gates on an
         H-tree branch
p11e     p11c, the tile gates          tree stage done: setup -556.2 ps, hold
         detached before the tree,     -126.8 ps after repair; not kept
         ICGx4 on the branch, the
         tree builder counting the
         insertion below gates
p11g     p11e with -no_insertion_      tree stage done; see below
         delay again (the commit
         after c90d2c1)
=======  ============================  =========================================

Placement (p11, p11b)
---------------------

Slow corner, ideal clocks, placement parasitics (the project's report on the
legalized database, ``3_top_summary.txt``):

===================================  ==============  ==============  ==============
Figure                               p10e            p11             p11b
===================================  ==============  ==============  ==============
worst setup slack, SS                -239.8 ps       -184.2 ps       +10.8 ps
total negative setup slack           -4.35 ns        -0.83 ns        0
worst hold slack, FF                 +10.4 ps        +10.4 ps        +10.3 ps
standard cells (taps 34,112 apart)   43,984          43,986          44,686
Vt mix (RVT / LVT / SLVT)            61.0/39.0/0     60.8/39.2/0     61.4/38.6/0
utilization of the core              66.9%           66.9%           66.9%
outside the tiles                    5.1%            5.1%            5.1%
===================================  ==============  ==============  ==============

- p11: the repair after repair_design (``place_repair.tcl``, 14 s) met
  setup at +0.1 ps before legalization, from -123.4 ps. Legalization then
  moved 1,597 cells more than 20 um, up to 138 um, out of the full
  crossings; the repair's buffers moved with them. The drained register's
  AND4 stood 156 um south of the register (crossing 1), by stage 0, so
  stage 3's flag ran down and back up: -184.2 ps.
- p11b: the drained register's cone inside its column's own logic joins the
  register's fence at crossing 1 (``channels.tcl``), and repair and
  legalization run again in rounds after the first legalization
  (``place_dp_post.tcl``): -109.0 ps after the first legalization, then
  -5.9, -3.1 and 0.0 ps after rounds 1 to 3. The report's own session reads
  +10.8 ps.

Ten worst setup paths of p11b (SS, ideal clocks; the path-delay group of
rst_n, timed by its own bound, is left out)::

    0.0  u_queue/u_fifo/read_select[1]           u_bcast/u_col3_stage0/beat_out[34]
    0.0  u_merge_c0/u_chan_out/cov_data[9]       cov0_data[9]
    0.2  u_merge_c0/u_chan_out/cov_data[13]      cov0_data[13]
    0.3  u_bcast/u_col0_stage2/beat_out[163]     u_tile_r3c0/in_data[163] (fall)
    0.4  u_merge_c0/u_chan_out/cov_data[2]       cov0_data[2]
    0.4  u_merge_c0/u_chan_out/cov_data[33]      cov0_data[33]
    0.5  u_bcast/u_col2_stage2/sleep_out[3]      u_tile_r3c2/sleep (fall)
    0.5  u_merge_c0/u_chan_out/cov_data[16]      cov0_data[16]
    0.6  u_bcast/u_col2_stage2/beat_out[217]     u_tile_r3c2/in_data[217] (fall)
    0.7  u_bcast/u_col3_stage2/beat_out[162]     u_tile_r3c3/in_data[162] (fall)

These are the figures of the last legalization round (``3_place_dp_repair.txt``);
the report's session, with its own parasitic estimate, reads +10.8 ps.
Picture: ``runs/pictures/top_place_p11b.png``.

Tile clock branch (p11c)
------------------------

The tree builder's tree as before (p10f's settings, -no_insertion_delay).
Then each tile's clock gate leaves its leaf for an H-tree of 43 BUFx12f
(LVT) from the clk pin: to the middle of the tile array, then halves of
rows, of columns, of rows and of columns, no wire over 80 um. Slow corner,
placement parasitics:

===============================================  ==============  ==============
Figure                                           p10f            p11c
===============================================  ==============  ==============
tile clock gates' arrival, earliest to latest    n/r             561.6 to 622.6 ps
tiles' registers against the top's register
mean, before any delay                           n/r             +101.2 to +284.0 ps
delay ahead of the top's register tree           none            14 BUFx2 (268 ps)
top register mean latency                        n/r (898.6 in   1,183.3 ps
                                                 p10c)
worst tile offset after balance                  21.9 ps         20.3 ps
delay buffers at the gates                       15              73 (14 at the root)
falling-edge hop, least margin at SS             -254.8 ps       +102.8 ps
                                                 (16 tiles at    (none at or
                                                 or below 0)     below 0)
setup before repair                              -594.5 ps       -871.9 ps
setup after repair (1,000 moves)                 -263.4 ps       -250.3 ps
hold endpoints before repair, FF                 n/r             3,754
after hold repair (cap) and legalization         -334.0 /        -415.3 /
(setup / hold at FF)                             -107.7 ps       -180.8 ps
hold buffers                                     4,036 (cap)     4,075 (cap)
===============================================  ==============  ==============

The gates reach their tiles' clock pins 89 to 95 ps after the gate in rows 0
and 3, and 205 to 209 ps in rows 1 and 2; the balance's chains at the gates
take that up. The hop check and the tile balance pass; the repair does not
close. Its worst paths come from the top's own register tree, not from the
tiles:

- ``u_merge_c2/drained`` from stage 3's flag, -415.3 ps after hold repair
  (-250.3 ps before it): the drained register is clocked at 894.3 ps, stage
  3's registers at 985 to 1,190 ps.
- The broadcast's stage 1 to stage 2 of column 3 (rising to falling edge),
  -250.3 ps: stage 1's registers sit behind a clock gate with three buffer
  levels below it (1,311.4 ps mean), stage 2's without (988.7 ps mean). The
  launch clock's path has one hop of 211.6 ps (a BUFx24 on a long wire).

Clock arrival of the top's registers at SS by unit (a scratch session on
p11c's tree database, falling-edge registers less the half period)::

   all 13,702 registers      min  872.9  p10 1036.3  mean 1173.1  p90 1306.9  max 1439.8
   u_bcast/u_col3_stage1     min 1166.2              mean 1311.4              max 1320.6
   u_bcast/u_col3_stage2     min  914.5              mean  988.7              max 1253.8
   u_merge_c3/u_stage_r1     min 1179.8              mean 1386.5              max 1439.8
   u_merge_c2/u_stage_r3     min  985.1              mean 1103.6              max 1190.1
   u_ingress                 min 1148.2              mean 1283.8              max 1322.6

The spread of the top's own tree (unit means from 989 to 1,387 ps) is now
what limits the top: gated branches end three buffer levels below their
gate, and single hops of up to 212 ps cross the tiles. The tree builder's
-balance_levels is obsolete in this OpenROAD (CTS-0132, tried as run p11d
and stopped: the same tree). Not routed further.

Tile gates detached before the tree (p11e, p11g)
------------------------------------------------

With the tile gates detached before the tree (``cts_pre.tcl``), the tree
builder builds no subtree below them, and each gate, now ICGx4 (LVT), drives
its tile's clock pin and lock-up latches itself on the branch: 40 to 41 ps
from gate to pin in every row (89 to 209 ps behind the tree builder's
subtrees in p11c).

===============================================  ==============  ==============  ==============
Figure (SS, placement parasitics)                p11c            p11e            p11g
===============================================  ==============  ==============  ==============
tree builder                                     -no_insertion_  counts the      -no_insertion_
                                                 delay           insertion       delay
tiles against the top's mean before delay        +101.2 to       -102.0 to       +57.0 to
                                                 +284.0 ps       -40.6 ps        +118.5 ps
delay at the root                                14 BUFx2,       2 BUFx2,        6 BUFx2,
                                                 register tree   branch          register tree
top register mean latency                        1,183.3 ps      1,110.0 ps      1,029.9 ps
worst tile offset after balance                  20.3 ps         10.5 ps         23.2 ps
falling-edge hop, least margin at SS             +102.8 ps       +244.7 ps       +244.7 ps
setup endpoints failing before repair            1,823           3,934           1,514
setup after repair (1,000 moves)                 -250.3 ps       -383.3 ps       -251.6 ps
after hold repair (cap) and legalization,        -415.3 /        -556.2 /        -251.2 /
setup / hold at FF                               -180.8 ps       -126.8 ps       -175.6 ps
setup TNS after legalization                     -129.4 ns       -803.8 ns       -102.7 ns
hold buffers (cap)                               4,075           4,070           4,066
===============================================  ==============  ==============  ==============

p11g is kept: the flow's state at the commit after c90d2c1 (tile gates
detached, ICGx4 on the branch, -no_insertion_delay). Against p10f (tile
gates on the tree's leaves, pins aligned with the top's registers) it has a
better setup figure (-251.2 against -334.0 ps), a worse hold figure
(-175.6 against -107.7 ps) and the hop margin restored. Its worst setup path
is again the broadcast's stage 1 to stage 2 of column 3 (rising to falling
edge); its worst hold endpoint after the capped repair is an ingress input
register. Both follow the top register tree's spread, which is the next
change: a trunk of the top's own through the crossings, with the gated
branches balanced against the free ones.

Placement at the head with the dont-use list (p11h)
---------------------------------------------------

p11b's rounds after legalization ran without the dont-use list, which the
stock step loads only for its repair before legalization: they swapped 73
of the top's registers to LVT (found by a scratch listing of p11b's
database; the tree's fixed-Vt step put them back to RVT in p11c to p11g).
p11h is main's head at 56ed893 (the rounds in ``flow/common``, with the
list), from the floorplan of p11b, on two cores: 32 min 30 s.

===================================  ==============  ==============
Figure                               p11b            p11h
===================================  ==============  ==============
after the first legalization         -109.0 ps       -109.0 ps
after rounds 1, 2, 3                 -5.9, -3.1,     -15.6, -13.3,
                                     0.0 ps          -5.7 ps
placed, the report's session         +10.8 ps        +10.8 ps
total negative slack, report         0               0
worst hold slack, FF                 +10.3 ps        +10.3 ps
standard cells (taps apart)          44,686          44,687
Vt mix (RVT / LVT / SLVT)            61.4/38.6/0     61.6/38.4/0
registers not RVT                    73              0 (the 8 lock-up
                                                     latches are LVT)
utilization of the core              66.9%           66.9%
===================================  ==============  ==============

The last round's own figure (-5.7 ps) and the report's (+10.8 ps) differ
by their sessions' parasitic estimates; both lie within the 47 ps of the
plan. Ten worst setup paths of the last round (SS, ideal clocks; rst_n's
path-delay group left out)::

   -5.7  u_bcast/u_col0_stage2/beat_out[65] (fall)  u_tile_r0c0/in_data[65]
   -2.9  tri_data[253] (input)                      u_ingress/pin_data_q[234]
    0.0  u_queue/u_fifo/read_select[1]              u_bcast/u_col3_stage0/beat_out[34]
    0.2  u_bcast/u_col0_stage2/sleep_out[1] (fall)  u_tile_r1c0/sleep
    0.2  u_merge_c0/u_chan_out/cov_data[21]         cov0_data[21]
    0.3  u_bcast/u_col0_stage2/beat_out[163] (fall) u_tile_r3c0/in_data[163]
    0.3  u_merge_c1/u_chan_out/cov_data[2]          cov1_data[2]
    0.4  u_merge_c0/u_chan_out/cov_data[2]          cov0_data[2]
    0.4  u_merge_c0/u_chan_out/cov_data[33]         cov0_data[33]
    0.5  u_bcast/u_col0_stage1/sleep_out[3]         u_bcast/u_col0_stage2/sleep_out[3] (fall)

p11h's tree was not run.

The top on run t11's views (p12)
--------------------------------

Main at 2f98e2b with the views of run t11 (the routed tile
of c004600's RTL, also 144.18 um square, so the same outline), synthesis to
the tree on two cores, build ``/var/cache/hunstanton/top4``:

===============================================  ==============
Figure (SS; FF for hold)                         p12
===============================================  ==============
placed, the report's session                     +18.9 ps (TNS 0)
after the first legalization, rounds 1 to 3      -189.9, -44.8,
                                                 -9.0, -8.1 ps
standard cells (taps apart), Vt mix              46,033; RVT 63.7%,
                                                 LVT 36.3%
utilization of the core, outside the tiles       67.0%, 5.2%
tiles against the top's mean before delay        +59.5 to +121.3 ps
top register mean latency                        1,026.3 ps
worst tile offset after balance                  23.7 ps
falling-edge hop, least margin                   +97.8 ps
setup before repair / after setup repair         -1,085.2 / -218.7 ps
after hold repair (cap, 4,129 buffers) and       -455.6 / -180.1 ps
legalization, setup / hold
===============================================  ==============

The tree stage gives the same picture as p11g on another placement: the
tile clocks and the hop are met, the top's own register tree is not, and
the capped hold repair costs setup.

p12's global route (the project's step, four cores, 10 overflow rounds):
979 overflow (1,925 in p10g), most on M6 (334) and M4 (241); map in
``runs/pictures/top_congestion_p12.png``. On global-route parasitics setup
is -722.5 ps at SS (TNS -278.5 ns), hold -201.0 ps at FF; the tile offset
grows to 82.0 ps and the hop margin is +140.3 ps. The worst setup path is
again a drained register (u_merge_c3/drained from stage 2's out_valid,
-722.5 ps), then a merge stage's credit count (-417.0 ps) and a tile input
from the broadcast's last stage (-357.7 ps). Not routed in detail.

