Run p16: rast_top timing after the clock tree
=============================================

The top's tree stage on run p15's placement (main's RTL at ff2fad0, with the
tile scan chains and lock-up latches in the RTL, the 144.72 um tile and the
tile views of run t16's tree). p15's ``3_5_place_dp.odb`` was copied into
the build folder as ``3_place.odb`` and run through the tree stage alone by
``scripts/top_flow.sh cts-adopt``, then through ``scripts/top_flow.sh grt``,
on four cores (``FLOW_CPUS=8-11``), build ``/var/cache/hunstanton/topclock3``.
Run p16a tried the first change on p13's placement (t11 views), so that it
compares with p13 and p13g directly.

=====  =========================  ========  ==========================================
Run    Placement, tile views      Commit    Flow
=====  =========================  ========  ==========================================
p16a   p12's (as p13), t11        0bc1159-  leading groups, stage 2 at 150 ps
p16ag  p16a's tree                0bc1159-  global route
p16    p15's, t16                 493cca6   p16a with a +50 ps repair margin, stage 2
                                            at 180 ps
p16g   p16's tree                 493cca6   global route
p16b   p15's, t16                 8dddf24   p16 with the first lock-up latches
                                            leading, gate enables at 260 ps
p16bg  p16b's tree                8dddf24   global route
p16c   p15's, t16                 ddfc74d   p16b's tree stage again
=====  =========================  ========  ==========================================

p16a read the working tree of 0bc1159, whose comment in ``config.mk`` was
reworded before the commit. p16c wrote a ``4_cts.odb`` identical to p16b's
byte for byte, so the head's flow gives p16b's tree.

Cause
-----

Both groups of failing paths came from registers clocked with the top's
register mean that feed logic clocked early.

The tile clock gates hang on the tile gates' grid, which leads the top's
registers by the tile's insertion (the gate's clock pin at 551 ps against a
launch at 1,037.6 ps in p13). The gates' enables come from
``u_bind/tile_enable``, clocked with the top, so the path from those
registers across the array into each gate's ``ENA`` had 943 ps less that
lead. In p13 it failed by 134.4 ps on placement parasitics and by 301.6 ps
after global route.

The broadcast's last stage launches on the falling edge and drives the
column's 256-bit bus to four tiles, up to two tile pitches away. With the
tiles aligned to the top's register mean, that hop had half a period less
the clock-to-output of an SDFLx1 and the wire (-144.6 ps in p13), while its
hold margin against the tiles' capture (design review DR-10) stood at
+395.6 ps. The hop from stage 1 into the last stage, also half a period,
failed by 87.0 ps, and stage 0 into stage 1 had +248.6 ps.

On p15's netlist the first lock-up latch of each tile chain
(``scan_lockup_<chain>_0``) is clocked with the top's registers and drives
row 0's ``scan_in``, which the tile captures early in the same way
(-122.3 ps in p16, -233.2 ps in p16g).

Fix
---

Registers that must launch early now get their own leaves on the tile gates'
grid (``TOP_CLOCK_LEADS`` in ``flow/top/config.mk``, ``clock_trunk.tcl``).
Each group is named by instance and cell pattern with a lead. Its free
registers are grouped into leaves as the others, and its gates are put on
the slot net directly. After the tile branch's root delay is in, each
leading leaf gets delay cells until it stands its lead before the median of
the other leaves, in three passes. The other leaves are matched as before
and do not count the leading ones.

