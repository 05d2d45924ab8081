Run t7: rast_tile at the head RTL, placement and clock tree
===========================================================

Commit de6592a (t6 with the input beat register loading every cycle), by
``scripts/tile_flow.sh report`` then ``grt`` on four cores. The clock-tree
step was stopped during its setup repair to land the work; no database of
it was kept.

================================  ================  ================
Figure                            t6                t7
================================  ================  ================
synthesized cells                 85,756            85,513
logic cells after placement       90,643            91,134
utilization                       62.3%             62.5%
RVT / LVT / SLVT (%)              12.9/68.7/18.4    12.8/69.1/18.1
worst setup slack, placed (ps)    -76.1             -105.4
total negative slack, placed, ns  -6.3              -12.1
after the tree, before repair     -166.4            -164.3
repair, last pass seen            -75.0 (port)      -92.4 (descent)
================================  ================  ================

With the port-fed clock gate gone, the repair after the tree works on the
descent alone; after 3,210 passes its worst was -92.4 ps and its total
-48.2 ns, down from -124.5 ns. Placement varies by about 30 ps between t6
and t7 for the same descent; in t7 the worst placed path is stage 1 (child
test, first survivor and the select decode into the one-hot select
registers). The tile's clock skew of about 100 ps (gated branches) is the
difference between the placed and the post-tree figures.

Stage times: synthesis 228 s, floorplan 215 s, placement 879 s.
