Run t3b: rast_tile clock tree to sign-off, first full pass
==========================================================

The tile's first pass through the back end. It starts from the placement of
run t3 (commit 399f317, ``scripts/tile_flow.sh report`` on four cores), whose
figures equal run t2's: 96,466 cells, -269.5 ps at the slow corner, +21.0 ps
hold at the fast corner, 64.1% utilization. The build folder was copied with
its file dates, and ``scripts/tile_flow.sh adopt`` recorded the keys of its
synthesis, floorplan and placement. The copy's RTL equals the tree's, and no
front-end script differs from commit 399f317. The stages ran by
``scripts/tile_flow.sh`` with FLOW_CPUS=0-3, from these commits:

==============================  ========  =======================================
Stage                           Commit    Note
==============================  ========  =======================================
clock tree, global route        bb261b2
detailed route                  d716648   20 iterations at most
fill, finish, views             44a7aa6   fill with every flavour's fillers
sign-off                        44a7aa6
reports, congestion map         1fb6035   cts, finish and grt reports redone
==============================  ========  =======================================

Timing is not met. This pass gives the routed figures, the GDS and the
hand-off views of the tile as it is, and the sign-off items that the
integrator lists as pending.

Run times
---------

Wall-clock time on cores 0 to 3, from ``stage_times.txt`` of the build and,
for the detailed routes, from their logs.

=================================  ===========  ========================================
Stage                              Time         Note
=================================  ===========  ========================================
clock tree and repair              28 min 33 s  repair 22 min 49 s of it
global route                       13 min 54 s  pin access about 7 min
detailed route, first attempt      48 min 44 s  killed for memory (25.8 GB) in iteration 1
detailed route, second attempt     2 h 6 min    six iterations, no violation left
fill                               16 s
finish, GDS                        8 min 55 s   stock final report 6 min 25 s of it
final report, SPEF per corner      2 min 10 s
clock tree report                  59 s
congestion map                     15 s
views, three corners               3 min 5 s
sign-off, whole, 4 jobs            28 min 33 s
=================================  ===========  ========================================

Slack
-----

Slow corner (SS, 0.63 V, 100 C) setup and fast corner (FF) hold, with 5%
derates, 30 ps and 8 ps of uncertainty, port budgets from the registers' mean
clock arrival.

=======================================  ===========  ============  ============  ============
Point                                    Setup (ps)   TNS (ns)      Hold (ps)     Parasitics
=======================================  ===========  ============  ============  ============
placement (t3)                           -269.5       -170.5        +21.0         placement
tree built, before repair                -335.1       -243.6        -31.4         placement
after repair and legalization            -286.4       -206.9        +9.8          placement
clock tree report, database reloaded     -283.7       -191.9        -26.7         placement
global route                             -313.0       -245.6        +3.7          global route
final report, SPEF read for each corner  -312.7       -235.7        +2.9          extracted
sign-off, func, SS / TT / FF             -312.7 /     -234.4 (SS)   +28.9 /       extracted
                                         -163.3 /                   +13.5 /
                                         -109.8                     +2.9
=======================================  ===========  ============  ============  ============

The final report and sign-off agree to 0.1 ps at both corners. The tree
costs about 65 ps of setup: the registers' clock latency spreads from 174 to
456 ps at the slow corner after the tree, and from 155 to 394 ps when routed,
mostly between gated and free branches. The repair at the tree resized 3,304
cells (3,054 of them Vt swaps), inserted 49 buffers, cloned 15 cells and
inserted 2,404 hold buffers. It took 1,369 s and ended with RSZ-0062.

The clock tree report, on the database and SDC as the stage wrote them, reads
-26.7 ps of hold where the repair's own session read +9.8 ps. The cause was
not looked into. Global route (+3.7 ps) and the final database (+2.9 ps)
meet hold without a later repair.

Worst paths after the tree (``cts_report.txt``)::

     slack depth  from_unit    to_unit      startpoint -> endpoint
    -283.7    31  u_stamp      u_stamp      u_stamp/select_first[0]$_DFF_P_/QN -> u_stamp/value[59]$_DFFE_PP_/D
    -279.5    31  u_stamp      u_stamp      u_stamp/select_first[0]$_DFF_P_/QN -> u_stamp/row_start[59]$_DFFE_PP_/D
    -274.7    31  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[440]$_DFFE_PP_/D
    -274.2    31  u_stamp      u_stamp      u_stamp/select_first[0]$_DFF_P_/QN -> u_stamp/value[61]$_DFFE_PP_/D
    -272.7    31  u_stamp      u_stamp      u_stamp/select_first[0]$_DFF_P_/QN -> u_stamp/row_start[61]$_DFFE_PP_/D
    -272.2    33  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[188]$_DFFE_PP_/D
    -270.8    31  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[437]$_DFFE_PP_/D
    -270.1    31  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[439]$_DFFE_PP_/D
    -268.8    31  u_stamp      u_stamp      u_stamp/select_first[0]$_DFF_P_/QN -> u_stamp/value[55]$_DFFE_PP_/D
    -268.0    32  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[490]$_DFFE_PP_/D

