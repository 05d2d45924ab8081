Run t10: rast_tile after the merge of the descent restructure, placement and clock tree
==========================================================================================

Commit c004600: main's state (per-column reset chains at the top, flow
changes) merged with the descent restructure of run t9a, the row adds'
prefix written over odd and even position vectors (872d7bc), and the
descent's registers read straight from their registers (c004600). By
``scripts/tile_flow.sh synth``, ``report`` and ``cts`` (stopped) on three
cores (FLOW_CPUS=12-14).

Result at placement
-------------------

================================  ================  ================
Figure                            t9a (29c3b9c)     t10 (c004600)
================================  ================  ================
synthesized cells                 86,714            86,869
synthesized area (um2)            11,269.4          11,236.2
logic cells after placement       87,387            87,695
utilization                       60.5%             60.8%
RVT / LVT / SLVT (%)              13.3/67.9/18.8    13.3/68.0/18.7
worst setup slack, slow (ps)      -65.8             -88.8
total negative slack (ns)         -1.9              -3.3
worst hold slack, fast, ideal     +20.7             +21.0
================================  ================  ================

Stage times: synthesis 196 s, floorplan 175 s, placement 1,105 s.

Ten worst paths, slow corner, all in u_region (stage 1, child test to the
one-hot select copies)::

   slack depth  startpoint -> endpoint
   -88.8    26  node_column[106] -> column_copy[1]
   -86.6    26  node_column[106] -> row_copy[6]
   -82.9    25  node_column[106] -> column_copy[4]
   -82.8    26  node_column[106] -> column_copy[5]
   -82.6    26  node_column[106] -> column_copy[9]
   -79.0    25  node_column[106] -> row_copy[10]
   -73.4    27  node_column[106] -> column_copy[2]
   -69.0    25  node_column[106] -> row_copy[11]
   -68.8    25  node_column[106] -> row_copy[3]
   -68.6    26  node_column[106] -> column_copy[8]

The worst path: a column step bit of edge 1, an inverter and a buffer
(153 ps), the child test's sign in rast_region_test (357 ps, 11 SLVT
cells), then the first survivor and the select decode into the copies
(434 ps, 13 cells). In t9a the path ran from test_a_pos, whose buffers and
test took 557 ps, and the decode 381 ps. Neither the
test nor the decode changed in function, and the rows module's change does
not lie on these paths; c004600 changes only how rast_region's registers
reach the test and the queue, and synthesis maps the module's glue anew with
any edit. Placement varies by about 30 ps between runs of near RTL (t6, t7),
so the 23 ps loss against t9a is not read as the change's own; it is not
shown either way.

Prefix levels kept
------------------

Both synthesized netlists, repaired by ``repair_design`` without placement
and timed at SS with ideal clocks (a scratch session, not a flow stage):

================================  ================  ================
Figure                            t9a's RTL         c004600
================================  ================  ================
worst slack into node_rows (ps)   -222.0            -166.8
worst slack into the copies (ps)  +54.7             +66.4
prefix cells on the worst
path into node_rows               6 AO21 levels     6 AO21 levels
================================  ================  ================

Every prefix level module has the same cells and area in both (a separate
synthesis of rast_region_rows alone at SLVT: 23.5, 22.7, 22.0, 20.5, 17.4,
6.1 and 12.2 um2 from level 0 to the even level). The rows module's own
logic (carry-save sums, generate and propagate, sums) maps to 276.9 um2
against 254.5 um2 before. The t9a figures of this table come from a
synthesis of 66355d6 (the merge, RTL of t9a) in a scratch copy.

Register names
--------------

The sign-off's rtl check, given the synthesized netlist
(``-D netlist_stage=1_synth``) and run t10's placed database
(``-D netlist_stage=3_place``, scan flops and placement repairs in place):

========================  ===================  ===================  ===================  ===================
Item                      synthesized,         synthesized,         placed, c004600      placed, c004600,
                          66355d6 (t9a's RTL)  c004600                                   [[retimed]] added
========================  ===================  ===================  ===================  ===================
registers                 pass, 11,598 of      pass, 11,598 of      fail, 519 of         pass, 11,794 of
                          11,679 proved        11,679 proved        11,844 differ        11,946 proved
ports, outputs, clocks,   pass                 pass                 pass                 pass
resets
random                    fail, 24 cycle-0     fail, 24 cycle-0     not run              pass, 0 differences
                          out_data diffs       out_data diffs                            in 64 runs
========================  ===================  ===================  ===================  ===================

On the placed database every register of the descent has its partner:
the copies slot_copy, column_copy and row_copy are paired by name (their
next states rest on the random runs with 149 other points). Run t8's final
netlist had 35 registers without a partner, the copies named after
``g_rows[e].slot``, ``column_pick`` and ``row_pick`` among them. The 519
differences of the third column came through two kinds of register, which
the fourth column lists under [[retimed]] in the tile's sign-off
configuration:

* The input FIFO's read pointer, which Yosys's FSM pass recodes (one-hot,
  with two more registers), and its count, which keeps the FIFO's port name
  (``u_fifo.count``) where the flattened RTL names it after the tile's net
  (``fifo_count``): 10 netlist registers without a partner and every
  register behind them (the setup job, the configuration). rast_fifo is
  also the top's, so it is not changed here.
* u_stamp's column-inside flags (base_column_in, rows_column_in), 1 in
  every column at 8 samples and removed by synthesis as constants. The
  RTL's registers have no reset and hold their start value until the first
  load, so 9 stamp words differed from some start states.

On the synthesized netlists the random runs differ in cycle 0 on 27 bits of
u_tile_out's out_data, whose next states the proof left undecided there; on
the placed database they are proved and the random runs pass. The placed
database of t9a's RTL was not checked.

At c004600 the synthesized netlist names the copies slot_copy, column_copy
and row_copy (12 each), the node rows node_rows (711) and the column steps
node_column and node_column3 (174 each); t9a's named them after
g_rows[e].slot, column_pick, row_pick, g_test[e].rows_high, column_single,
column_triple and entry_in. The registers that drive the unit's output
ports carry the port's name (set_b, set_g, set_a_pos and the like), as
before; the check pairs them.

u_stamp.base_columns (3 edges, 2 odd steps of 55 bits at 8 samples, 330
bits): 306 bits have a register of that name in the synthesized netlist. The
24 others are bit 0 of every step, which is 0 (each step is shifted left by
one to three), bits 52 to 54 of the first step and 54 of the second, which
repeat the sign, and bits 1 and 2 of the second step (3A), which equal bits
of the first; synthesis removes the constant and merges the equal registers.
The rtl check accepts this on the synthesized netlist (registers pass); run
t8 listed 108 base_columns bits without a partner in a note on its final
netlist, not as a failing item.

Clock tree (stopped)
--------------------

``scripts/tile_flow.sh cts`` on the placed database, stopped during its
setup repair at move 660 of 1,000, 52 minutes into the stage, to land the
work; no
database of it is kept. Figures from the stage's log (slow corner,
placement parasitics, endpoint TNS):

