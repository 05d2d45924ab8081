Runs t13 and t14: rast_tile placement with setup repair
=======================================================

The placement step of both levels now repairs setup with ideal clocks: once
after the stock slew, load and fanout repair, before legalization
(``flow/common/place_repair.tcl``), and in up to three rounds of repair and
legalization after it (``flow/common/place_dp_post.tcl``). Both by
``scripts/tile_flow.sh report``; the synthesis and floorplan of each run are
the stock flow's of its commit.

=====  ===========================  =========  ==========================================
Run    RTL / flow                   Cores      Note
=====  ===========================  =========  ==========================================
t11    c004600's tile RTL, main     0-7        no placement repair; the run then routed
       at ba6dcb9                              (runs/t11_tile_back.rst)
t13a   c004600's tile RTL, 83af27a  0-3        the rounds without the dont-use list: 12
       before its amendment                    registers left SLVT, the placement
                                               report stopped on them
t13    c004600's tile RTL, 22f326c  0-3, 8-11  the rounds with the dont-use list
t14    f65648d's tile RTL (head),   8-11       the head: descent stage 1 reworked and
       main at ee911a5                         the placement repair
=====  ===========================  =========  ==========================================

Result at placement
-------------------

Slow corner, ideal clocks, placement parasitics; the project's placement
report (``place_report.txt``) on the placed database:

====================================  ============  ============  ============  ============
Figure                                t10           t11           t13           t14
====================================  ============  ============  ============  ============
tile RTL                              c004600       c004600       c004600       f65648d
worst setup, before the new repair    -88.8 ps      -103.3 ps     -102.0 ps     -27.2 ps
after the repair, before legalizing   n/a           n/a           -20.4 ps      +1.7 ps
after the first legalization          n/a           n/a           -20.6 ps      -2.3 ps
rounds taken                          n/a           n/a           2             1
worst setup slack, placed             -88.8 ps      -103.3 ps     +0.1 ps       +1.2 ps
total negative slack                  -3.3 ns       -10.5 ns      0             0
worst hold slack, FF, ideal clocks    +21.0 ps      +20.7 ps      +17.6 ps      +20.6 ps
logic cells                           87,695        89,620        89,636        85,956
RVT / LVT / SLVT (%)                  13.3/68.0/    13.0/68.8/    13.0/67.9/    13.8/67.1/
                                      18.7          18.2          19.1          19.2
utilization of the core               60.8%         61.8%         61.8%         59.7%
placement stage                       1,105 s       896 s         1,396 s       1,030 s
====================================  ============  ============  ============  ============

t10 and t11 placed the same RTL (t11's checks aside, which synthesis
removes) with the same flow, on three and eight threads: -88.8 and -103.3
ps. The two differ by the global placement's threads.

In t13 the repair before legalization took -102.0 ps to -20.4 ps, and two
rounds after it took the legalized -20.6 ps to +0.1 ps. At the head (t14)
the reworked stage 1 leaves -27.2 ps to the repair (run t12 of the same RTL
placed -25.7 ps without it); the first repair resized 18 cells (11 of them
Vt swaps), one round 3 more. Every register stays RVT and SLVT stays under
its 28% in both runs.

Synthesized cells of t14 by unit (``synth_units.txt``; the floorplan swaps
each flop for its scan flop one for one; gates are clock gates):

============  ========  ========  ========  ============
Unit          Cells     Flops     Gates     Area (um2)
============  ========  ========  ========  ============
u_region      34,473    3,291     8         4,322.9
u_setup       24,683    2,860     16        3,187.2
u_stamp       20,267    3,030     5         2,648.3
u_tile_in     7,307     2,452     9         1,105.7
u_tile_out    540       203       3         85.7
top level     18        5         0         2.2
total         87,288    11,841    41        11,351.9
============  ========  ========  ========  ============

Ten worst setup paths of t14 (SS, ideal clocks), all in u_region::

   slack depth  startpoint -> endpoint
     1.2    24  g_test[0].test_a_pos -> row_copy[2]
     1.7    24  g_test[0].test_a_pos -> column_copy[8]
     2.1    23  column_copy[0] -> node_rows[240]
     2.5    24  g_test[0].test_a_pos -> column_copy[1]
     2.6    23  g_test[0].test_a_pos -> row_copy[7]
     3.0    23  column_copy[0] -> node_rows[239]
     4.0    22  node_rows[371] -> column_copy[3]
     4.3    23  g_test[0].test_a_pos -> row_copy[3]
     5.5    24  g_test[0].test_a_pos -> row_copy[1]
     6.4    23  g_test[0].test_a_pos -> column_copy[4]

Picture of t14's placement: ``runs/pictures/tile_place_t14.png``. Neither
t13 nor t14 has been taken past placement; the routed run of this RTL
family is t11 (c004600, no placement repair).
