Run t19: rast_tile with the vertex window
=========================================

Run t19 lays out the tile of e44c925 (the descent's vertex window, formed in
setup, the six-entry region queue, and the descent's ready and next-root
decisions without the cycle's corner tests) by
``TILE_FINAL_VARIANT=rec scripts/tile_flow.sh views`` on eight cores
(``FLOW_CPUS=0-7``), in a build folder of its own that started empty.
Main's tile RTL is that of e44c925 at every later commit of this record.

Two earlier starts on the same RTL line were stopped in their floorplan's
timing repair, each for a path in the window's lanes (``u_setup/lane_rest``
through the 25-bit add of a division step): at 9154b64, with a ripple carry,
-148.4 ps among 1,187 failing endpoints while the repair ran; with a
Brent-Kung carry network the tile synthesized to 97,540 cells, 1,279 more
than at e44c925, about 90,400 buffers and ties aside if its buffers are as
many, over the ceiling (the size check was not run on it).
e44c925 splits the add in two ripple halves with the upper one formed for
both carries, and the floorplan's repair then ends with every path met
(+0.58 ps).

==============================  ===========================================
Figure (t19)                    Value
==============================  ===========================================
synthesized cells, area         96,261, 12,541.6 um2, 13,691 flops;
                                sign-off size check 89,139 buffers and ties
                                aside (limit 90,000)
units                           ``u_region`` 40,970, ``u_setup`` 27,474,
                                ``u_stamp`` 20,119, ``u_tile_in`` 7,306
after placement                 13,711 um2, 67% of the core (t18 64%)
Vt mix after placement          RVT 13.8%, LVT 68.2%, SLVT 18.0% of cells
stage times                     synthesis 6.7 min, floorplan 5.5 min,
                                placement 39.8 min
==============================  ===========================================

Placement, ideal clocks, placement parasitics, slow corner:

=======================================  ===========  ==========  ==========
Step                                     Setup (ps)   TNS (ns)    Failing
=======================================  ===========  ==========  ==========
before the placement's setup repair      -158.3       -4.00       399
after it (flow log)                      -3.3         -0.003      2
after detailed placement's repair        +0.4         0           0
timing session on ``3_place.odb``        -4.4         -0.02       n/r
=======================================  ===========  ==========  ==========

The timing session (``read_db``, the slow libraries, ``3_place.sdc``,
``estimate_parasitics -placement``, no derate) lists the worst endpoints in
setup alone::

   u_setup/culled$_DFFE_PP_/D           -4.36  (from det_high_sum, 24 gates)
   u_setup/lens_sum[0][122]$_DFFE_PP_/D -3.38
   u_setup/lane_rest[2][39]$_DFFE_PP_/D -2.60
   u_setup/edge_a[0][144]$_DFFE_PP_/D   -1.86
   u_setup/edge_a[0][146]$_DFFE_PP_/D   -1.79

No path of the descent is among them; t18's worst, from the corner tests
through the queue's full decision into ``root_slot`` (-62.0 ps), is gone.
Before the repair the window's lanes were the worst paths (-158.3 ps on
``lane_rest``); the repair took them to -3.3 ps, mostly by faster Vt (1,175
of its 1,352 resized cells). The share of SLVT after placement, 18.0%, is
under the 28% cap; t16 ended at 15.8% after its recovery.

.. image:: pictures/tile_place_t19.png

The tree
--------

The tree stage took 141 min (8,460 s), its setup repair 2 h 8 min with the
5% of endpoints it works on and its hold repair most of the rest (4,983
buffers, +2.5% area). Its own reports:

=========================================  ===========  ==========  ===========  ==========
Point (slow corner setup, fast hold)       Setup (ps)   TNS (ns)    Hold (ps)    TNS (ns)
=========================================  ===========  ==========  ===========  ==========
after the tree, before repair              -116.6       -16.37      -26.5        -5.85
after repair and legalization              -45.3        -0.96       -13.6        -0.07
``cts_report`` (port budgets from the      -55.1        -0.60       -33.0        -2.07
mean clock arrival)
=========================================  ===========  ==========  ===========  ==========