====================================  ==========  ==========  ===========================
Group                                 p16a (ps)   p16 (ps)    p16b (ps)
====================================  ==========  ==========  ===========================
``u_bind/tile_enable*`` (SDFH)        300         300         260
``u_bcast/u_col*_stage1/*``           220         220         220
``u_bcast/u_col*_stage2/*`` (SDFL)    150         180         180
``scan_lockup_*_0`` (DLL)             none        none        300
====================================  ==========  ==========  ===========================

No constraint changed. The leads move slack between the two sides of each
register and keep hold margin on the hop. Where a register's own inputs had
no room, the lead was kept short of closing its output side (the gate
enables, see below).

The repair after the tree now works to +50 ps on placement parasitics
(``TOP_CTS_SETUP_MARGIN``), because global route took 120 to 230 ps from the
long top paths in p13g and p16ag. The router put most of the demand on M3
(15.6% against 7.4% on M4 in p16g), while placement parasitics estimate
signal wires at the mean of M4 to M7.

Clock check and chain trace
---------------------------

The project's clock check now reads the tree as the flow does. Clock wires
are estimated as in the flow's tree stage (``flow/common/cts_pre.tcl``,
M5), where the check took the platform's clock default. The tile's
insertion is the rising edge of the view's ``max_clock_tree_path``, which
the flow also balances to. Every tile register captures on the rising
edge, and the falling edge's value (390.7 ps against 363.9 ps on t16's view)
times none of them. The mean is over the top's rising-edge registers. The
flow's balance used the larger of rise and fall, and the check the centre
of the min and max arcs.

Placement's repair on p15 resized one lock-up latch (``scan_lockup_3_3`` to
DLLx2_ASAP7_75t_L), and the tree stage's chain trace stopped on it
(FLW-0851). A lock-up latch of any DLL size is now a chain step.

Results
-------

The tree stage's figures are on placement parasitics (``4_cts_repair.txt``,
``4_top_clock.txt``, ``4_tile_clocks.txt``, ``4_tile_hops.txt``). The
figures by path kind come from one scratch session a database, which timed
each kind's worst path with the flow's corners. p13's are from the p13
record and the same session on p13's ``4_cts.odb``. Setup is at SS, hold
at FF.

=========================================  ==========  ==========  ==========  ==========
Figure, after the tree                     p13         p16a        p16         p16b
=========================================  ==========  ==========  ==========  ==========
setup before repair                        -1,079.8    -645.4      -494.6      -515.6
setup after repair and legalization        -144.6      -64.9       -122.3      -60.6
setup TNS after legalization               -330.1 ns   -0.19 ns    -0.52 ns    -0.08 ns
hold before repair (endpoints)             -81.8       -88.8       -88.0       -89.3
                                           (1,481)     (586)       (270)       (273)
hold after repair                          +9.7        +10.1       +10.0       +10.2
hold buffers                               1,862       1,776       1,562       1,580
tile gate enables                          -134.4      +6.1        +57.6       +52.1
u_bind/tile_enable from its inputs         n/r         -10.3       -119.3      -60.6
last stage into the tiles' in_data         -144.6      +0.7        +48.7       +35.9
last stage into in_valid, sleep,           -140.5      -20.7       -64.7       +10.3
out_credit, rst_n
into the last stage, all its inputs        -87.0       -34.8       +22.8       +27.7
stage 0 into stage 1                       +248.6      +69.8       +101.6      +145.6
first lock-up latches into scan_in         n/r         n/r         -122.3      +25.4 or
                                                                               more
tile outputs into the top, setup / hold    +38.2 /     +4.9 /      +105.6 /    +122.1 /
                                           +9.7        +10.1       +13.5       +12.6
falling-edge hop (DR-10), least margin     +395.6      +267.0      +216.1      +232.2
worst tile offset, flow                    14.8        9.4         17.5        11.4
project's clock check, tile offset         118.2 FAIL  9.8 PASS    18.7 PASS   10.5 PASS
registers outside the leads, spread        43.4        n/r         44.4        35.0
clock pin slew at TT, worst                41.9        30.9        38.7        38.7
=========================================  ==========  ==========  ==========  ==========

All figures are in ps unless given otherwise. p13's latches came from the
flow (RTL of 43467e0) and had no path of this kind. p13's clock check figure
is from the check as it was. The check as it is now reads 49.6 ps (FAIL) on
p13's tree with t11's view, because p13 balanced the tiles to the falling
edge's 349.6 ps where the rising edge's is 314.0 ps, and 43.2 ps of
register skew against the flow's 43.4 ps.

=========================================  ==========  ==========  ==========  ==========
Figure, at global route                    p13g        p16ag       p16g        p16bg
=========================================  ==========  ==========  ==========  ==========
overflow                                   0           0           37          41
worst setup                                -301.6      -224.7      -233.2      -127.3
setup TNS                                  -508.2 ns   -23.2 ns    -9.3 ns     -16.0 ns
worst hold at FF                           -15.1       -31.2       -13.1       -7.8
tile gate enables                          -301.6      -143.2      -64.9       -46.7
last stage into the tiles' in_data         -265.5      -88.0       -72.8       -99.7
into the last stage, all its inputs        n/r         -21.0       -75.8       -89.6
worst tile offset, flow                    43.1        26.9        31.3        38.1
falling-edge hop, least margin             +393.8      +258.6      +206.7      +239.2
=========================================  ==========  ==========  ==========  ==========

The global route's timing was not repaired (``TOP_GRT_REPAIR = 0``).
Overflow in p16g and p16bg is left on M3 and M5 (11 and 13 in p16g, 41 in
all in p16bg, at most 4 horizontal and 8 vertical on one edge). p13g's came
from p12's placement, so the overflow is not compared.

Ten worst paths
---------------

After p16b's tree (placement parasitics, depth in cells between the
registers):

========  =====  ===========================================================================
Slack     Depth  Path
========  =====  ===========================================================================
-60.6     17     ``u_queue/occupied_q[0]`` to ``u_bind/tile_enable[11]``
-15.2     7      ``tri_data[253]`` to ``u_ingress/pin_data_q[234]``
-6.1      11     ``u_queue/occupied_q[0]`` to ``u_bind/tile_enable[12]``
-2.1      5      ``tri_data[67]`` to ``u_ingress/pin_data_q[233]``
+8.9      7      ``u_merge_c0/u_chan_out/cov_data[41]`` to ``cov0_data[41]``
+10.3     3      ``u_bcast/u_col1_stage2/credit_out[3]`` to ``u_tile_r3c1/out_credit``
+19.4     5      ``tri_data[23]`` to ``u_ingress/pin_data_q[23]``
+20.1     13     ``u_queue/control_q[0][1]`` to ``u_bind/tile_enable[15]``
+24.3     13     ``u_queue/control_q[0][11]`` to ``u_bind/tile_enable[9]``
+25.4     4      ``tri_data[7]`` to ``u_ingress/pin_data_q[7]``
========  =====  ===========================================================================

At p16b's global route (``5_top_paths_slow.txt``, with the clock network
delay of launch and capture):

========  ================  =================================================================
Slack     Launch / capture  Path
========  ================  =================================================================
-127.3    1,122.9 / 995.7   ``u_queue/u_fifo/read_select[0]`` to ``u_bcast/u_col3_stage0/beat_out[25]``
-122.1    1,120.0 / 998.4   ``u_queue/u_fifo/read_select[2]`` to ``u_bcast/u_col3_stage0/beat_out[69]``
-113.3    1,122.9 / 999.7   ``u_queue/u_fifo/read_select[1]`` to ``u_bcast/u_col3_stage0/beat_out[144]``
-109.8    1,118.0 / 1,089.0 ``u_merge_c0/u_chan_out/cov_data[33]`` to ``cov0_data[33]``
-109.4    1,120.1 / 996.5   ``u_queue/u_fifo/read_select[3]`` to ``u_bcast/u_col3_stage0/beat_out[37]``
-108.7    bound             ``rst_n`` to ``u_rst/merge_chain_n[3]``
-105.3    bound             ``rst_n`` to ``u_rst/bcast_chain_n[3]``
-103.2    1,121.7 / 749.5   ``u_bind/bind_state[2]`` to ``u_bind/tile_enable[12]``
-99.7     1,008.3 / 642.7   ``u_bcast/u_col1_stage2/beat_out[2]`` to ``u_tile_r0c1/in_data[2]``
-98.2     1,122.9 / 996.4   ``u_queue/u_fifo/read_select[0]`` to ``u_bcast/u_col3_stage0/beat_out[35]``
========  ================  =================================================================

The queue's read select into column 3's stage 0 passed at the tree (above
+25.4 ps) and lost over 150 ps at global route. Its launch and capture
stand 127 ps apart at SS, which is the derate on the 1,050 ps of clock
latency that the two do not share beyond the trunk, less the reconvergence
credit.

The flow's own lines (p16b)::

   [INFO FLW-0961] clock_trunk: 8 trunk, 46 tile and 46 register grid buffers, 60 taps, 412 leaf nets for the tree builder
   [INFO FLW-0962] clock_trunk: leaf means 857.3 to 891.5 ps, 62 late leaves moved up, 1645 match cells
   [INFO FLW-0953] tile_branch: tiles +179.1 to +192.9 ps against the top's registers, 10 delay buffers at the root
   [INFO FLW-0963] clock_trunk: 66 leading leaves, worst 10.0 ps off their lead
   [INFO FLW-0867] tile_clocks: worst tile offset 11.4 ps against the top's registers, 0 delay buffers
   [INFO RSZ-0046] Found 273 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1580 hold buffers.
   [INFO FLW-0857] scan_chains: 20 chains traced; 16 through 4 tiles each with 64 lock-up latches in all; top chains of 3425 3425 3425 3426 flops (13701)

and the project's checks on p16b's ``4_cts.odb`` (``make checks-top``)::

   PASS clock_tree rast_top: 16 blocks, worst offset 10.5 ps from the registers' mean 1056.9 ps (limit 47.2 ps, 5% of 943 ps)
   checks-top: 5 passed, 0 failed

The clock check was seen to fail on t16's view with the rising edge of
``max_clock_tree_path`` raised by 120 ps (worst offset 123.2 ps, exit 1),
and the chain trace on p16b's tree with ``scan_lockup_3_3`` swapped to a
DHLx1 (FLW-0851 at ``tile_scan_out[35]``).

Picture: ``runs/pictures/top_clock_p16b.png``, written by
``flow/top/clock_picture.tcl`` on p16b's tree. The leading leaves hang from
the tile gates' grid (blue).

What failed or was not checked
------------------------------

- Setup after the tree's repair is -60.6 ps, beyond the 47 ps (5% of the
  period) allowed before routing. The path is ``u_queue`` into
  ``u_bind/tile_enable`` (17 cells). The enables' registers cannot lead
  further without failing there, and their output side into the gates
  fails at global route (-46.7 ps). Together the two cycles lack about
  100 ps at global route, which no lead can give. An RTL change would be
  needed, such as the enable registered once more at each gate's crossing
  and the bind sequence's settle count raised to cover the added cycle.
  It is not made here.
- Hold buffers: 1,580, against the aim of fewer than 1,000. In p16b 1,534
  of them are on ``tri_data`` inputs. Their minimum input delay is 0 ps
  from the clock arrival at a register near the mean, and their hold check
  sees the derate on the whole clock latency with no reconvergence credit
  (92 ps between launch and capture at FF in p16a, on a 600 ps tree). The register grid's 10 delay buffers at the root, which
  align the tiles, add to that latency.
- At global route setup is -127.3 ps. The queue's read select into column
  3's stage 0 and the channel outputs lost 110 to 155 ps against
  placement parasitics, and the last stage into the tiles lost 136 ps.
  The repair margin of +50 ps did not cover it.
- ``rst_n`` into the reset chain's registers is -108.7 ps at global route,
  against a bound that the constraints set. It was not looked at.
- The leads were set from the paths of p16a and p16, not searched. Stage 2
  at 180 ps leaves the hop from stage 1 at -89.6 ps and the hop into the
  tiles at -99.7 ps at global route, so the split between them is even.
- Hold at FF on global-route parasitics is -7.8 ps (tile outputs into the
  merge buffers) and was not repaired.
- Not routed in detail. The leading leaves' delay cells (353 BUFx2 in p16)
  add clock power, not estimated.
