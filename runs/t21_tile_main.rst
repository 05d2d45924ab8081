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
``slot_copy``): 730 ps of logic, launched at a clock arrival of 503.6 ps
and captured at 352.5 to 357.5 ps, so the tree takes 151 ps of the loop.
The corner rule's mask is not on these paths. t19 spread its registers'
arrivals from 423 to 501 ps.

.. image:: pictures/tile_place_t21.png

Not reached at this record's commit: the global route (running), the detailed
route, the ECO, the Vt recovery, the views and the sign-off.