``cts_report`` puts the worst path on the port ``in_valid`` into
``u_tile_in/in_ready`` (-55.1 ps; the register's clock arrives at 396.8 ps,
against a mean of 487.3 ps from which the port's budget is set), then
setup's lens sums from the multiplier (-24.8 ps) and the window lanes from
the descent's ``res_ready`` (setup's stall, -22.1 ps), the ``sleep`` port
into the wake counter (-20.3 ps) and the descent's ``column_copy`` from its
extent registers (-15.9 ps). The core is 71.4% full after the tree; the Vt
mix is RVT 18.2%, LVT 63.7% and SLVT 18.1% of 105,224 logic cells. t17, on
the RTL of 1144792, ended its tree at -32.3 ps (TNS -0.11 ns) and hold
-13.0 ps.

An exploration session of its own (``run`` in a scratch folder, the stage's
own steps on a copy of ``3_place.odb``: ``cts_pre.tcl``, the same
``clock_tree_synthesis``, legalization, the gate balance of
``flow/tile/cts_post.tcl``, the SDC again) gives the state the repair starts
from, at the slow corner with placement parasitics:

==========================================  ==========================
Figure (after the tree, before repair)      Value
==========================================  ==========================
worst setup slack                           -116.6 ps
TNS                                         -16.4 ns
register clock arrivals                     423.0 to 501.2 ps (13,621
                                            registers)
gate balance                                76 delay buffers ahead of
                                            the clock gates
==========================================  ==========================

The worst endpoint is a clock gate of the region queue's slots, whose
enable comes from the stamp tester's pop: the output FIFO's count, the
stamp tester's advance and ``head_pop``, then the queue's ``take_pop``
through buffer trees of fanout 45, 23, 17, 46 and 30 (the six slots' 1,392
data selects share the net) into the gate's enable at 1,271.1 ps, against
1,154.4 ps required, since the gate's clock arrives at 295.6 ps and the FIFO
register's at 452.3 ps. Next come the test enables of the descent's and
setup's clock gates (-104.6 to -55.5 ps) and then the descent's
``slot_copy``, ``column_copy``, ``mask0``, ``mask1`` and ``pick_index``
and the queue's ``count`` (-76.2 to -53.9 ps): paths that placement left
near zero with ideal clocks lose the 78 ps spread of the registers' clock
arrivals. The flow's own repair took the failing endpoints from 750 to 103.

Global route
------------

The stage took 60 min (3,600 s) on eight threads, most of it in its setup
repair. Its global route has no overflow:

=====  ==========  ==========  =======
Layer  Resource    Demand      Usage
=====  ==========  ==========  =======
M2     488,466     275,691     56.44%
M3     721,366     386,529     53.58%
M4     552,782     131,917     23.86%
M5     531,863     83,667      15.73%
=====  ==========  ==========  =======

``grt_report`` (global-route parasitics, slow corner setup, fast hold):

=====================================  ===========  ==========  ===========  ==========
Point                                  Setup (ps)   TNS (ns)    Hold (ps)    TNS (ns)
=====================================  ===========  ==========  ===========  ==========
before repair                          -74.9        -16.98      -12.8        -0.15
after repair and legalization          -50.2        -4.39       +8.4         0
=====================================  ===========  ==========  ===========  ==========

A timing session on ``5_1_grt.odb`` (the same parasitics) lists 314
failing endpoints after the repair. By start and end register:

=================================================  =========  ===========
Family (start -> end)                              Endpoints  Worst (ps)
=================================================  =========  ===========
``u_region/res_ready`` -> ``u_setup/lane_rest``    138        -50.2
port ``in_valid`` -> ``u_tile_in/in_ready``        1          -34.7
``u_setup/step_held`` -> ``u_setup/lens_sum``      3          -34.6
``u_region/node_column3`` -> ``column_copy``       7          -25.9
``u_region/row_copy`` -> ``node_rows``             29         -25.6
``res_ready`` -> ``lane_below``, ``lane_above``,   10         -24.4
``lane_place``
``u_setup/phase`` -> ``u_setup/g_unit``            20         -14.0
``scan_en`` -> descent registers (shift mode)      15         -14.0
=================================================  =========  ===========

