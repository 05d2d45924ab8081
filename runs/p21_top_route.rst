Run p21: the top of 526db82 on t19's routed views, to global route
===================================================================

rast_top of 526db82 (the RTL of main's top at 2f25ecc) from synthesis
through global route (``scripts/top_flow.sh grt``, six threads, cores 8-13),
with the tile views written from t19's routed ``base`` database, one corner
a session (``flow/common/views.tcl``, ``FLOW_VARIANT=base``), in a build
folder that started empty. The views are those of the routed tile before
its ECO; the tile's LEF is the one its later variants write.

==========================================  =================================
Figure (slow corner setup, fast hold)       p21
==========================================  =================================
stage times                                 synthesis 2.2 min, floorplan 1.9,
                                            placement 69.4, tree 30.5 and its
                                            report 0.8, global route 44.2
                                            before its repair
placement, after its repair (ideal          -7.2 ps (scan lock-up latch into
clocks)                                     ``u_tile_r0c3/scan_in[3]``)
detailed placement, after three rounds      -60.4 ps, TNS -0.69 ns: the
                                            broadcast's ``sleep_out`` and
                                            ``valid_out`` from stage 1 into
                                            the falling stage 2
tree, before repair                         -833.8 ps; hold -149.4 ps
tree, after repair and legalization         -5.9 ps; hold -84.2 ps, TNS
                                            -16.5 ns (hold repair inserted
                                            none at
                                            ``u_ingress/g_decode[0].is_triangle``)
tree, register latency                      742.5 to 1108.6 ps; outside the
                                            leads 1033.4 to 1108.6 ps (75.2
                                            ps); port registers 72.5 ps
falling-edge hop into the tiles             least margin +198.9 ps (global
                                            route), no tile at or below zero
global route, overflow                      616 (M3 114, M4 19, M5 192,
                                            M6 145, M7 138), 313 gcells
global route, before its repair             -373.1 ps, TNS -49.4 ns; hold at
                                            FF -100.9 ps
==========================================  =================================

The overflow lies at the three channel intersections of the middle row
crossing (y about 357 um, x about 156, 324 and 466 um), where the column
channels meet it: 274 of the 313
gcells lie in the three 50 um squares that hold these points. Run tp2, with the tile's
placeholder, ended its global route with 597 overflow, by layer much as
here; where it lay was not recorded. The worst
paths at global route run from the broadcast's stage 0 into stage 1
(``u_bcast/u_col3_stage0/valid_out[0]`` into a stage 1 clock gate's enable,
-373.1 ps; ``u_col1_stage0/beat_out[138]`` into ``stage1/beat_out``,
-372.8 ps); whether their wires detour round the congested intersections
was not traced.

The stage's repair on the routes (``repair_design`` inside an incremental
global route) printed no iteration after 89 minutes on the congested
route and was stopped; the figures above are ``report_grt.tcl`` on the
route that the stage wrote before its repair. The detailed route was not
started.

.. image:: pictures/top_congestion_p21.png

Open from this run: the crossing's capacity at the channel intersections,
the hold repair after the tree, and the placement's falling-stage hops.
