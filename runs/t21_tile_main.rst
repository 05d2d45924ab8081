Run t21: main's tile
====================

Run t21 lays out the tile of 3d067ae (the descent's corner rule of d07c174
and the lanes' select registers of ea9b9f0 and 3d067ae, on the RTL of
2f25ecc) with ``scripts/tile_flow.sh grt`` on eight threads
(``FLOW_CPUS=0-7``), in a build folder that started empty on a new machine.
Run t20, on 2f25ecc, was lost with the earlier machine after its synthesis.

Two starts came before it:

=====  ========  =====================================================
Start  RTL       Stopped at, and why
=====  ========  =====================================================
t21a   d07c174   after placement: -67.8 ps, TNS -4.9 ns after detailed
                 placement's repair, every worst path from
                 ``u_setup/phase[6]`` through the lanes' operand select
                 into ``lane_rest`` (28 gates; the adds began 146 ps
                 after the clock, behind the phase register's load)
t21b   ea9b9f0   in placement: synthesis kept two of the six select
                 registers, the elements of one array merged despite
                 ``keep``
=====  ========  =====================================================

==============================  ===========================================
Figure (t21)                    Value
==============================  ===========================================
synthesized cells, area         96,576, 12,585.0 um2, 13,755 flops;
                                sign-off size check 89,516 buffers and ties
                                aside (limit 90,000)
stage times                     synthesis 3.9 min, floorplan 3.1, placement
                                21.8, tree 87.3 (its repair 79 min)
placement, ideal clocks         -130.7 ps before the setup repair, +0.6 ps
                                after it; -2.6 ps (TNS -5 ps) after
                                detailed placement's repair
after placement                 68.5% of the core; RVT 13.7%, LVT 68.9%,
                                SLVT 17.4% of 100,191 logic cells
tree, before repair             -105.6 ps, TNS -12.41 ns; hold -39.6 ps,
                                TNS -10.57 ns at FF
tree, after repair              -42.3 ps, TNS -2.49 ns; hold -28.6 ps, TNS
                                -0.26 ns (4,503 hold buffers, +2.2% area)
``cts_report`` (port budgets    -71.3 ps, TNS -4.85 ns; hold -41.6 ps, TNS
from the mean clock arrival)    -2.15 ns
after the tree                  72.9% of the core; RVT 17.3%, LVT 65.4%,
                                SLVT 17.4% of 108,366 logic cells
==============================  ===========================================

At placement the lanes now start from their own select registers and end
within 3 ps of the clock (``u_setup/g_lane[3].negative`` into
``lane_rest[2][36]``, -2.6 ps, 24 gates), against -67.8 ps in t21a.

After the tree every one of ``cts_report``'s ten worst paths runs from
``u_region/node_column2[110]`` through edge 1's corner test into the
descent's pick and queue registers (``u_queue/count``, ``column_copy``,
``slot_copy``): 730 ps of logic, launched at a late clock arrival of 503.6
ps and captured at an early, derated 352.5 to 357.5 ps. The corner rule's
mask is not on these paths. ``cts_report`` reads 29 ps worse than the
stage because it times the clock wires with the platform's 51 ohm/um and
not on M5 as the stage does (-73.4 ps against -42.3 ps on the same
database in a scratch session).

A scratch session on the tree (M5 clock wires, late arrivals) splits the
worst path's 122.7 ps of skew into 43 ps of gate balance, 31 ps of spread
within the groups and 49 ps of derate:

==============================================  ==================  ==============
Group                                           Sits on             Arrival (ps)
==============================================  ==================  ==============
``column_copy``, ``slot_copy``, ``row_copy``    free branch         413 to 425
``pick_index``, ``u_queue/count``, masks        free branch         412.5 to 413.8
``node_column*``, ``node_rows`` (1,230)         gate ``_28319_``    455 to 490
every free register (540)                       port, then delay    mean 425.3
                                                buffers
==============================================  ==================  ==============

The gate balance aimed every gate at the latest group's mean (13 registers
of setup at 468.3 ps), so it put 43 ps ahead of the descent's gate, which
had stood level with the free registers; and the free registers' branch
left the clock port beside the trunk, so a path between a free and a gated
register shared no clock buffer and the derate counted on both latencies.
52de80e moves the free branch below the trunk's first buffer (dropping
delay buffers while the free registers keep their mean) and aims the
balance at the free registers' mean. Rebuilt from t21's placement with the
stage's own steps, before repair:

===========================================  ==========  ==========
Figure (before the tree's repair)            t21         52de80e
===========================================  ==========  ==========
worst setup at SS                            -105.6 ps   -65.7 ps
setup TNS                                    -12.41 ns   -8.89 ns
worst hold at FF                             -39.6 ps    -15.8 ps
hold TNS                                     -10.57 ns   -1.93 ns
``node_column2`` into ``column_copy``        -105.6 ps   -47.7 ps
balance delay buffers                        89          8
===========================================  ==========  ==========

The repair after the rebuilt tree, and its global route, are not measured.

Global route
------------

The stage took 75 min on eight threads, most of it in its repair. It has no
overflow:

=====  ==========  ==========  =======
Layer  Resource    Demand      Usage
=====  ==========  ==========  =======
M2     488,038     276,660     56.69%
M3     721,366     401,412     55.65%
M4     552,782     139,162     25.17%
M5     531,863     90,662      17.05%
=====  ==========  ==========  =======

=================================  ==========  ==========  ==========  ==========
Point                              Setup (ps)  TNS (ns)    Hold (ps)   TNS (ns)
=================================  ==========  ==========  ==========  ==========
before repair                      -94.0       -18.09      -32.2       -0.35
after repair and legalization      -67.1       -7.88       -9.2        -0.01
=================================  ==========  ==========  ==========  ==========

The worst paths are the descent's loop of the tree section (-67.1 ps into
``u_queue/count[0]``). With 67 ps left the detailed route was not started:
the tree of 52de80e changes the tree stage's key, so the next run of main's
tile redoes the tree and the global route on t21's placement.

.. image:: pictures/tile_place_t21.png

.. image:: pictures/tile_congestion_t21.png

Not reached: the detailed route, the ECO, the Vt recovery, the views and the
sign-off.
