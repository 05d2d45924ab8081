Runs p20e3 and p20e4: the ECO stage on p20 with its cells kept off the tiles' edges
===================================================================================

p20's routed top (runs/p20_top_route.rst) through the ECO stage again, from
its base variant, after run p20e2 (runs/p20e2_top_eco.rst) stopped on 7 M2
spacing violations at ``u_tile_r0c2``'s edge.

p20e3: the route retry
----------------------

The same ECO at 7944228 (twelve threads, cores 3-14), with the retry of
5066446: the nets that a finished route's violations name are unrouted and
routed again, up to ECO_ROUTE_TRIES (3). Every step before the detailed route
repeated p20e2's figures exactly (2,401 slew misses, 2,898 buffers, 277 setup
and 167 hold endpoints, +5.0 ps setup and -1.2 ps hold on the estimate). The
first detailed route ended, after about 1 h 47 min and 61 iterations, on the
same 7 M2 spacing violations as p20e2, between the same four nets and
``u_tile_r0c2``::

  Metal Spacing  inst:u_tile_r0c2 net:u_bcast/net31102  (321.539, 239.940) - (321.552, 239.958) M2
  Metal Spacing  inst:u_tile_r0c2 net:net37397          (321.539, 286.074) - (321.552, 286.092) M2
  ... 7 in all: u_bcast/net31102, net37397, net37487, net40365

The retry destroyed the wires of those four nets and started a second route;
that route was stopped by hand in its first pass (58 violations at 80%),
unfinished, so whether the retry would have cleared them is not known.

The tile ``u_tile_r0c2`` spans x 321.552 to 466.272 um; the rows west of it
end at 320.436 um (tap cells), so the gap is 1.116 um. The seven markers are
13 nm wide, between the end of an M2 wire at x = 321.539 and the tile's
west edge at 321.552. Read then as the wires of new cells legalized at the
row ends turning up to the tile's M4 pins inside the gap (the base route,
with no cell of those nets at the row end, had none); p20e4 showed that
reading wrong (below).

Change for p20e4: the ECO legalizes its cells (the hooks' edits and the
repair's) outside a 4 um band around each tile (ECO_BLOCK_KEEPOUT_UM, hard
placement blockages made for each legalization and removed before the
placement check, fc87e77). On p20's base in a scratch session, 40 buffers
inside the bands moved out of them, check_placement passed and no blockage
was left. A route that leaves violations now writes its database before the
stage stops.

p20e4
-----

At fc87e77, fourteen threads (cores 1-14), from p20's base variant.

=========================================  ====================================================
Step                                       Figure
=========================================  ====================================================
window step                                236 registers, as p20e2
tie cells                                  80 split into 444 copies; 155 moved to their load
first legalization (hooks' cells)          total displacement 1,433 um, largest 5.6 um
repair_design, slew margin 20%             2,402 slew misses; 2,876 buffers on 2,401 nets,
                                           163 resized
repair_timing setup                        281 endpoints; 12 buffers, 135 upsized, 255 Vt
                                           swaps, 4 pin swaps
repair_timing hold, margin 10 ps           165 endpoints; 62 buffers
estimate after the repair                  +5.0 ps setup; -1.2 ps hold (cov0_credit)
cells added / moved / farthest move        3,394 / 341 / 401.5 um (a tie)
second legalization                        total displacement 7,188 um, largest 11.4 um
nets routed again                          56,227 (49,612 by fanout, 6,615 changed)
first detailed route                       1 h 32 min, 53 iterations: 48,285, 6,359, 3,066,
                                           510, 132, 81, 23, then 25 to 12; peak 27.1 GB
=========================================  ====================================================

The first route ended on 12 violations, all M2 spacing of 13 nm between a
wire's end at x = 321.539 and the west edge of ``u_tile_r0c2`` (11) or
``u_tile_r1c2`` (1), on seven new nets of the slew repair (net25411,
net37374, net38265, net40407, net40439, net40509, net40604). With the cells
4 um or more off the tiles the violations stayed, so their cause is the
edge, not the cells beside it.

Cause
-----

Tracks and tile origins, read from p20's base database:

========  ==========  ============  ========================================
Layer     Direction   Pitch, width  Track origin (x)
========  ==========  ============  ========================================
M1, M3    vertical    36, 18 nm     9 nm + 36 nm k
M2        horizontal  36, 18 nm
M4        horizontal  48, 24 nm
========  ==========  ============  ========================================

=========  ==============  ===============================================
Column     West edge (nm)  Nearest vertical tracks west of the edge
=========  ==============  ===============================================
0          12,144          3 nm (inside the spacing), 39 nm
1          166,848         15 nm (inside the spacing), 51 nm
2          321,552         27 nm
3          476,256         3 nm (inside the spacing), 39 nm
=========  ==============  ===============================================

Only column 2's west edge has a track at 27 nm: an M3 wire there keeps
exactly its 18 nm to the tile, so the router uses the track, but a V2 pad on
it reaches 14 nm past the track, to 13 nm from the tile. Every marker of
p20e2, p20e3 and p20e4 is such a pad. The ECO now puts signal obstructions
10 nm wide on M2 and M3 beside each tile's west and east edges for its
detailed route (ECO_BLOCK_EDGE_STRIP_NM, b2de946; made and removed on p20's
base in a scratch session, 64 strips), which takes that track (and any
within 28 nm of an edge) from signal routing. The keep-out band of fc87e77
stays.

The retry of p20e4 (7 nets unrouted, route again) was stopped by hand in
its first pass (184 violations at 50%), unfinished, to free the machine for
a rehearsal of CI; it has no result. Not run on p20e3 or p20e4:
sign-off, flat timing, scan flush, project checks, Vt recovery.
