Run t16: rast_tile at the frozen outline, tree to sign-off
=========================================================

Run t16 is the tile of 12cdf5b (the frozen RTL with the output stage storing
only the coverage word's live bits) and 1e31f5c's flow, by
``scripts/tile_flow.sh`` on eight cores (``FLOW_CPUS=0-7``) in a worktree of
that commit, build ``/var/cache/hunstanton/t16``. Runs t15 and t16s came
before it on the same day.

=====  ==========  =======================================================
Run    Commit      Outcome
=====  ==========  =======================================================
t15    0e5e0cb     the frozen RTL at the pinned outline, stopped in its
                   placement once the rtl check's cause was found in the
                   RTL
t16s   ea5153a,    the rtl check on the synthesized netlist: the stamp
       12cdf5b     word change (ea5153a, reverted) left the 81 points
                   undecided; the output stage change passed (run record
                   r1)
t16    12cdf5b,    placement, tree, global route, route, finish (below)
       1e31f5c
=====  ==========  =======================================================

Outline
-------

The outline is fixed at RTL freeze. Run t14's 145.26 um die (21,100 um2)
broke the locked goal of 21,000 um2, so the margin from core to die is now
three rows (0.81 um) instead of four, with the core unchanged at 143.10 um:
a 144.72 um die of 20,944 um2. The core holds the frozen RTL's synthesized
area with scan (12,215.2 um2, run t14) at 60%; t16's netlist is 11,322.8 um2
synthesized and fills 59.2% of it placed.

Clock tree
----------

On run t11's tree the gated groups' mean arrival at SS was 377 to 437 ps
against the free registers' 440 ps, the descent's node_rows branch earliest,
and the worst setup paths ended on gated registers up to 100 ps before
their launch. The tree stage now delays each early gate by a chain of BUFx2
(LVT) in front of its clock pin until its registers' mean meets the latest
group's (``flow/tile/cts_post.tcl``), before the stage's repair.

===========================================  ===============  ===============
Figure (SS, placement parasitics)            before balance   after balance
===========================================  ===============  ===============
gate groups' mean arrival (41 groups)        381.6 to 453.8   446.2 to 468.9
delay buffers ahead of the gates             0                53
all registers, earliest to latest            n/r              397.1 to 485.6
===========================================  ===============  ===============

The latest figure is from ``make checks-tile`` on the tree database (skew
88.5 ps, the spread inside the tree builder's subtrees).

Timing by stage
---------------

Slow corner for setup, fast for hold; 943 ps, 5% derates, 30 ps and 8 ps
uncertainty:

==========================  ===========  ===========  ==========  ===========
Stage                       Setup (ps)   TNS (ns)     Hold (ps)   Parasitics
==========================  ===========  ===========  ==========  ===========
placement, ideal clocks     +1.5         0            +20.8       placement
tree, before repair         -102.6       -7.0         -29.7       placement
tree, after repair          -26.6        -0.03        -16.8       placement
tree report                 -30.2        -0.12        -33.4       placement
global route, before repair -59.5        -16.8        -20.1       global route
global route, after repair  -15.8        -0.03        +3.9        global route
==========================  ===========  ===========  ==========  ===========

The tree's repair made 1,000 setup moves and 3,891 hold buffers in 37 min.
The global-route stage now repairs too (``flow/common/grt_post.tcl``): slew
and capacitance with 20% to spare (7 pins), 500 setup moves and the hold
buffers, then an incremental route. Its worst path is the sleep input into
``u_tile_in/in_ready``, a port path whose register the tree clocks early; the
descent's stage 2 follows at -4.5 ps.

Global route: no overflow, M2 52.1%, M3 47.4%, M4 20.1%, M5 10.2% of
resource used.
