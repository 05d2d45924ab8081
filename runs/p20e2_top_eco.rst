Run p20e2: the ECO stage on p20 again, with the slew limit on every pin
=====================================================================

p20's routed top (runs/p20_top_route.rst) through the ECO stage again, from
its base variant, on branch p20 at e655920, twelve threads (cores 3-14).
Against p20e (runs/p20e_top_eco.rst) it has the SDC's 320 ps slew limit on
every pin, the tile pins included (7967c8f), the input port registers'
window step (7967c8f, 3175010), tie copies for every load of a tie
(e2712df), the edits legalized ahead of the route (3175010) and the wires
of the nets routed again destroyed ahead of the global route (e655920).
Synthesis, tree and the first ECO's keys were adopted after the SDC change.

Stops before the run
--------------------

=====  =====================================  ==============================================
Try    Tool's line                            Cause and change
=====  =====================================  ==============================================
1      GRT-0116 global routing finished       a second round (``eco2``) from p20e's layout:
       with congestion (the ECO's first       the first round's incremental route had left
       global route)                          local overflow for its detailed route; the
                                              first route now allows congestion (a531a50)
2      none; stopped by hand                  the ECO script's edit changed the eco stage's
                                              key, so the second round reran the first
                                              round, whose start emptied p20e's variant
3      RSZ-0074 failed to build tree from     235 window edits and 444 tie copies left where
       global routes, u_bind/net20646,        the edits put them; now legalized ahead of
       route to 1 pins, expected 4            the route (3175010)
4      RSZ-0074, same net                     with the cells legalized; the detailed wires of
                                              the nets that the route redoes are destroyed
                                              ahead of the global route (e655920), as a
                                              session without wires had passed on p19e
=====  =====================================  ==============================================

The second round (``scripts/top_flow.sh eco2``) stays in the flow, not run.

ECO
---

=========================================  ====================================================
Step                                       Figure
=========================================  ====================================================
before, extraction                         -109.1 ps setup SS, TNS -14.06 ns; -12.9 ps hold FF
port-clock trim                            none over 40 ps: no edit
window step                                236 registers: cov0_credit's clock_match_1567
                                           bypassed; hold buffers off cov1 to cov3_credit's
                                           registers (two off cov2's) and 232 ingress
                                           registers (setup -0.1 to -56.9 ps, hold +19.8 to
                                           +45.1 ps)
tie cells                                  80 of several loads split into 444 copies; 155
                                           moved to their load, up to 401.7 um
global-route estimate                      -46.4 ps setup, TNS -0.16 ns; -12.6 ps hold
repair_design, slew margin 20%             2,401 slew misses, tile pins among them; 2,898
                                           buffers, 163 resized (887 s)
repair_timing setup                        277 endpoints to 0, +5.0 ps (estimate); 243 Vt
                                           swaps, 144 upsized, 16 buffers
repair_timing hold, margin 10 ps           167 endpoints; 64 buffers; -1.2 ps left on
                                           cov0_credit (RSZ-0064)
cells added / moved / farthest move        3,422 / 231 / 401.5 um (a tie)
nets routed again                          56,318 (49,612 by fanout, 6,706 changed)
detailed route                             1 h 44 min, 51 iterations: 44,979, 5,157, 2,514,
                                           305, 69, 30, then 7 to 14 to the end; peak 27.8 GB
=========================================  ====================================================

Result
------

The stage stopped on its own check (FLW-0849: the detailed route left 7
violations), so there is no final layout, report or GDS, and sign-off was
not run. The seven are M2 spacing violations between new nets and the east
edge of ``u_tile_r0c2`` (x = 321.54 um, y 239.9 to 322.3 um), all in the
channel beside that tile::

  Metal Spacing  inst:u_tile_r0c2 net:u_bcast/net31102  (321.539, 239.940) M2
  Metal Spacing  inst:u_tile_r0c2 net:net37397          (321.539, 286.074) M2
  Metal Spacing  inst:u_tile_r0c2 net:net40365          (321.539, 321.246) M2
  ... 7 in all, 4 nets

The repair's 2,898 buffers and the 444 tie copies were legalized into the
channels, some against the tiles' edges, where the router's M2 access of
their pins stood too close to the tile's obstruction (p8 left 3 such
violations in the crossings). The flow's estimate after the repair was
+5.0 ps setup and -1.2 ps hold, against -78.6 and -5.0 ps signed off on
p20e, with every tile pin under the 320 ps limit.

The rows stop 1.08 um short of each tile (MACRO_ROWS_HALO_X), so the
violations are the new nets' M2 wires in that gap, not cells on the tile's
edge. The ECO now destroys the wires of the nets that a finished route's
violations name and routes again, up to ECO_ROUTE_TRIES (5066446, not yet
run in an ECO).

Not run on this round: sign-off, flat timing, scan flush, project checks,
Vt recovery.
