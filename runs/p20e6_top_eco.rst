Runs p20e5 to p20e7: the ECO stage on p20 with the tracks beside the tiles taken
================================================================================

p20's routed top through the ECO stage from its base variant, after runs
p20e2 to p20e4 (runs/p20e4_top_eco.rst) ended their detailed routes on M2
spacing violations at column 2's west tile edges, 27 nm east of an M3 track.

p20e5: strips beside the edges
------------------------------

At 622f7fb (the obstructions of b2de946, 10 nm wide on M2 and M3 beside each
tile's west and east edges), fourteen threads (cores 1-14). Every step
before the detailed route repeated p20e4's figures. The route's iterations
repeated p20e4's violation counts one for one:

=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==
Iteration  0       1      2      3    4    5   6   7   8   9
=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==
p20e4      48,285  6,359  3,066  510  132  81  23  23  20  20
p20e5      48,285  6,359  3,066  510  132  81  23  23  20  20
=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==

It was stopped by hand in its eleventh iteration. Read then as the router
holding the tile's own obstruction beside those pads already, so that a
narrow strip adds nothing; p20e6 showed that reading unfounded (below).

p20e6: strips over the tracks
-----------------------------

At 4f7abfb: each strip reaches from the tile's edge to the centre of every
M3 track within 32 nm of it (the V2 pad's half-length of 14 nm plus the M2
spacing of 18 nm), so that any wire or pad on such a track overlaps it.
Made and removed on p20's base in a scratch session: 48 strips on M2 and
M3, 27 nm wide at column 2's west edges, 3 to 21 nm at the others, none at
the east edges of columns 0 and 3, whose nearest tracks stand more than
32 nm off. The next usable track's pads end 22 nm from a strip, over the
spacing. The tiles' signal pins are on M4 and M5, so no pin lies under a
strip. (4f7abfb's message says 96 strips; they are 48.)

The ECO logged its 48 strips, and its route again gave 48,285 violations
after iteration 0 and the same progress counts into iteration 1 as p20e4
and p20e5. It was stopped by hand there.

Cause, read in the router's source (an earlier release than the one
installed; not tried on a small case): the router loads its design from the
database at its first command and keeps it for the session (its design
setup returns at once when a design is loaded); later edits of cells reach
it through callbacks, and obstructions are read only at that load. The ECO calls
``pin_access`` ahead of its global route, so the strips of both runs, made
just before the detailed route, never reached it. Neither run tested its
strips.

Change for p20e7 (994bbb5): the strips are made before ``pin_access`` and
removed after the detailed route, as before.

p20e7
-----

At 994bbb5, fourteen threads (cores 1-14), from p20's base variant; 2 h 11 min
in all (00:15 UTC end), peak 28.7 GB.

=========================================  ====================================================
Step                                       Figure
=========================================  ====================================================
edge strips (before pin access)            48 on M2 and M3
window step, tie cells                     as p20e4 (236 registers; 80 ties split into 444
                                           copies, 155 moved to their load)
first legalization (hooks' cells)          total displacement 1,433 um, largest 5.6 um
repair_design, slew margin 20%             2,401 slew misses; 2,891 buffers on 2,400 nets,
                                           163 resized
repair_timing setup                        263 endpoints; 22 buffers, 131 upsized, 242 Vt
                                           swaps, 4 pin swaps
repair_timing hold, margin 10 ps           166 endpoints; 63 buffers (RSZ-0064 left some)
estimate after the repair                  +5.0 ps setup; -1.2 ps hold (TNS -1.7 ps)
cells added / moved / farthest move        3,420 / 337 / 401.5 um (a tie)
second legalization                        total displacement 7,172 um, largest 11.8 um
nets routed again                          56,284 (49,612 by fanout, 6,672 changed)
detailed route                             1 h 29 min, 21 iterations: 48,733, 5,981, 3,153,
                                           497, 178, 82, 17, 14, 5, 5, 5, 3 (7 times), 2, 2,
                                           0
=========================================  ====================================================

The first iteration's count (48,733 against 48,285) shows the strips in the
router's design this time, and the route ended with no violation: the cause
of p20e2 to p20e4's markers is closed. Pictures:
runs/pictures/top_final_p20e7.png (routed), runs/pictures/top_congestion_p20e7.png.

p20e7t: sign-off timing
-----------------------

``signoff run signoff/rast_top.toml --only timing -D flow_variant=eco`` at
994bbb5 on p20e7 (eight jobs, 10 min):

=========================  ====================================================
Item                       Figure
=========================  ====================================================
setup, func, SS            -111.1 ps, 798 of 17,072 endpoints, TNS -18.72 ns
                           (p20et: -78.6 ps, 352, -5.57 ns)
setup, shift, SS           -18.2 ps, 2 endpoints (scan_in[19] into
                           u_col3_stage2's reset register)
hold, FF, both modes       -6.0 ps, 4 endpoints, cov3_credit the worst
slew, SS / TT / FF         279 / 148 / 99 pins over 320 ps (worst 536 ps, the SI
                           pin of u_col3_stage2's reset register)
clocks, corners, sdc,      pass
constrained, exceptions,
parasitics
=========================  ====================================================

Of the 798 setup misses, 783 are tile input pins of rows 0 and 3 (152 on
``u_tile_r3c2``, 145 on ``u_tile_r3c3``, 107 on ``u_tile_r0c3``, ...), the
falling-edge hops of p20et; 15 are in ``u_bcast`` and 5 in ``u_bind``. The
worst::

  u_bcast/u_col2_stage2/beat_out[212]$_DFF_N_/CLK   clock 1.4385 (fall, 967 ps of latency)
    QN (SDFLx1_R) 117 ps, _268_ (INVx4_L) 31 ps, place29171 (BUFx3_L, 16.2 fF) 163 ps,
    wire40318 (BUFx12f_R, 22.5 fF) 72 ps, wire 54 ps to u_tile_r3c2/in_data[212] at 166 ps slew
  capture u_tile_r3c2/clk at 1.5519 (609 ps of latency), view setup 186.7 ps, CRPR 55.6 ps
  slack -111.1 ps

Reading: the ECO's estimate (+5.0 ps setup) keeps the base layout's
extraction on every net that the repair did not touch, but the stage
routes every net of two pins or more again (ECO_CLEAR_FANOUT 2, which the
router's pin access needed in run t16's ECO), so the sign-off extraction
differs on all of them. The hops' column nets, rerouted, came out slower
than the estimate, and the slew repair's buffers on them (RVT among them)
did not make up for it. 280 slew pins are on the same rerouted nets: tile
pins of rows 0 and 3, ``u_merge_c*/u_stage_r1`` and the broadcast stages.
The second ECO round (``scripts/top_flow.sh eco2``: repair on this
extraction, then only the changed nets and those of 16 pins or more routed
again) is the next step.

Scan flush on p20e7's netlist (``make scan-flush-top``): the self-test 17 of
17 passed. Project checks (``make checks-top``): 6 of 6 passed, the tiles
within 36.7 ps of the registers' mean clock arrival (limit 47.2 ps).

p20v7: the Vt stage on p20e7
----------------------------

``TOP_RECOVER_SOURCE=eco scripts/top_flow.sh recover`` at 994bbb5 (one
thread), on the SPEF as sign-off reads it, 486 s to its database:

=========================  ===============================  ==============================
Figure                     entry                            exit
=========================  ===============================  ==============================
setup at SS                -111.1 ps, TNS -18.80 ns, 801    -111.1 ps, TNS -7.81 ns, 371
hold at FF                 -7.2 ps, 4 endpoints             -5.0 ps, 3 endpoints
RVT / LVT / SLVT           60.61% / 39.36% / 0%             58.59% / 41.39% / 0%
=========================  ===============================  ==============================

Speed-up round 1 took 1,162 cells one flavour faster (1,945 tried, 783
undone for hold regressions at ``u_ingress`` decode registers and two tile
pins); round 2 found no faster flavour for the 451 endpoints left, since the
top loads no SLVT cells. Hold round 1 took 4 cells to RVT (worst hold -7.2 to
-5.0 ps); the remaining three misses' paths had no cell left to slow. The
worst setup path kept its slack: its cells were LVT already, or RVT cells
whose swap broke hold elsewhere.

p20e8: the second round, keeping the routes of small nets
---------------------------------------------------------

``scripts/top_flow.sh eco2`` at e9fdf03 (eight threads) from p20e7: the
hooks' edits, then the repair with the wires of nets under 16 pins kept. Its
repair_design stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_bind/place20647/Y'
  and net 'u_bind/net20646' at grid (210045, 186105): found route to 1 pins, expected 4

the same net and error as p20e2's before the first round destroyed the
wires of every net ahead of its global route. Change (p20e9): the second
round routes every net again, as the first (ECO2_CLEAR_FANOUT 2); it then
repairs on p20e7's extraction for every net it leaves, which the first round
could only take from the base layout.
