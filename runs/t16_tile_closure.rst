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

Detailed route and finish
-------------------------

The detailed route took 63.6 min on eight threads and 28 GB: 33,928
violations after the first iteration, 5,847, 4,564, 177, then 1, 1 and 0,
mostly M2 end-of-line keep-outs, as in run t11 (33,732, 5,379, 4,381, 182,
0). Extracted at finish, slow corner for setup and fast for hold:

==========================  ===========  ===========  ==========
Figure                      t11          t16          Note
==========================  ===========  ===========  ==========
worst setup, SS             -109.8 ps    -13.2 ps     slot_copy[5] into node_rows[503]
total negative setup        -38.4 ns     -0.33 ns
worst hold, FF              -27.2 ps     +3.4 ps
pins over 320 ps slew, SS   58           8            u_setup, 321.5 ps worst
detailed route violations   0            0
==========================  ===========  ===========  ==========

The slew and port figures are from a scratch session on the final database
with its SPEF; the port path sleep into ``u_tile_in/in_ready`` reads -2.6 ps
there against -15.8 ps at global route.

Ten worst setup paths at SS (finish report, extracted; the whole sign-off
run reads the same worst path)::

   slack depth  startpoint -> endpoint
   -13.2    21  u_region/slot_copy[5] -> u_region/node_rows[503]
   -12.5    20  u_setup/step_held -> u_setup/res[262]
   -12.5    14  u_setup/phase[0] -> u_setup/g_unit[0].u_mul/stage1_rows[90]
   -11.9    15  u_setup/phase[0] -> u_setup/g_unit[0].u_mul/stage1_rows[85]
   -10.8    17  u_setup/edge_a[0][3] -> u_region/node_column3[51]
   -10.3    16  u_setup/edge_a[0][16] -> u_region/node_column3[54]
   -10.1    13  u_setup/phase[0] -> u_setup/g_unit[0].u_mul/stage1_rows[175]
    -9.9    21  u_region/slot_copy[5] -> u_region/node_rows[498]
    -9.5    18  u_setup/step_held -> u_setup/res[596]
    -9.4    21  u_region/slot_copy[5] -> u_region/node_rows[500]

Routed: 92,869 logic cells, 63.3% of the core; RVT 18.2%, LVT 62.5%, SLVT
19.3%. Pictures: ``runs/pictures/tile_place_t16.png``,
``runs/pictures/tile_congestion_t16.png`` (global route),
``runs/pictures/tile_final_t16.png``.

Whole sign-off run
------------------

``signoff run signoff/rast_tile.toml --record -j 6`` from main at 8292f1a
(the pending rows of t11 still in place), on cores 8-13, 19 min: SIGNOFF
OPEN, 25 checks pass, open slack and electrical; figures written to
runs/signoff.csv.

===========  ======  ============================================================
Check        State   Detail
===========  ======  ============================================================
rtl          pass    5 of 5: every point proved (t11 left 81 on random runs)
equiv, lvs,  pass    equiv 5 of 5, lvs 7 of 7, drc 3 of 3, routing 6 of 6
drc, routing
gatesim      pass    18 of 18
clocks       pass    10 of 10
goals        pass    3 of 3, die 20,944 um2 against 21,000
structure    pass    7 of 7, the 27 constant out_data bits listed
ir, power    pass    11.07 mW
slack        open    29 of 30: setup -13.2 ps at SS in func mode, 61 of 23,421
                     endpoints; hold met at every corner in both modes
electrical   open    11 of 13: 8 pins over the 320 ps slew limit at FF, worst
                     321.4 ps (u_setup/_11083_/A)
===========  ======  ============================================================

ECO stage
---------