The lanes' worst paths run 27 to 30 gates, already SLVT: the descent's
``res_ready`` enters setup's ``advance`` and the window step's start, which
selects the lanes' operands ahead of the 25-bit add.

Detailed route and finish
-------------------------

The detailed route took 170.6 min (10,236 s) on eight threads, peak 30.5
GB, in six iterations (violations 38,569, 6,770, 5,825, 288, 11, 0); t16's
took 63.6 min. It ends with no DRC violation and no antenna violation:
517,541 um of wire, 1,100,064 vias. Fill 25 s, finish 10.6 min, its report
4.9 min.

``finish_report`` (extracted parasitics):

=========================================  ==============================
Figure (t19 base, finish)                  Value
=========================================  ==============================
worst setup slack, slow                    -43.2 ps, TNS -3.12 ns
worst hold slack, fast                     +3.7 ps, TNS 0
worst paths                                ``u_setup/step_held`` ->
                                           ``lens_sum[0][40]`` (-43.2 ps,
                                           19 gates);
                                           ``u_setup/phase[6]`` ->
                                           ``lane_rest[2][*]`` (-42.8 to
                                           -37.0 ps, 24 and 25 gates)
clock latency, slow                        186.8 to 480.2 ps (the
                                           skew of 279 ps is to the
                                           descent's ``column_copy`` copies)
utilization                                71.7% of the core
Vt mix, 106,063 logic cells                RVT 18.8%, LVT 62.4%, SLVT 18.8%
=========================================  ==============================

The route's parasitics moved the worst path off ``res_ready``: the lanes
now fail from setup's own phase register through the operand select, and
the lens sums from ``step_held`` through a fanout-64 buffer tree
(146 ps in its last buffer). Both paths keep LVT cells, so the ECO
stage's Vt moves can reach them.

.. image:: pictures/tile_final_t19.png

.. image:: pictures/tile_congestion_t19.png

Two variants of the tree step, each in the same exploration session, did
not help: ``-balance_levels`` gave the same tree (-116.6 ps, TNS -16.4 ns),
and clusters of at most 10 sinks within 25 um gave -130.0 ps, TNS -15.2 ns
and clock arrivals from 419.4 to 513.6 ps.

Two causes are for the next change: the tree's spread (t16r ended at 88.5
ps after the gate balance; the free leaves are not balanced) and the
queue's pop, which drives the slots' clock gates from the same net as their
data selects.

Exploration: the tree's leaf balance
------------------------------------

A scratch session on a copy of the tree's database (``4_cts.odb``) measured
the clock arrivals at the slow corner and tried one balance of the tree's
leaves. Nothing of it is in the flow.

=========================================  ==================================
Figure (t19 tree, slow corner)             Value
=========================================  ==================================
register arrivals                          414 to 519 ps, median 482 ps
                                           (13,621 registers, 1,639 leaf
                                           buffers, at most 7 ps within a
                                           leaf)
registers on the root, not gated           534, mean 455 to 462 ps
                                           (``u_tile_in`` 353 of them)
gated groups after the gate balance        means 472 to 492 ps, up to 70 ps
                                           within a group
=========================================  ==================================

The balance put a BUFx2 ahead of every leaf buffer more than 10 ps early
against the gates' 480 ps aim, in four passes (218 delay buffers). Before
repair it gave -153.3 ps, TNS -51.5 ns and hold -64.6 ps, against -116.6 ps
and -16.4 ns without it: the worst paths moved to the descent's
``node_rows`` and to the queue's gate enables from the output FIFO's count,
and some leaves came out up to 66 ps late (BUFx2 chains driving large leaf
buffers). The early leaves served partly as useful skew for the descent's
launch registers, so the tree stays as the flow builds it.

