Run t3r: rast_tile to detailed placement with the restructured descent
=====================================================================

The tile at STAMP_SAMPLES = 8, commit cb3d2bb, by ``scripts/tile_flow.sh
report`` on four cores (FLOW_CPUS=4-7). The copy of rtl/ that synthesis read
records that commit with no edits.

Change
------

Commit cb3d2bb keeps the descent's function, its exact 63-bit tests and its
cycle counts. It makes three changes:

* Stage 1 reads its column steps (2P |A|, 6P |A|) from registers that are
  loaded with the node's rows. The level select and its fan-out leave the
  child tests. The tests take their own copies of the edge signs.
* Stage 2 selects its operands by one-hot AND-OR from copies of the pick
  register and of res_ready, one set for each edge. A keep attribute stops
  synthesis from merging the copies.
* res_ready, a register, selects the root and the accept-cycle 3A and 3B
  operands. The setup unit's res_valid drives register enables only. This
  is valid because res_ready is high in every accept cycle and low in the
  cycle after one, and the descent is idle while it is high.

Result
------

================================  ====================  ========================
Figure                            t2 (2a30808)          t3r (cb3d2bb)
================================  ====================  ========================
synthesized cells                 86,977                86,944
u_region                          35,962                36,065
flops                             10,686                11,039
die side                          143.10 um             143.64 um
logic cells after placement       not recorded          94,729
utilization                       64.1%                 63.4%
RVT / LVT / SLVT                  11.1 / 84.9 / 4.0%    11.7 / 84.4 / 3.9%
worst setup slack, slow           -269.5 ps             -227.1 ps (rst_n port)
total negative slack              -170.5 ns             -101.1 ns
worst hold slack, fast (ideal)    +21.0 ps              +21.1 ps
================================  ====================  ========================

Worst paths of u_region in t3r. They were read from the placed database by
a scratch OpenSTA query outside the repository, with the same SDC and
placement parasitics as the place report:

=======  ===================  ==============================================================
Slack    Units                Path
=======  ===================  ==============================================================
-182.5   region to region     index_copy (pick copy) -> node_rows (stage 2)
-177.3   setup to region      u_setup/edge_b -> node_rows (root rows, through the sign of B)
-176.9   region to region     b_pos -> node_rows (stage 2, one's complement fill)
-172.7   port to region       rst_n -> the res_ready copies
-169.9   setup to region      u_setup/edge_a -> node_rows (root rows, through the sign of A)
-93.1    region to region     level_copy -> node_rows (stage 2)
-83.9    region to region     column_single -> level_copy (stage 1, test to pick)
-32.4    region to setup      res_ready copy -> u_setup/culled (ready)
=======  ===================  ==============================================================

Paths named in the task, by the same query:

=======================================  ========  ========
Path                                     t2        t3r
=======================================  ========  ========
u_setup/res_valid, worst path from it    -127.9    +117.2
into u_region/edge_a3_flip, worst        -127.9    +71.9
u_stamp, worst path into it              -251.7    -166.2
=======================================  ========  ========

The stamp's RTL is unchanged; its figure moves with the placement.

The scratch loop synthesizes rast_region alone with flow/common/synth.tcl,
then places it and repairs the floorplan as the flow does. On that loop the
head of the branch (2a30808) gave -264.5 ps and cb3d2bb gives -141.5 ps. Run
t2 gave -269.5 ps for the same paths in the tile.

Checks at cb3d2bb
-----------------

===================================================  ===========================================
Check                                                Result
===================================================  ===========================================
signoff rast_tile --only lock,design,bench,          design, bench, coverage, mutants pass;
coverage,mutants                                     1000 stamps per 1,000 cycles, setup
                                                     interval 8 cycles
signoff rast_top --only lock,design,bench            design, bench pass; 16000 tested and 4000
                                                     delivered stamps per 1,000 cycles
tests/latency/run.sh                                 33 cycles in all 4 cases (bound 36)
make model vectors lint unit                         pass (56 model tests, vectors match)
===================================================  ===========================================

lock is not applicable in the worktree (no lock file beside it). The tile's two
surviving mutants lie in the region queue's full test and the stamp's
set_take, outside the changed code.

Not met
-------

The goal of +30 ps at placement is not met. Stage 2 still ends in four
63-bit carry-propagate adds. Its select logic (x' from the pick and the sign
of A) costs about 150 ps after its copies. The root rows wait for the 49-bit
sign tests of the incoming A and B.

A trial of carry-save rows removed the adds from stage 2 (stage 2 about
+27 ps in the scratch loop). It moved the cost into 16 three-input sign tests
for each edge. That gave -138.6 ps worst (stage 1) and 48,989 cells for
rast_region, 12,000 more. It was not committed.

Not checked
-----------

Clock tree, routing, sign-off timing. The rst_n port paths (-227 ps) belong
to the tile's reset register, which the reset logic's owner holds.