================================  ================  ================
Figure                            t7 (de6592a)      t10 (c004600)
================================  ================  ================
after the tree, before repair     -164.3 ps         -144.0 ps, -27.3 ns
repair, last move seen            -92.4 ps          -44.7 ps, -11.5 ns
                                  (3,210 moves)     (660 moves)
endpoints failing at the start    n/r               771
================================  ================  ================

The repair held -44.7 ps from move 560 (u_region/node_rows[503], stage 2)
and worked on the total after it. It resized 553 cells, added 10 buffers,
cloned 7 cells and swapped 39 pins (+0.2% area).

Function checks at c004600
--------------------------

``make model vectors lint unit``, ``bash tests/latency/run.sh`` and
``make xcheck`` pass on three cores: 56 model tests, both vector sets up to
date, lint of rast_tile 0.9 s and of rast_top 20.9 s, the unit benches, 33
cycles in all 4 latency cases (bound 36), the four-state reset check of both
levels (158.3 s). ``signoff run --only lock,design,bench,coverage,mutants`` at
both levels (run f2 in the run table; lock is N/A, there is no lock folder
beside this worktree):

==========  ======  ======  ==================  ==================  ===================
Level       design  bench   coverage            mutants, all        mutants, control
==========  ======  ======  ==================  ==================  ===================
rast_tile   pass    pass    99.8% lines,        28 of 30 (pass;     19 of 20 (pass)
                            99.4% branches      1 equivalent)
rast_top    pass    pass    99.7% lines,        25 of 30 (FAIL,     16 of 20 (pass)
                            98.3% branches      bar 26)
==========  ======  ======  ==================  ==================  ===================

Bench figures: tile 1,000 stamps per 1,000 cycles and a setup interval of 8
cycles; top 16,000 tested and 4,000 delivered per 1,000 cycles, workload
9,239 cycles.

Survivors, and why no bench case catches them yet:

=========  =========  ============================================================
Level      Survivor   Reason
=========  =========  ============================================================
rast_tile  2          Bit 3 of a carry-save sum of edge 2's rows stuck at 1: the
                      row value moves by 8 units, below the child tests' bits, so
                      it shows only at a sample within 8 units of edge 2 (an
                      exact tie) in a node whose bit is clear. No case reaches
                      it; a directed tie case is due.
rast_tile  11         The region queue's full test with count bit 0 inverted
                      differs only when the queue is full, and the descent never
                      writes then (its test waits on queue_full). Not reachable.
rast_tile  92         in_ready's room term with a beat arriving always low: the
                      tile takes a beat at most every other cycle, and the bench
                      checks the words, not the cycle a beat is taken. A check of in_ready
                      against the FIFO's room is due.
rast_top   16         A carry of the row adds' prefix (level 5, position 57, row
                      3 of edge 1, one tile) lost: bit 58 of the row value is
                      wrong, which moves which near-edge regions the descent
                      admits but no sample's coverage. A probe run of fans at a
                      small w (not kept) ended 2 cycles earlier with the same
                      words. A check of each tile's tested stamps against the
                      model is due.
rast_top   21         B = 0 read as positive in one tile: with B = 0 every row of
                      a node is equal, so the row order changes no value. Not
                      proved: the proof does not run at the top's size.
rast_top   0, 10, 28  As in run f1: descent_idle feeds only set_valid while no
                      region is pushed; a first broadcast stage's hold value; a
                      clock-gate enable that only saves power.
rast_top   99, 101,   Control survivors in the descent (descent_idle, accept
           105, 109   terms) and the setup's all-behind test: not analysed in
                      this pass; the control bar is met.
=========  =========  ============================================================

Survivors 16 and 21 lie in the descent's prefix level and sign modules,
which the restructure brought in; main's last draw (run f1) left 26 of 30 at
the top.

Not run
-------

The clock tree's end (hold repair, report), routing and the whole sign-off of
t10; the rtl check on a final netlist of c004600.