Worst paths of the final database (``finish_report.txt``)::

     slack depth  from_unit    to_unit      startpoint -> endpoint
    -312.7    25  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[185]$_DFFE_PP_/D
    -311.8    25  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[187]$_DFFE_PP_/D
    -309.5    24  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[249]$_DFFE_PP_/D
    -308.0    23  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/entry_in[57]$_DFFE_PP_/D
    -307.5    25  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[125]$_DFFE_PP_/D
    -306.3    27  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[188]$_DFFE_PP_/D
    -305.2    27  u_stamp      u_stamp      u_stamp/stamp_cy[0]$_DFF_P_/QN -> u_stamp/value[59]$_DFFE_PP_/D
    -305.1    27  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[752]$_DFFE_PP_/D
    -304.1    27  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[124]$_DFFE_PP_/D
    -303.8    25  u_region     u_region     u_region/pick_level[1]$_DFF_P_/QN -> u_region/node_rows[248]$_DFFE_PP_/D

The walls are those of placement: the descent's child pick into the row
adders, then the stamp tester's first-sample select into its 63-bit value
adders. At TT and FF the worst path is the ``rst_n`` port into
``u_tile_out/credits[3]``: the port's budget (751.5 ps after the reference
register's clock) leaves about 190 ps for four buffers and the reset's
fan-out to about 10,000 flops, as run t2 found.

Congestion
----------

Global route on M2 to M5, the platform's 0.25 capacity adjustment, no
overflow (``grt_congestion.txt``, from GRT-0096 of the stage's log)::

    layer     resource    demand   usage   overflow H/V/total
    M1               0         0   0.00%            0 / 0 / 0
    M2          496366    255376  51.45%            0 / 0 / 0
    M3          706775    362376  51.27%            0 / 0 / 0
    M4          542258    105404  19.44%            0 / 0 / 0
    M5          521457     60717  11.64%            0 / 0 / 0
    Total      2266856    783873  34.58%            0 / 0 / 0

Estimated wire length 607,594 um. Of the map's 63,001 routing cells, 5,216
are above 80% and none above 100%; the mean is 62.1%
(``grt_congestion_map.csv``). The hot band runs east to west across the
middle of the tile, over the descent's row adders
(``runs/pictures/tile_grt_r1.png``).

The picture drawn inside the stage came out empty (GUI-0066: the heat map is
built only in the GUI). The map is now a report stage of its own, drawn in
the offscreen GUI from the stage's database. The stage was not run again:
its key was adopted, since its database does not depend on the picture.

Detailed route
--------------

The first attempt was killed by the kernel for memory (25.8 GB resident,
other runs sharing the machine) four minutes into its second iteration, after
48 min 44 s. The second attempt, bounded at 20 iterations, ended clean:

=========  ==========  ============  ==========
Iteration  Violations  Time          Memory
=========  ==========  ============  ==========
0          31,075      31 min 52 s   24.2 GB
1          4,635       37 min 17 s   25.4 GB
2          3,781       28 min 3 s    24.9 GB
3          146         15 min 8 s    24.9 GB
4          2           2 min 13 s    24.9 GB
5          0           3 s           24.9 GB
=========  ==========  ============  ==========

Most of iteration 0's markers were on M2 (end-of-line keep-out 11,277, short
2,715). Wire length 456,957 um (M2 106,145, M3 214,633, M4 101,581, M5
34,598), 999,645 vias. Fill then stopped with DPL-0050 (no RVT filler):
the fill list now holds each flavour's fillers, fill is a stage of its own,
and the route's key was adopted for the database that it had written.

Utilization and Vt mix
----------------------

=========================  ==============  ==============  ===================
Point                      Cells           Utilization     RVT / LVT / SLVT
=========================  ==============  ==============  ===================
placement (t3)             96,466          64.1%           11.1 / 84.9 / 4.0%
after the tree             101,680         67.2%           13.2 / 79.9 / 6.9%
final                      101,680         67.2%           13.2 / 79.9 / 6.9%
=========================  ==============  ==============  ===================

Utilization counts cells and taps over the core, fill left out. Every
register is RVT and every clock gate LVT. SLVT stays under 28%; RVT is under
the 30% floor, since the recovery has not run. The final report first
counted the 239,145 fillers as logic cells (340,825, utilization 100%); the
Vt report now leaves out LEF classes CORE SPACER and CORE WELLTAP.

Views
-----

