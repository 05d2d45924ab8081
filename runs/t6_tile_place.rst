Run t6: rast_tile to placement and into the clock tree's repair
===============================================================

Commit eba5aca: the descent's operand selects held one-hot in registers
(9050dff), on top of run t5, by ``scripts/tile_flow.sh report`` then ``grt``
on four cores. The clock-tree step was stopped during its repair, once its
worst path was known to be a port path that the next commit removes.

Result at placement
-------------------

================================  ================  ================
Figure                            t5                t6
================================  ================  ================
synthesized cells                 n/r               85,756
logic cells after placement       n/r               90,643
utilization                       n/r               62.3%
RVT / LVT / SLVT (%)              n/r               12.9 / 68.7 / 18.4
worst setup slack, slow (ps)      -154.7            -76.1
total negative slack (ns)         -28.0             -6.3
worst hold slack, fast, ideal     +20.8             +20.8
================================  ================  ================

Worst paths at placement, slow corner::

   slack depth  startpoint -> endpoint
   -76.1    26  u_region/g_rows[1].column_pick[1] -> u_region/node_rows[377]
   -71.7    26  u_region/g_rows[1].column_pick[1] -> u_region/node_rows[501]
   -66.9    24  u_region/g_test[1].column_single[43] -> u_region/g_rows[1].slot[2]
   -66.7    25  u_region/g_test[1].column_single[4] -> u_region/g_rows[1].slot[1]

Both stages of the descent now miss by about 70 ps: stage 2 (one-hot select,
carry-save and the 63-bit add) and stage 1 (child test, first survivor and
the select decode).

Clock tree
----------

With the tree built and the port budgets counted from the mean clock arrival,
the repair started at -166.4 ps (total -130.8 ns) and reached -75.0 ps
(total -44.9 ns) after 910 passes, where it stayed: the worst endpoint was the
enable of the input beat register's clock gate, fed straight from
``in_valid``. That enable arrives half a period late, and the gate sits near
the root of the tree, so it sees the clock about 300 ps before the registers
whose mean sets the port budget. Commit de6592a loads the beat register every
cycle, which removes the gate; its content is read only after ``in_valid``.
The step was stopped there and its database not kept.

Picture: ``runs/pictures/tile_place_t6.png``.