The ECO stage on t16's routed database (``tile_flow.sh eco``, 39f9fd9:
every failing endpoint, 5 ps setup margin) compared cells by footprint:
47 cells added (30 setup buffers, 16 hold buffers, a clone), 167 resized
(81 of them Vt swaps, kept in place), 39 cells moved by legalization, at most
6.75 um, and the wires of 421 nets destroyed (t11's ECO: 4,588). Its repair
on global-route parasitics held at -28.3 ps with the 5 ps margin on the
sleep-to-in_ready port path, which reads -2.6 ps extracted: the global-route
estimate and the extraction rank this block's worst paths differently. The
incremental route stopped once with DRT-1231 (an untouched scan-enable pin,
u_stamp/rows_columns[254] SE); the retry destroyed that net's wires and
stood at 4,289 violations after its first iteration when the machine's
memory ran out beside the sign-off run and the kernel ended it (30 GB). It
was started again after the sign-off run, repaired the same way (-28.3 ps
and -57.1 ps in all on global-route parasitics, hold +7.3 ps) and was
stopped in its incremental route to free the cores for a rehearsal of CI.
No ECO database is kept.

ECO on the extraction (run t16e)
--------------------------------

The ECO now times the nets that it leaves on t16's extraction and only the
nets that it changes on their global route (03bb302). On global-route
parasitics alone the repair had stayed on the sleep-to-in_ready port path
(-28.2 ps there, +3.9 ps at sign-off) and saw the 61 failing endpoints at
-74.9 ps in all, where the extraction has -331.3 ps.

==========================================  =============  ===============
Figure, ECO session                         before          after repair
==========================================  =============  ===============
setup at SS, global-route parasitics        -28.2 ps        n/a
setup at SS, extracted (changed nets on     -13.2 ps,       -2.9 ps, one
their global route)                         TNS -0.33 ns    endpoint
hold at FF                                  +3.4 ps         +10.0 ps
cells added / moved                                         270 / 9 (at most
                                                            1.46 um)
nets whose wires were destroyed                             598
==========================================  =============  ===============

The repair resized 30 cells and added 6 buffers for setup, 7 for slew, and
240 hold buffers, most on scan-in pins, to the flow's 10 ps hold margin.
The one endpoint left is ``u_tile_in/in_ready`` from ``sleep`` (+3.9 ps at
t16's sign-off, which reads that port's budget from its own mean arrival).

The incremental detailed route stopped with DRT-1231 on an SE pin without an
access point in every try of four runs:

=====  ==========  ======================================================
Run    Commit      Outcome
=====  ==========  ======================================================
eco3   03bb302     tries 1 to 3 stopped on ``u_stamp/rows_columns[254]``
                   SE (net15600, 49 pins), then on a pin of net15392 (80
                   pins), then on ``u_tile_in/u_fifo/entries[0][111]`` SE;
                   iteration 0 left 2,658 violations in try 2
eco4   3902687     new cells padded two sites: stopped before the route,
                   ``set_placement_padding`` takes no database instance
                   (STA-0126)
eco5   69c2fcf     padded: the first try stopped on the same SE pin
eco6   5308089     the nets of every cell within 0.3 um of a changed cell
                   unrouted too (5,105 more): the same SE pin again
=====  ==========  ======================================================

The SE pin has its access point in t16's database, its net is not among
those that the repair changed, and the retry, which unroutes that net,
passed it each time. The router rips such a net up for a violation nearby
and then finds no access computed for its pins. Run eco7 (7ec0cce) unrouted
every signal net of 20 pins or more as well (1,139 more nets): iterations 0
and 1 passed (20,954 and 2,466 violations) and iteration 2 stopped on the SI
pin of an untouched two-pin hold buffer net (``hold16670`` into
``u_stamp/pair_sum[216]``). Run eco8 (e0a0d09) unroutes every
signal net, clock nets kept, and routes them from the start on the
incremental global route: 34,185, 4,305, 3,201, 141, 6 and 0 violations in
six iterations, about 75 minutes on eight threads and 30 GB.

Sign-off timing of variant eco (``signoff run ... -D flow_variant=eco
--only timing``, run t16e):

==============================  ====================  ====================
Figure                          t16                   t16e
==============================  ====================  ====================
setup at SS, func               -13.2 ps, 61          -8.9 ps, 3 endpoints,
                                endpoints, -0.33 ns   -0.022 ns
hold at FF                      +3.4 ps               +6.1 ps
hold at SS                      n/r                   +25.3 ps
setup in shift at SS            met                   +4,537 ps
electrical                      8 pins over the slew  passes (13 of 14
                                limit at FF           items, the 14th the
                                                      stale pending row)
parasitics, corners             pass                  pass
==============================  ====================  ====================

The three failing endpoints are ``u_setup/res[262]``, ``res[273]`` and
``res[274]`` from ``u_setup/step_held``; the repair had left that path above
its 5 ps margin on t16's extraction, and the full reroute moved it by about
14 ps. The ECO's setup margin of 5 ps was set for an incremental route, in
which the unchanged nets keep their wires; with every signal net routed
again, a second round (or a larger margin) is needed. In the same run
clocks (10 of 10), sdc (20 of 20), constrained (19 of 19) and exceptions
(3 of 3) pass; the verdict is FAIL only through the pending row for
electrical, which no longer matched a failure and is removed. The whole
sign-off of variant eco with ``--record`` was not run. The views of variant
eco were written (``tile_flow.sh views``, TILE_FINAL_VARIANT=eco) and are
not yet read by a top run.

Speed-up and recovery (run t16r)
--------------------------------

The recovery stage (variant ``rec``, a693bf3) first takes the logic cells on
the worst path of every endpoint under its 6 ps setup margin one flavour
faster, then moves cells toward RVT. It reads the ECO's SPEF as sign-off
reads the layout, and its entry figures equalled t16e's sign-off timing
(-8.9 ps on 3 endpoints). No cell moves and no wire changes, so the ECO's
routing stands.

.. code-block:: text

   speed-up round 1: 10 endpoints under the setup margin, 60 swaps tried, 60 kept, 0 undone for endpoints; WNS 1.0 ps
   speed-up round 2: 1 endpoints under the setup margin, 0 swaps tried, 0 kept, 0 undone for endpoints; WNS 1.0 ps
   round 4: 4000 swaps tried, 4000 kept, 0 under the setup margin, 0 undone for endpoints; RVT 29805 of target 29805
   exit: setup at slow WNS 1.0 ps TNS 0.0 ps (0 failing endpoints); hold at fast WHS 6.1 ps THS 0.0 ps (0 failing endpoints); hold at slow WHS 28.7 ps
   exit: 93139 logic cells, RVT 29805 (32.00%), LVT 48616 (52.20%), SLVT 14718 (15.80%), other 0

The endpoint left at +1.0 ps in the flow's timing is ``u_tile_in/in_ready``
from the port ``sleep``, whose path cells are all SLVT already. The stage
took 25 minutes on four threads.

``signoff run signoff/rast_tile.toml -D flow_variant=rec --record`` (four
cores, 27 minutes) gave SIGNOFF PASS: 26 checks pass, and lock, frozen,
macros, antenna, rebuilt, levels, faults and record have nothing to judge.
The run was made from a worktree without the locked limits beside it, so
``--only lock`` was run again from the main checkout, where it passes (2 of
2).

==============================  ==========  ==========  ==========
Figure                          t16         t16e        t16r
==============================  ==========  ==========  ==========
setup at SS, func               -13.2 ps    -8.9 ps     +6.1 ps
hold at FF                      +3.4 ps     +6.1 ps     +6.1 ps
hold at SS                      n/r         +25.3 ps    +28.7 ps
electrical                      open        passes      passes
RVT / LVT / SLVT (% of cells)   18.2 / 62.5 18.4 / 62.3 32.0 / 52.2
                                / 19.3      / 19.3      / 15.8
leakage at TT                   222.1 uW    222.4 uW    188.7 uW
power (sign-off workload)       11.07 mW    n/r         10.98 mW
utilization                     n/r         n/r         63.4%
clock skew / port skew          n/r         n/r         75.6 / 32.0 ps
IR drop                         n/r         n/r         0.21%
==============================  ==========  ==========  ==========

The five worst setup paths at SS in func mode and hold paths at FF, as
sign-off reports them (``setup.rpt`` and ``hold.rpt`` list five each):

.. code-block:: text

   setup  u_region/row_copy[6]              -> u_region/node_rows[503]           +6.1 ps
   setup  u_setup/edge_a[0][99]             -> u_region/node_column3[170]        +6.3 ps
   setup  u_region/slot_copy[4]             -> u_region/node_rows[488]           +6.8 ps
   setup  u_setup/back_cfg[61]              -> u_setup/res[596]                  +7.2 ps
   setup  u_region/slot_copy[4]             -> u_region/node_rows[487]           +7.4 ps
   hold   u_stamp/rows[188]                 -> u_stamp/pair_sum[188]             +6.1 ps
   hold   u_stamp/row_sum[165]              -> u_stamp/stamp_n[2]                +8.1 ps
   hold   u_tile_in/u_fifo/entries[1][66]   -> u_tile_in/u_fifo/entries[6][73]   +8.7 ps
   hold   u_stamp/rows_columns[227]         -> u_stamp/pair_sum[317]             +8.9 ps
   hold   u_tile_in/u_fifo/entries[0][174]  -> u_tile_in/in_beat_q[174]          +9.1 ps

The project's own checks on variant ``rec`` (``make checks-tile``) pass 4 of
4, the RVT floor met at 32.0%: SLVT 15.8%, utilization 63.4%, 322 signal
pins on their edges, register latency 405.6 to 481.9 ps. The scan flush of
the final netlist (``make scan-flush``) passes. The views of ``rec`` at SS,
TT and FF are written, each in a session of its own, and no top run has read
them yet. The final layout is ``runs/pictures/tile_final_t16r.png``.
