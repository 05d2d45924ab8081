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
