Run t12: rast_tile with the descent's stage 1 reworked, placement
==================================================================

Run t12 placed the RTL of f65648d; run t12a placed 322f0b3, its first three
changes. Both ran ``scripts/tile_flow.sh synth`` and ``report`` on three
cores (FLOW_CPUS=9-11). The head, 516eae9, differs from f65648d by one
declaration moved ahead of its first use (59ede82) and by comments; a
scratch synthesis of 59ede82 gave the same netlist as f65648d's but for the
source-line attributes.

Changes to stage 1
------------------

All in rast_region and rast_region_test; no function, latency or
throughput changes.

======  =========================================================================
Commit  Change
======  =========================================================================
322f0b3 A second register of the single column step (node_column2) feeds the
        x' = 2 tests, so each step register drives the adds of one column.
322f0b3 The survivors' first child is formed in each edge's corner order
        before the first row is known: each row's first survivor is permuted
        by the edge's registered A sign, then one AND-OR with survivor_row
        follows. node_split gates the survivors' term and !use_survivors the
        kept masks' term, in place of a select at the end. pick_index_next
        takes the same form.
322f0b3 The tests' raster order reads a test_pair register for each edge in
        place of a decode of node_level.
f65648d The raster order of each edge's tests comes from a one-hot register
        loaded with the node (test_order, bit {2 x 2 grid, B > 0, A > 0}) as
        one AND-OR for each raster bit, in place of three levels of muxes on
        test_b_pos and test_pair. test_b_pos and test_pair are removed.
======  =========================================================================

Result at placement
-------------------

=================================  ================  ================  ================
Figure                             t10 (c004600)     t12a (322f0b3)    t12 (f65648d)
=================================  ================  ================  ================
synthesized cells                  86,869            87,290            87,288
synthesized area (um2)             11,236.2          11,343.9          11,351.9
logic cells after placement        87,695            86,855            85,956
utilization                        60.8%             60.0%             59.7%
RVT / LVT / SLVT (%)               13.3/68.0/18.7    13.6/67.0/19.4    13.8/67.1/19.2
worst setup slack, slow (ps)       -88.8             -30.6             -25.7
total negative slack (ns)          -3.3              -0.85             -0.18
failing endpoints, slow            n/r               n/r               16, all u_region
worst hold slack, fast, ideal      +21.0             +21.0             +20.7
=================================  ================  ================  ================

Placement varies by about 30 ps between runs of near RTL (runs t6, t7), so
the worst figure alone does not show the gain. The paths and TNS do. TNS
went from -3.3 ns to -0.18 ns. On the worst path the test and the decode
take 59.5 ps less, the register and its buffering 15 ps more, and the copy
is reached 44.5 ps earlier (table below). t10's figures are from its
record.

A synthesis of main in the same build folder (ba6dcb9, whose tile RTL
differs from c004600 only in simulation checks) gave 86,094 cells and
11,195.6 um2. So
the changes add 1,194 cells (1.4%) and 156.3 um2. u_region went from
33,763 to 34,473 cells and from 3,096 to 3,291 flops: node_column2 adds 174
flops and test_order 24, and test_b_pos removes 3.

Stage times (t12): synthesis 163 s, floorplan 182 s, placement 1,016 s.
(t12a: 192 s, 193 s, 969 s.)

Ten worst paths of t12 at the slow corner, all in u_region, stage 1, from a
single column step bit of edge 0 into the copies::

   slack depth  startpoint -> endpoint
   -25.7    22  node_column[19] -> column_copy[1]
   -23.1    21  node_column[19] -> column_copy[4]
   -23.1    22  node_column[19] -> row_copy[7]
   -20.3    22  node_column[19] -> row_copy[3]
   -14.8    23  node_column[19] -> row_copy[1]
   -10.2    23  node_column[19] -> slot_copy[1]
    -9.9    21  node_column[19] -> row_copy[11]
    -9.1    23  node_column[19] -> slot_copy[9]
    -7.8    23  node_column[19] -> slot_copy[5]
    -7.3    24  node_column[19] -> row_copy[2]

The worst path, split into parts (arrival in ps):

================================  ====================  ====================
Part                              t10                   t12
================================  ====================  ====================
register, inverter, buffer        153                   168.0
child test with its raster order  357 (11 SLVT cells)   305.3 (9 SLVT cells)
survivors to the copy             434 (13 cells)        426.2 (11 cells)
arrival at the copy               944                   899.5
================================  ====================  ====================

In t12a the ten worst paths ran from test_a_pos of edge 2 (-30.6 ps to
-26.8 ps). There, test_a_pos drove the carry in and the raster order through
a chain of three buffers. test_order took the raster order off it in t12.

Worst slack into each register group of the descent on t12's placed
database (scratch OpenSTA script, placement parasitics, slow corner):

====================  ==========  =================  ==========================
Endpoints             Worst (ps)  Failing endpoints  Start of the worst path
====================  ==========  =================  ==========================
slot, column and      -25.7       14                 node_column[19]
row copies
node_rows (stage 2)   +5.0        0                  column_copy[0]
pick registers        +8.8        0                  node_column[19]
res_ready             +16.6       0                  node_column[19]
masks                 +125.2      0                  node_column[19]
node_column           +66.8       0                  u_setup edge_a
====================  ==========  =================  ==========================

scripts/unit_paths.sh on the same database counts 16 failing endpoints,
all from u_region to u_region; every other pair of units keeps at least
+17.2 ps. Stage 2 (node_rows) has 5.0 ps left: it is next in line.

