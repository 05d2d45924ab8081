Runs t17 and t18: rast_tile after the repairs
=============================================

Run t17 was meant to lay out the tile of main at 2f2cfa1 (the descent's
look-ahead, edge-set offer registers and four-entry region queue), by
``TILE_FINAL_VARIANT=rec scripts/tile_flow.sh views`` on eight cores
(``FLOW_CPUS=0-7``) in the build folder ``/var/cache/hunstanton/main`` kept
from an earlier session. It synthesized the RTL copy that folder held from
1144792 instead: the flow copied the RTL into the build folder only when no
copy existed, and the synthesis key hashes that copy. The netlist's
``u_region`` had 3,291 flops, against 4,533 from main's RTL in the CI
rehearsal of ccbfd3d, and ``build/flow/rast_tile/rtl/SOURCE`` named
1144792. The run was stopped in its detailed route, after 4 h 15 min.
Commit 787e394 copies the RTL before every stage chain and before ``keys``
and ``adopt``; ``keys`` then named ``rast_region.sv`` and
``rast_region_queue.sv`` as changed.

t17's figures are of the earlier RTL and judge nothing of main. They are
kept here because they are the flow's first run on this machine since its
tree repair and global route were last changed:

==============================  ===========  ==========  ==========
Stage (t17, RTL of 1144792)     Setup (ps)   TNS (ns)    Hold (ps)
==============================  ===========  ==========  ==========
placement, ideal clocks         +0.6         0           +12.7
tree, after repair              -32.3        -0.11       -13.0
global route, after repair      -24.2        -0.24       +4.3
==============================  ===========  ==========  ==========

Its tree stage took 143.5 minutes (1,000 setup moves, the limit, then the
hold repair) and its global route 71.2 minutes (500 setup moves, the limit),
each with the worst endpoint on the ``sleep`` port into ``u_tile_in``, which
sizing does not shorten. Global route had no overflow (M2 51.3%, M3 48.7%).

Run t18 is the tile of 787e394 (main's tile RTL, that of 571aa7a) from
synthesis, in the same folder and on the same cores.

==============================  ===========================================
Figure (t18)                    Value
==============================  ===========================================
synthesized cells, area         91,155, 11,911.9 um2 (as the CI rehearsal
                                of ccbfd3d); 13,002 flops, 4,533 in
                                ``u_region``
after placement's resize        13,050 um2, 64% of the core
stage times                     synthesis 7.2 min, floorplan 7.3 min,
                                placement 36.9 min
==============================  ===========================================

Placement, ideal clocks, placement parasitics, slow corner:

====================================  ===========  ==========  ==========
Step                                  Setup (ps)   TNS (ns)    Hold (ps)
====================================  ===========  ==========  ==========
before the placement's setup repair   -208.3       -4.21       +20.6
after it                              -71.7        -0.61       +17.5
after legalization                    -76.3        -0.68       +17.7
after two repair rounds               -62.0        -0.49       +17.6
====================================  ===========  ==========  ==========

Every one of the ten worst paths starts at the descent's level-3 corner
values and ends on its next-root decision, 30 and 31 gates deep::

   slack depth  from_unit    to_unit      startpoint -> endpoint
   -62.0    30  u_region     u_region     u_region/node_column3[52]$_DFFE_PP_/QN -> u_region/root_slot$_SDFF_PN0_/D
   -54.7    30  u_region     u_region     u_region/node_column3[52]$_DFFE_PP_/QN -> u_region/slot_copy[2]$_DFF_P_/D
   -49.5    31  u_region     u_region     u_region/node_column3[46]$_DFFE_PP_/QN -> u_region/slot_copy[0]$_DFF_P_/D

``root_slot`` and the slot copies take ``root_next``, which is
``ready_next`` or ``ahead_next``; ``ready_next`` reads ``last_node``, which
reads the region queue's ``full_next``, which reads this cycle's write and
``keep``, which the corner tests of the node under test decide. A timing
session on t18's ``3_place.odb`` (slow corner, placement parasitics, ideal
clocks) traced the worst path through exactly those units:

==============================================  ==========  =============
Part of the path                                Gates       Arrival (ps)
==============================================  ==========  =============
``node_column3[52]`` clock to output            1           80.7
edge 0's corner test (``g_test[0].u_test``)     12          437.7
survivors and the queue's write and keep        5           615.7
the queue's ``full_next``                       3           676.8
``last_node``, ``ready_next``, ``root_next``    10          900.1
``root_slot`` D (required at 857.6 after the    1           919.5
55.4 ps setup and 30 ps uncertainty)
==============================================  ==========  =============

t16's placement, on the RTL before the descent's look-ahead, ended at
+1.5 ps. The tree, its repair and the later stages of t18 were started after
this record.