``scripts/tile_flow.sh views`` wrote into ``build/views/``:
``rast_tile.lef`` (abstract, occupied layers bloated), ``rast_tile_ss.lib``,
``rast_tile_tt.lib`` and ``rast_tile_ff.lib`` (each in a session with only
its corner loaded, from ``rast_tile_views.sdc``, the tile SDC less its three
``set_driving_cell`` lines), ``rast_tile.v`` (final netlist without physical
cells), ``rast_tile_{ss,tt,ff}.spef`` (the one extraction of this kit's one
rule set, named for each corner) and ``rast_tile.sdc``. Clock to
``out_valid`` at the smallest load: 510.9 ps SS, 362.8 ps TT, 278.6 ps FF,
so each view carries its own corner. The views were not read by the top in
this pass.

ECO stage
---------

``scripts/tile_flow.sh eco`` was run three times on the final database; no
ECO database was written, so the final database above stands.

=====  ========  ==============================================================
Try    Commit    Outcome
=====  ========  ==============================================================
1      d064d84   the repair stopped at once: RSZ-0074, "failed to build tree
                 from global routes", with an incremental global route opened
                 on the loaded block
2      d064d84   without it, the repair crashed after 15 minutes (signal 11 in
                 grt::GlobalRouter::getPinGridPositions, from the resizer's
                 buffer-removal estimate)
3      d9638ec   global route first (-313.0 ps, +3.7 ps hold, as at the stage),
                 then repair at the worst 5% of 1,672 failing endpoints for
                 1,486 s: -280.6 ps on global-route parasitics, 2,484 cells
                 resized, 76 buffers, 6 clones, 168 hold buffers for 165
                 endpoints under the 10 ps margin. The incremental global
                 route after legalization then stopped with GRT-0116
                 (congestion)
=====  ========  ==============================================================

The third try's global routes did not read the platform's layer range and
capacity adjustment (FASTROUTE_TCL), which the flow's stage sources; the
stage now sources it. That change was not run. The ECO stage is open: a
fourth try takes the third's 30 minutes to the incremental route, then a
detailed route whose time on this block is not yet known, and the finish.

Sign-off
--------

``signoff run signoff/rast_tile.toml --out build/signoff/rast_tile -j 4
--record`` on the final database: SIGNOFF FAIL, 22 checks passed; failed
rtl, structure and clocks; slack open on its pending row. The figures are in
``runs/signoff.csv``.

===========  =======  =====================================================
Check        State    Item and figure
===========  =======  =====================================================
slack        open     setup/func/SS -312.7 ps, 1,576 of 21,232 endpoints;
                      setup/func/TT -163.3 ps and FF -109.8 ps, rst_n to
                      u_tile_out/credits[3]; hold +2.9 ps FF
clocks       fail     slew/func/TT and slew/shift/TT: 75.4 ps against 60 at
                      u_tile_in/cfg_q[86]/CLK, 1 of 10,622 clock pins;
                      port skew 25.1 ps against 47.2 passes
structure    fail     unread_input: 19 inputs, in_data[220] to in_data[224]
                      and 14 more, not listed under [[allow]]
rtl          fail     random: 24 differences from the RTL in 64 runs of
                      20,000 cycles, out_data[8] onward in cycle 0; 81 of
                      32,290 compare points (u_tile_out.out_data) rest on
                      the random runs
drc          pass     0 violations, 14,227 stock markers
lvs          pass     metal and vias traced to every pin
routing      pass     0 router violations
ir           pass     0.19% (1.34 mV), fed over the M5 pin shapes
power        pass     8.78 mW (clock 3.33, leakage 0.185)
mutants      pass     93.3%, control logic 100%
===========  =======  =====================================================

Design, bench, size, coverage, placement, crossings, grid, equiv, electrical,
parasitics, corners, exceptions, constrained, sdc, gatesim and goals pass.
Lock, frozen, rebuilt, macros, antenna, levels, faults and record print N/A.

Checks written for this pass
----------------------------

- ``grt_congestion.py`` fails on a log whose congestion table shows overflow
  (5 left, exit 1) and on a log whose table has no Total row. Both were run
  on edited copies of a table before the stage used it.
- The view step fails on an SDC with no ``set_driving_cell``: run on its own
  output, it stopped with "no set_driving_cell ... to leave out".
- The congestion map fails when the map file or the picture is missing.

Not run or not checked
----------------------

- Timing repair at global route (SKIP_INCREMENTAL_REPAIR, flow settings).
- The ECO stage to its end (see ECO stage).
- The cause of the reloaded clock tree database's hold figure.
- IR drop fed at the top's M6 crossings (design review DR-12): sign-off fed
  the tile over its M5 pin shapes.
- Flat timing with the top, the scan flush test, and the views read by the
  top's flow.
- The placement stages were not rerun; their keys were adopted.

Pictures: ``runs/pictures/tile_route_r1.png`` (routed layout, supply nets
hidden) and ``runs/pictures/tile_grt_r1.png`` (congestion map).