Proxy timing
------------

Each synthesized netlist was timed in a scratch OpenSTA script: repair_design
without placement, ideal clocks, slow corner, the SDC as synthesized. No wires
are modelled, so the figures only rank candidates.

==========================  ================  ================  ================
Worst slack (ps)            main (ba6dcb9)    322f0b3           f65648d
==========================  ================  ================  ================
into the copies             -32.8             +86.2             +104.2
into pick_index             -23.6             +111.1            +154.6
into node_rows (stage 2)    -194.9            -194.0            -212.6
==========================  ================  ================  ================

Two candidates were not kept. Both put the survivors' pick in a module of
its own and were synthesized with and without the SLVT mapping of the child
tests, in scratch runs on 59ede82:

==================================  ==========  ==========  ==========  ==========
Worst slack (ps)                    first, LVT  first,      second,     second,
                                                SLVT        LVT         SLVT
==================================  ==========  ==========  ==========  ==========
into the column copies              -36.7       +8.5        +78.3       +85.0
into slot_copy                      -109.3      -72.0       -15.4       -6.0
==================================  ==========  ==========  ==========  ==========

The first module took the node's mask and the kept masks' pick as inputs.
The second formed the mask itself from the node's registers and left the
last AND-OR with the kept side outside. Synthesis keeps the units'
modules, and ABC maps each module on its own against the whole period; its
constraints give the ports only a driving cell and a load, so every input
of a module counts as arriving at the clock edge. The logic on the far side
of the new module's ports thus lost its depth budget: the extent compare
and the kept masks' priority ahead of the first module, and the select from
use_survivors into slot_copy after the second. The committed decode follows
the test module's outputs, so it is likely mapped as if the tests took no
time too; that is a property of the flow, not changed here.

Function checks
---------------

==================================================  ========  ======================================
Check                                               Commit    Result
==================================================  ========  ======================================
make model vectors lint unit                        f65648d,  pass: 56 model tests, vectors up to
                                                    516eae9   date, lint, unit benches
bash tests/latency/run.sh                           f65648d,  33 cycles in all 4 cases (bound 36)
                                                    516eae9
make xcheck                                         59ede82   pass, 150.8 s (f65648d's elaboration
                                                              there stopped on node_split used
                                                              before its declaration; 59ede82
                                                              fixes it)
signoff rast_tile --only lock,design,bench,         59ede82   design, bench (12 of 12, 87 s) and
coverage,mutants (-j 3)                                       coverage pass; mutants 28 of 30 all
                                                              (survivors 2, 11), 19 of 20 control
                                                              (survivor 92), as in run f2; lock N/A
signoff rast_top, the same checks (-j 3)            59ede82   design, bench (11 of 11, 949 s) and
                                                              coverage pass; mutants 25 of 30 all
                                                              (bar 26, the pending row; survivors
                                                              0, 11, 16, 21, 28), 16 of 20 control
                                                              (99, 101, 105, 109)
signoff rast_tile --only rtl                        516eae9   FAIL: see below
-D netlist_stage=3_place on t12's placed database
==================================================  ========  ======================================

Bench figures at 59ede82: tile 1,000 stamps tested per 1,000 cycles, a setup
interval of 8 cycles; top 16,000 tested and 4,000 delivered per 1,000 cycles,
workload 9,239 cycles. The top's draw moved with the edited test module:
mutant 10 now lies in rast_region_test (pass[7] inverted, caught by the
workload run). Survivor 11 is a broadcast stage's hold value
(``u_bcast.u_col3_stage0.beat_out[204]`` stuck at 0), of the same kind as
survivor 10 of run f2. The top RTL is not changed.

Register names
--------------

The rtl check on t12's placed database (scan flops and placement repairs in
place), RTL 516eae9 (same logic as f65648d):

========================  =====================================================
Item                      Result
========================  =====================================================
ports, outputs, clocks,   pass (67 of 67 outputs)
resets
registers                 pass, 11,958 of 12,039 next states proved
random                    FAIL: 24 differences in 64 random runs of 20,000
                          cycles, all on out_data[8] and up in cycle 0
pending/registers         FAIL: nothing fails under the pending row
                          rast_tile:rtl:registers, which the check asks to
                          remove
========================  =====================================================

Every register of the descent has its partner by name and is proved,
including node_column2 (174 bits) and test_order (8 bits an edge). The 81
undecided compare points are all in u_tile_out: out_data and the entries of
its FIFO. 9 netlist registers have no RTL partner, all in u_stamp (pair_sum
and rows bits). The 24 cycle-0 differences on out_data are the ones that
run t10 recorded on the synthesized netlists, where the proof also left
u_tile_out's out_data undecided. On t10's placed database they were proved
and the random runs passed. The proof uses a fixed conflict limit, and
u_tile_out and u_stamp are not changed here. Synthesis maps the whole
netlist in one ABC pass, so their gates differ from run to run of near RTL
(u_stamp 20,119 cells at main, 20,267 at f65648d). The fail is therefore
read as the proof's reach, not as a difference in the descent; it is not
shown either way. No [[retimed]] entry was added. The pending row's
removal is left to the whole run that checks a final netlist, as the row
states.

Not run
-------

The clock tree, routing and the whole sign-off of t12; gatesim; the rtl
check on a final netlist; a second placement of the same RTL to measure the
spread.
