Run t8: rast_tile at the head RTL, clock tree to GDS and whole sign-off
=======================================================================

RTL de6592a (the placed database of run t7, adopted), flow as committed in
6a82144 (the tree's repair bounded to the worst 5% of failing endpoints and
1,000 moves), by ``scripts/tile_flow.sh views`` on eight cores
(``FLOW_CPUS=0-7``), then ``signoff run signoff/rast_tile.toml --out
build/signoff/rast_tile -j 4 --record`` on four (sign-off 1.6d). The ECO stage
was tried twice after it (below) and wrote no database.

Results by stage
----------------

=====================  ===========  ==========  ===========  =====================
Stage                  Setup SS     TNS (ns)    Hold FF      Note
=====================  ===========  ==========  ===========  =====================
placement (t7)         -105.4 ps    -12.1       +20.7 ps     ideal clocks
tree, before repair    -164.3 ps    -38.3       -32.2 ps     placement parasitics
tree, after repair     -91.9 ps     -15.4       -20.0 ps     1,000 setup moves;
                                                             hold repair stalled
                                                             at -20 ps on SI pins
global route           -123.6 ps    -28.7       -14.8 ps     no overflow
routed, extracted      -110.5 ps    -26.2       -15.7 ps     0 violations
sign-off, SS func      -110.5 ps    -26.2       n/a          710 of 23,205 miss
=====================  ===========  ==========  ===========  =====================

Global route (M2 to M5): usage M2 50.0%, M3 49.2%, M4 18.6%, M5 10.8%, no
overflow. Map: ``runs/pictures/tile_congestion_t8.png``. Routed layout:
``runs/pictures/tile_final_t8.png``.

=================================  =================================
Figure (run t8)                    Value
=================================  =================================
die / core                         144.18 um square / 20,170 um2
logic cells after routing          96,560 (fill, taps aside)
Vt mix, logic cells                RVT 14.8%, LVT 66.1%, SLVT 19.1%
utilization                        65.7% of the core
clock latency, SS                  162.1 to 425.4 ps (263.3 ps spread)
wire length (sign-off)             443,673 um
power (sign-off, TT workload)      11.23 mW
=================================  =================================

Worst setup paths, routed and extracted, SS::

  slack   startpoint                                 endpoint
  -110.5  u_region/g_rows[0].column_pick[2]          u_region/node_rows[249]
  -105.0  u_region/g_rows[0].row_pick[1]             u_region/entry_in[59]
  -103.6  u_region/g_rows[0].column_pick[2]          u_region/node_rows[247]
  -102.1  u_region/g_rows[0].column_pick[2]          u_region/node_rows[124]
  -101.7  u_region/g_rows[2].column_pick[1]          u_region/node_rows[753]
  -101.7  u_region/g_rows[0].column_pick[2]          u_region/node_rows[117]

All are the descent's stage 2 (one-hot pick copies, operand selects,
carry-save sum, 63-bit row add). On the worst path the launching pick
register's clock arrives at 409.1 ps and the capturing node_rows register's
at 333.5 ps: the free-running pick registers sit 75 ps later on the tree than
the gated node_rows branch, which costs stage 2 what it gives stage 1.

Whole sign-off
--------------

SIGNOFF FAIL: 22 checks pass (design, bench, coverage, mutants, gatesim, size,
equiv, crossings, placement, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, goals, lock); rtl, structure and
electrical fail; slack and clocks open on their pending rows. Figures in
``runs/signoff.csv``.

==========  =======  ==========================================================
Check       State    Item and figure
==========  =======  ==========================================================
slack       open     setup/func/SS -110.5 ps (710 endpoints); hold/func/FF
                     -15.7 ps and TT -9.1 ps on scan-in pins of u_stamp
                     (u_stamp/base_x[7] to u_stamp/word[40]/SI), 186 at FF
clocks      open     slew at TT: 2 of 11,609 clock pins over 60 ps, worst
                     u_region/stack_value[1][12]/CLK at 97.4 ps
electrical  fail     slew: 56 pins over 320 ps at SS, 45 at TT, 58 at FF;
                     worst u_setup multiplier clock-gate enables (357.5 ps)
rtl         fail     2,921 of 11,892 next states reported different; 35
                     netlist registers without an RTL partner, named after
                     the combinational alias of the kept select copies
                     (u_region.g_rows[e].slot[0..3]); equiv and gatesim pass
                     on the same netlist
structure   fail     only its pending row, which nothing fails now: the 19
                     unread in_data bits are listed under [[allow]] with the
                     specification's reason (the row is removed)
==========  =======  ==========================================================

The t3b failures are resolved as follows: rst_n at FF (registered at the
boundary since), unread in_data bits (listed), rtl cycle-0 differences (the
t3b layout was older than the RTL it was compared with). The rtl check's new
failure is the register naming above.

ECO stage tries
---------------

=====  ========  ==============================================================
Try    Commit    Outcome
=====  ========  ==============================================================
1      09007ac   repair on global-route parasitics held the worst slack at
                 -112.4 ps from move 100 to 1,120; then the resizer's buffer
                 removal stopped inside the incremental route (GRT-0013)
2      2b3b97b   buffer removal off, 300 setup moves: -113.4 ps and hold
                 +9.2 ps on global-route parasitics; 95,277 cells kept in
                 place, wires of 5,330 nets destroyed; the detailed route
                 then stopped with DRT-1231 (no access point on
                 u_region/edge_a3_flip[60]/SE, a net not touched)
=====  ========  ==============================================================

The known way on from DRT-1231 (destroy the wires of the named nets too and
route again) was not run. The ECO does not close setup on this RTL; its use
is hold and slew.

Stage times
-----------

======================  ==========
Stage                   Seconds
======================  ==========
clock tree              1,083
tree report             48
global route            574
detailed route          4,184
fill                    20
finish (GDS, SPEF)      371
final report            98
views (three corners)   165
whole sign-off          about 1,500 (-j 4)
======================  ==========

Peak memory of the detailed route: about 28 GB on eight threads.
