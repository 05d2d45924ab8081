Run t9: rast_tile descent timing at placement
=============================================

Two placements by ``scripts/tile_flow.sh synth`` then ``report`` on three
cores (FLOW_CPUS=12-14). Run t9a read commit 042b9ae with the RTL of commit
29c3b9c in the working tree (the copy differs from 29c3b9c only in the header
comment of rast_region). Run t9b read 29c3b9c with the RTL of commit f14c7ef
in the working tree; f14c7ef is reverted by the next commit.

Changes
-------

=====  ==================================================================
Run    Change
=====  ==================================================================
t9a    Row adds as Han-Carlson prefixes, one kept module a level
       (rast_region_prefix). Child tests on the bits above the column
       steps' 5-bit sign fill, whose carry is a_pos. First survivor one-hot
       by row and column; kept-mask decode from registers in parallel.
       Positive tests of A and B in a kept module (rast_region_positive).
t9b    t9a, plus B and 3B held in one's complement like A, the row steps
       passed inverted to the adds, and the tests' carry in from its own
       register.
=====  ==================================================================

Result at placement
-------------------

================================  ================  ================  ================
Figure                            t7 (de6592a)      t9a (29c3b9c)     t9b (f14c7ef)
================================  ================  ================  ================
synthesized cells                 85,513            86,714            84,850
logic cells after placement       91,134            87,387            85,278
utilization                       62.5%             60.5%             60.5%
RVT / LVT / SLVT (%)              12.8/69.1/18.1    13.3/67.9/18.8    13.7/69.1/17.2
worst setup slack, slow (ps)      -105.4            -65.8             -101.1
total negative slack (ns)         -12.1             -1.9              -3.8
worst hold slack, fast, ideal     +20.7             +20.7             +20.8
================================  ================  ================  ================

t9a is the head's RTL. t9b's worst path is stage 1 from a column-step sign
bit; its stage 2 no longer shows among the ten worst, as in t9a. Placement
varies by about 30 ps between runs of near RTL (t6, t7), so t9b's loss is
not read as the change's own.

Ten worst paths of t9a, slow corner, all in u_region (stage 1)::

   slack depth  startpoint -> endpoint
   -65.8    23  g_test[2].test_a_pos -> g_rows[2].column_pick[3]
   -63.7    23  g_test[2].test_a_pos -> g_rows[2].row_pick[2]
   -61.9    23  g_test[2].test_a_pos -> g_rows[2].column_pick[2]
   -60.8    23  g_test[2].test_a_pos -> g_rows[2].slot[2]
   -60.4    23  g_test[2].test_a_pos -> g_rows[1].slot[2]
   -57.9    23  g_test[2].test_a_pos -> g_rows[1].column_pick[3]
   -55.8    24  g_test[2].test_a_pos -> g_rows[0].column_pick[1]
   -55.5    23  g_test[2].test_a_pos -> g_rows[1].slot[1]
   -55.4    25  g_test[2].test_a_pos -> g_rows[1].slot[3]
   -55.3    25  g_test[2].test_a_pos -> g_rows[2].slot[3]

The worst path of t9a: test_a_pos and two buffers (195 ps), the child
test's sign (277 ps), the raster-order select into a 10.8 fF load (85 ps),
the AND of the three edges (81 ps at a 120 ps input slew), then the first
survivor and the select decode into the copies (230 ps).

Checks at 29c3b9c
-----------------

Walk unit bench at 8, 16 and 32 samples and the latency test (33 cycles in
all 4 cases) pass. The rows module of 29c3b9c was proven equal to the
previous one by a SAT miter in yosys, seen to fail with one carry miswired.
At f14c7ef ``make model vectors lint unit latency xcheck`` passed.

Not run
-------

The clock tree of either run, the sign-off bench
(``signoff run --only lock,design,bench``) at 29c3b9c, and ``make xcheck``
and ``make model vectors lint unit`` at 29c3b9c itself. The bar of -47 ps at
placement is not met.

Open
----

* Stage 1: the carry in and raster-order selects share one register of
  fan-out about 30; the raster order and the corner order of the next pick
  could move to stage 2's operand data, which comes from registers.
* After the tree: the child tests start at gated registers (node rows,
  column steps) and end at ungated copies, so the tree's skew of about
  100 ps falls on stage 1. The tree's ``-balance_levels`` option (through
  CTS_ARGS) is untried.

Merge
-----

The RTL of t9a stayed on its own branch (``region2``, 29c3b9c with its
record at bb44700) while Verilator's lint of rast_tile took 52 s on it (a
few seconds at de6592a) and its lint of rast_top had not ended after 22
minutes (7 s at de6592a). The cause was the row adds' prefix: each level
rewrote bits of one large array one at a time, and Verilator's DFG
optimization took 50 of the tile's 52 s. Commit 872d7bc writes the prefix over
vectors of the odd and of the even positions, with the same level modules and
ports; a SAT miter in Yosys proves the rows module equal to the previous one.
Lint then took 1.0 s for rast_tile and 13.6 s for rast_top (0.9 s and
20.9 s at c004600, in ``make lint``). The branch is
merged with main at 66355d6; run t10 places the merged state.
