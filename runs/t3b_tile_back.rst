Run t3b: first full back-end pass of the tile
=============================================

The placement of commit 399f317's tile (the RTL of run t2), taken through
``scripts/tile_flow.sh`` cts, grt, route, fill, finish and views on four
cores. Timing was far from met; the run's purpose was the back-end stages
themselves and a routed tile to read.

Result
------

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, SS, after the tree   -283.7 ps (repair from -335.1), TNS -191.9 ns
setup slack, SS, global route     -313.0 ps
setup slack, SS, routed, SPEF     -312.7 ps, TNS -235.7 ns
hold slack, FF, routed, SPEF      +2.9 ps
detailed route                    0 violations after 20 iterations or fewer;
                                  2 h 6 min, 27.6 GB peak
tile clock insertion, SS          354.9 to 456.4 ps (run t3c's check)
views                             LEF, Liberty at SS, TT and FF (one corner a
                                  session), netlist, SPEF at each corner
================================  ==========================================

The first detailed route was killed for memory after its first iteration
(31,075 violations, 25 GB) while other runs shared the machine; the second
ran alone beside smaller jobs. Fill first stopped with DPL-0050 (no RVT
filler in the list); fill is now a stage of its own with every flavour's
fillers. The finish report of this run counted 239,145 fill cells as logic
(340,825 cells, utilization 100%); the report stage now leaves out fill and
decap, and was not run again on this database.

Stage times
-----------

=========  =========
Stage      Time
=========  =========
cts        1,713 s
grt        834 s
route      7,584 s
fill       16 s
finish     535 s
views      185 s
=========  =========

Not checked
-----------

The whole sign-off run of this database was started after the views and had
not ended when this record was written; its verdicts are not on record.
Pictures: ``runs/pictures/tile_final_t3b.png`` (routed layout) and
``runs/pictures/tile_congestion_t3b.png`` (global-route congestion).
