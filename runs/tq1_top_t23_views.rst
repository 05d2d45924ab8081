Run tq1: main's top on t23's views, to global route
====================================================

rast_top of 2a78ff2 (main's top RTL, as at 526db82) from an empty build
folder through global route, ``scripts/top_flow.sh grt`` with
``TILE_VIEWS`` and ``TILE_GDS`` naming run t23's views and layout (variant
rec). Synthesis to the tree ran on six threads (``FLOW_CPUS=8-13``). The
global route stage was stopped once, 51 minutes in, to free memory for the
tile's detailed route, and ran again from the tree's database on one thread
(``FLOW_CPUS=14``). t23's tile fails two sign-off checks (runs/t23_tile_main.rst)
and a tile laid out from main's synthesis settings replaces it, so this run
is a rehearsal of the top on a tile with main's pins and timing, not the
layout of record.

Stage times (minutes): synthesis 1.2, floorplan 1.3, placement 42.9, tree
20.8, its report 0.5, global route 50.3 on one thread (21.3 of it the
router), its report 1.0.

==========================================  =================================
Figure (slow corner setup, fast hold)       tq1
==========================================  =================================
placement, after its repair (ideal          -16.7 ps, TNS -0.06 ns
clocks)
detailed placement, after three rounds      -19.1 ps (``u_bcast/u_col0_stage2/
                                            valid_out[0]``)
``hop_reach`` on the placement              fails: 9 of 3,600 tile inputs
                                            beyond 164.7 um, worst 175.8 um
                                            (``u_tile_r2c0/in_valid`` from
                                            ``u_col0_stage2/valid_out[2]``);
                                            every other tile input within
tree, before repair                         -877.5 ps; hold -134.5 ps
tree, after repair and legalization         -97.3 ps; hold -16.2 ps (TNS
                                            -0.65 ns)
falling-edge hop into the tiles             least margin +188.3 ps (global
                                            route), no tile at or below zero
global route                                0 overflow; 2,099,897 um
global route, before its repair             -220.7 ps, TNS -23.3 ns; hold
                                            -37.0 ps
global route, after its repair              -101.8 ps, TNS -1.96 ns; hold
                                            -37.0 ps, TNS -4.02 ns
==========================================  =================================

Worst paths after the repair on the routes:

::

  -101.8  rst_n -> u_rst/bcast_chain_n[0]/D (set_max_delay 1900 ps)
   -84.2  u_ingress/ready_seen_q/QN -> u_ingress/tri_ready/D
   -79.9  tri_data[66] -> u_ingress/pin_reg_bind_q/D
   -37.0  tri_data[254] -> u_ingress/pin_config_q/D (hold at FF)

The reset path spends 287 ps in four repeaters between ``u_rst/_29_``
and the chain's first register. The hold miss at ``pin_config_q`` comes
with its clock pin 159 ps later than the input's reference latency (756.9
against 597.6 ps at FF) and eleven hold buffers already on the path. At
global route the worst tile's registers stood 52.4 ps off the top's
(``tile_clocks``). Neither cause was traced further in this run.

.. image:: pictures/top_congestion_tq1.png
