Flow reference
==============

Both levels are built one named stage at a time by ``scripts/tile_flow.sh``
and ``scripts/top_flow.sh``, into ``build/flow/rast_tile/`` and
``build/flow/rast_top/``. ``FLOW_CPUS`` names the cores that a run is pinned
to, one thread each (default 4-7 for the tile). Arguments after the stage
(``VAR=value``) go to the flow's make; after ``adopt`` and ``keys``, the
arguments without ``=`` name stages.

Tile stages
-----------

==============  ===================================================================
Stage           Work
==============  ===================================================================
synth           synthesis, cells by unit, core size
floorplan       outline, clock-gate test enables, scan flops, taps, grid
gpl             global placement alone, ``gplaced.odb`` for CI's checks
place           placement, chains stitched after the first pass
report          slack, paths, utilization, Vt mix, picture, ``placed.odb``
cts             clock tree, port budgets read again, repair, report
grt             global route, congestion table and map
route           detailed route, antenna repair
fill            filler cells, routed database
finish          final database, SPEF, GDS, report, picture
views           LEF, Liberty at SS, TT and FF (one corner a session), netlist,
                SPEF, SDC, from ``TILE_FINAL_VARIANT`` (base, eco or rec)
eco             timing repair and incremental route, then slew repair on the
                extraction of the new routes (``ECO_SLEW_ROUNDS``), variant eco
recover         Vt swaps toward RVT in place, leakage before and after, variant
                rec (from ``TILE_RECOVER_SOURCE``, eco or base)
all             synth to report
adopt [S..]     keep the keys of present results (default synth to place)
keys [S..]      each stage's key against the kept one, nothing run
clean           empty the build folder
==============  ===================================================================

Synthesis reads a copy of ``rtl/`` taken by the synth stage (or by the first
stage that finds none), so that edits in the tree during a run don't restart
it; the copy records the commit and the files that differed from it.

Top stages
----------

==============  ===================================================================
Stage           Work
==============  ===================================================================
views           tile views: the tile flow's, else a placeholder
pins            rewrite ``flow/top/pin_order.txt`` from the RTL
synth           synthesis, ``rast_tile`` a black box
floorplan       outline, tiles, pins, channel regions, taps, grid
place           global placement, repair of slew, load and fanout, legalization
report          pin order, slack, paths, utilization, Vt mix, picture
cts             clock trunk and tree, leaf and tile clock balance, timing repair,
                clock report and picture
cts-adopt       the same on a placement copied into the build folder, the keys of
                the stages before it adopted
grt             global route to M7, congestion map and report
ir              the top's static drop at the typical corner (``TOP_IR_STAGE``,
                default 5_1_grt), summed with the tile's own drop
route           detailed route and fill cells
finish          final report, GDS
eco             timing repair and incremental route, then slew repair on the
                extraction of the new routes (``ECO_SLEW_ROUNDS``), variant eco
eco2            a second round on eco for the last misses, with the broadcast's
                useful skew (``flow/top/bcast_skew.tcl``), variant eco2
eco3            a third round on eco2, the skew on the broadcast's first stage too,
                with delay where paths into a stage miss, variant eco3
eco4            a fourth round on eco3 that keeps the wires of unchanged nets
                (``ECO4_KEEP_WIRES``), variant eco4
recover         Vt swaps toward RVT in place on the routed top, leakage before
                and after, variant rec, on the views of a recovered tile
                (``TOP_RECOVER_SOURCE`` base or an ECO round; ``TOP_RECOVER_STAGE``
                names an unrouted database to recover alone)
all             views to report
adopt [S..]     keep the keys of present results (default synth to place)
keys [S..]      each stage's key against the kept one, nothing run
clean           empty the build folder
==============  ===================================================================

Keys
----

A stage is redone when the content of its inputs changes, never for a file
date, so a stopped run resumes at the stage where it stopped. A stage's key
hashes the previous stage's results, the values of its settings and the
files that they name (tile views, SDC, hooks), the scripts that those hooks
source, the flow's own script of the stage and the tool's version. Paths in
the checkout are hashed relative to it, so a build folder copied from
another checkout keeps its keys. Keys are kept in ``keys/`` after each stage
succeeds, with the listing that they hash, against which a changed key names
the inputs that changed; run times go to ``stage_times.txt``. A stage empties
its own variant before it runs: an input of a stage whose results are in use
is not edited in that build's checkout.

Hand-off
--------

``scripts/handoff.sh`` (``make handoff``) writes the hand-off views of
``rast_top`` into ``build/handoff/`` from the top's final layout and the
tile's final variant (``TILE_FINAL_VARIANT``), then reads each view once as
its user reads it; ``scripts/handoff.sh check`` (``make handoff-check``)
reads them again without writing. ``FLOW_CPUS`` names the cores (default
8-9).

==========================  =========================================================
Setting                     Use
==========================  =========================================================
``HANDOFF_ESTIMATE``        for tests before the top is routed: the top's LEF,
                            Liberty and mode SDCs from that stage (5_1_grt, say),
                            wires estimated from the global route, into
                            ``build/handoff-test/``; no GDS, netlist or SPEF of
                            the top
``HANDOFF_TEST_GDS``        a layout of that stage to read the top's abstract
                            against; without it that check is not run
``HANDOFF_TOP_RESULTS``,    other source folders
``HANDOFF_TILE_RESULTS``,
``TILE_VIEWS``
==========================  =========================================================

Leakage recovery
----------------

Outside the recover stages, ``scripts/vt_recovery.sh LEVEL IN OUT PARASITICS
RUN [SPEF]`` runs the recovery alone on a database of that level's flow,
everything into ``build/flow/rast_LEVEL/vt/``:

============  ==================================================================
Argument      Value
============  ==================================================================
LEVEL         tile or top
IN, OUT       databases in the level's results folder (5_route.odb, 5_4_vt.odb)
PARASITICS    placement, global_route, spef (with SPEF) or extract
RUN           run name for the report's header
============  ==================================================================

It writes the leakage summary of IN, recovers IN into OUT, writes the summary
of OUT, then the report ``vt/RUN_leakage.rst`` with its short table on
standard output. The recovery refuses, and the script stops with its status,
when timing got worse; OUT is not written then.
