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

The tree stage was running at the commit of this record.
