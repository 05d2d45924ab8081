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