ECO rounds
----------

Each round runs the ECO stage (``flow/common/eco.tcl``) on ``base``'s
routed database, eight threads. The figures are the repair's own, on
extracted parasitics with the changed nets estimated from the global route;
every round but e6 was stopped ahead of its detailed route, and e6's
route was killed (below).

=======  ========  =================================================  ==========  ==========  ==========
Round    Commit    Before the repair                                  Start (ps)  End (ps)    Failing
=======  ========  =================================================  ==========  ==========  ==========
e1       526db82   none                                               -43.2       -36.7       154
e2       0b849e8   clock lead, registers moved one at a time (107,    n/r         n/r         n/r
                   13 min); stopped for the choice below
e3       8252002   clock lead, one pass chosen on one timing, 111     -30.1       -26.4       93
                   registers
e4       37f0d8d   clock lead in passes (the second moved none)       -29.9       n/r         n/r
e5       d2c43c1   lead, then lag on 116 registers, 462 buffers       -53.0       n/r         n/r
e6       a32836c   lead, then lag on 106 registers, 175 buffers       -13.3       -14.0       65
=======  ========  =================================================  ==========  ==========  ==========

"Failing" counts the endpoints under the repair's 5 ps margin.

A timing session on ``base`` (``load_routed``, both corners) listed 312
failing endpoints; 223 were launched by four registers whose own inputs
had 202 to 531 ps to spare:

=============================  ==========  ==========  ===========
Launch register                Endpoints   Worst (ps)  Into it (ps)
=============================  ==========  ==========  ===========
``u_setup/phase[4]``           94          -22.1       529.0
``u_region/res_ready``         75          -27.2       202.4
``u_setup/phase[6]``           29          -42.8       530.7
``u_setup/step_held``          25          -43.2       520.9
=============================  ==========  ==========  ===========

The clock lead (``flow/tile/eco_clock_lead.tcl``) moves each register whose
launched paths fail up the clock tree, one tree buffer (37 to 47 ps) or two
(72 to 81 ps), while the paths into it, scan enable included, keep 10 ps.
The same session with the lead applied left 135 failing endpoints:

=================================================  ==========  ==========
Family after the lead                              Endpoints   Worst (ps)
=================================================  ==========  ==========
``u_setup/res_valid`` -> ``lane_rest``             54          -29.9
``u_region/row_copy`` -> ``node_rows``             23          -21.8
port ``in_valid`` -> ``u_tile_in/in_ready``        1           -19.5
``u_region/slot_copy`` -> ``node_rows``            24          -18.3
``scan_en`` -> descent registers                   24          -11.0
=================================================  ==========  ==========

``res_valid`` can't lead, since the paths into it carry the cull decision.
It reaches the lanes' 25-bit add through ``advance``, ``in_front`` and the
window start that selects the operands, although ``advance`` is high in
every phase 6: the stall holds phase 4. The lag (same script) then delays
the capture registers whose launched paths have room (the lane registers
about 450 ps) through BUFx2 chains at their clock pins. Round e5 measured one
buffer's delay in the session, before its net had parasitics, at under 5
ps, and over-delayed; e6 takes 15 ps a buffer, an assumed figure that the
routed round has to confirm.

After e6's repair the worst endpoint is ``u_setup/lane_rest[0][18]``
(-14.0 ps, TNS -0.22 ns), 65 endpoints under the margin; hold -9.1 ps at FF
on one endpoint (``u_region/ahead_wait``'s scan input); 700 cells added
with the lag's 175 buffers, 51 moved. Its detailed route, which routes
every signal net again, was killed by the machine's out-of-memory handler
17 min in (28.5 GB resident, the first iteration half done with 8,370
violations), while a CI rehearsal shared the memory; it left no database. The RTL change that takes
``advance`` out of the lanes' operand select follows from this round.
