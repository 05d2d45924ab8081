Hunstanton-RAST design plan
===========================

Hunstanton-RAST is the multi-projection rasterizer of a VR-capable GPU. It is one
hard macro on ASAP7 at 1.06 GHz: sixteen instances of the raster tile
``rast_tile`` under the top ``rast_top``. The behaviour at the ports is given in
the interface specification (Hunstanton-RAST interface and behaviour).

Units
-----

Tile (``rast_tile``)
~~~~~~~~~~~~~~~~~~~~

=================  ===========================================================
Unit               Function
=================  ===========================================================
``rast_tile_in``   input register, input FIFO, configuration registers and the
                   per-triangle copy, wake counter, ``sleep``, ``in_ready``,
                   ``idle``
``rast_setup``     w', the three edges as exact cross products, the
                   determinant's sign, cull, orientation, quadrant offset and
                   tie bias, on four shared signed 25 x 25 multipliers
``rast_region``    the descent of the interface specification (section
                   Descent test), run ahead of the stamp tester
``rast_stamp``     one stamp tested a cycle: 3 edges x STAMP_SAMPLES samples
``rast_tile_out``  output FIFO, credit counter, registered ``out_valid`` and
                   ``out_data``
=================  ===========================================================

Internal interfaces use valid/ready, and a transfer happens when both are
high. The payload types are in ``rast_pkg``.

=====================  =================  ================================
From                   To                 Payload
=====================  =================  ================================
``rast_tile_in``       ``rast_setup``     ``setup_job_t`` (coordinates, tag,
                                          configuration copy)
``rast_setup``         ``rast_region``    ``setup_result_t`` (three oriented
                                          edges A, B and Ceff, tag,
                                          configuration copy)
``rast_region``        ``rast_stamp``     regions and the triangle's edges,
                                          as the two units define
``rast_stamp``         ``rast_tile_out``  64-bit coverage word
=====================  =================  ================================

Each unit also gives a ``busy`` output, high while it holds any work. The tile's
``idle`` is built from them.

Setup schedule
~~~~~~~~~~~~~~

Setup takes one triangle every 8 cycles through four signed 25 x 25
multipliers of three stages each. A triangle uses 30 products in the 32 slots of
its 8-cycle frame, at cycle offsets from its start:

=========  ===========================================  ==========
Offset     Products                                     Count
=========  ===========================================  ==========
0          a x_i (3), b y_0                             4
1          b y_1, b y_2, and two of x_j y_k             4
2          the other four of x_j y_k, x_k y_j           4
6, 7       D terms w'_i C_hi,i and w'_i C_lo,i (6),     8
           A_0 terms (2)
11         A_1 and A_2 terms                            4
12         B_0 and B_1 terms                            4
13         B_2 terms                                    2
=========  ===========================================  ==========

The offsets modulo 8 are distinct, so the next triangle's products fit the
frame. C is split into a signed high part C_hi (25 bits) and an unsigned low
part C_lo (24 bits) for D. The multipliers are signed 25 x 24, since every
second factor fits 24 bits. The w' sums and rounding take offsets 3 to 5. D
goes first, so its sign is known by offset 12 and A and B are formed already
oriented. The subtractors, lens adders and offset adders are shared within the
frame. Six division lanes, one for each vertex and axis, form the vertex window
of the interface specification without a multiplier: each takes the vertex's
coordinate and w' at offset 6 and gives one quotient bit a cycle at offsets 7
to 13, and the window is registered at offset 14. The result is ready 19 cycles
after the start.

Descent and stamp
~~~~~~~~~~~~~~~~~

The descent tests all children of a node in one cycle by the corner rule of
the interface specification, 16 at levels 0, 1 and 3 and 4 at level 2, and
only inside the triangle's vertex window. By the corner rule alone, blocks
beside a small triangle near the corners of larger blocks survive, and a
triangle inside one region can need 10 node tests, against 4 inside its
window. The descent skips to the next surviving child in one cycle. A triangle
inside one region reaches its region test 4 cycles after its edges arrive.
Surviving regions are queued, six 64-pixel blocks deep, for the stamp tester,
which walks them while the descent goes on with the next node or the next
triangle. The depth covers a triangle change behind blocks of one region each,
which hold 2 stamps at grid scale 4: the stamp tester has 14 cycles of work
while the next triangle's setup result, root and first block take about 13. The edges are held three times, for one
triangle in setup, one in the descent and one being walked.

The stamp tester forms each sample's edge value as the stamp's base value plus
i x 2s x A plus j x 2s x B, with s the grid scale, by shifts and adds only.

Top (``rast_top``)
~~~~~~~~~~~~~~~~~~

=================  ===========================================================
Unit               Function
=================  ===========================================================
``rast_ingress``   input registers at the pins, registered ``tri_ready`` with a
                   2-entry skid buffer, packet decode, triangle tag
``rast_queue``     four-entry queue of triangles and configuration writes,
                   tile selection at the head from the binding table
``rast_bind``      binding table, bind sequence, one RUN/DRAIN/ASLEEP/WAKE
                   state machine a tile
``rast_bcast``     all-or-nothing issue, and per column one 240-bit bus, four
                   valids and four ``sleep`` lines through BCAST_STAGES = 3
                   register stages, the last on the falling edge
``rast_merge``     per column, a 2:1 stage at each row crossing, weighted
                   round robin; channel output register and credit counter
``rast_link``      ``cov_link_out`` and, for each channel, a pair of link
                   registers whose ``link_up`` stops that channel's stage 0
``rast_rst``       reset synchronizer, pipelined distribution and test bypass.
                   The stages at the row crossings take their reset from a
                   chain a column, a hop a crossing (``rast_rst_hop``), with
                   waits so that every unit leaves reset in the same cycle.
``rast_cg``        16 tile clock gates (the kit's ICG), enabled from
                   ``rast_bind`` or reset, with ``test_mode`` OR ``scan_en``
                   on the test enable
=================  ===========================================================

Merge
~~~~~

The stage at row r joins tile r's words with the stream from the north (rows
r + 1 to 3). Under full load it gives the tile one slot in 4 - r and passes
unused slots on, so each of the four tiles gets a quarter and a lone tile sends
one word a cycle. Each input buffer holds TILE_CREDITS = 8 words, which covers
its credit loop. Stage 0 feeds the channel register in the south strip.

Latency
~~~~~~~

The latency test on the RTL measures the cycles from the acceptance of a
triangle to its first 16x16 region test, with no contention.

============================================================  ======
Stage                                                         Cycles
============================================================  ======
ingress, queue, issue and broadcast to the tile's pins        4
tile input register and FIFO to setup                         2
setup to oriented edges                                       19
descent to the first region test (two cycles a level)         8
total / bound                                                 33 / 36
============================================================  ======

Sizing
------

STAMP_SAMPLES sets the stamp tester's width. Trial synthesis of the tile's
descent and stamp units (yosys, mapped as the flow maps them, without scan)
gave these counts:

==============  ======================  ====================
STAMP_SAMPLES   ``rast_region`` cells   ``rast_stamp`` cells
==============  ======================  ====================
8               29,693                  15,366
16              29,693                  20,859
32              30,114                  29,731
==============  ======================  ====================

The whole tile came to 96,803 cells at 16 samples in the flow's first
synthesis. The size of 8 comes nearest the planned 30,000 cells and is the one
built. The tile is about three times the planned count at every size. The
causes are the 63-bit exact edge arithmetic that the descent tests 48 times in
parallel, the four 25 x 24 multipliers of setup and the 8-deep 240-bit input
FIFO. The miss is an open item.

The tile as built synthesizes to 96,261 cells at e44c925, 89,139 of them
other than buffers and ties against the sign-off ceiling of 90,000. The
vertex window's six division lanes take 2,548 cells in ``rast_setup`` and the
region queue's six entries 1,804 more than four in ``rast_region``.

Scan and test
-------------

Every flop is scanned. The tile has 4 chains. The top joins the four tiles of a
column per chain index (16 chains) and has 4 chains of its own. In each chain
the falling-edge flops are stitched ahead of the rising-edge ones, and a
lock-up latch stands at every junction between the top and a tile and between
tiles. Clock gates inferred by synthesis get ``test_mode`` OR ``scan_en`` on
their test enable by a flow step.

The tile chains and their lock-up latches are part of the RTL of
``rast_top`` (instances ``scan_lockup_<chain>_<row>``). After global placement
the flow places each latch by the clock pin of its launching side and
stitches the top's own chains. The top's chains are:

=====================  ===================================================
Chain                  Path
=====================  ===================================================
``4c + k`` (0 to 15)   ``scan_in[4c+k]``, then for rows 0 to 3 a lock-up
                       latch and tile chain k of the tile in row r, column
                       c, then ``scan_out[4c+k]``
``16 + m`` (16 to 19)  the top's own flops in stripe m by location,
                       falling-edge flops first
=====================  ===================================================

Each lock-up latch is a DLLx1, transparent while its clock is low. It is
clocked by the side that launches into it, which is ``clk`` for the latch
after the port and the gated clock of the tile below for the others. It delays
a bit by half a cycle and adds no shift cycle. A tile's ``scan_out`` needs no
latch, because the tile's clock is the later one. That makes 4 latches a tile
chain, 64 in all.

With ``scan_en`` at 0 no SI pin can reach a flop's state, so function mode
may leave the scan paths untimed. That rests on three rules, which the layout
check ``scan_enable`` holds at both levels. Every scan flop's SE, and every
tile's ``scan_en``, is driven from the port ``scan_en`` through buffers and
an even number of inverters. The scan flop's next state with SE at 0 does not
depend on SI. Each ``scan_in`` port loads only SI pins and lock-up latches,
and each lock-up latch loads only tile ``scan_in`` pins and SI pins.

Floorplan
---------

The tile is square at 60% starting utilization, routed on M1 to M5, with its
input pins on the west edge, its output pins on the east edge and clock, scan
and control pins on the south edge.

The top is a 1.3:1 rectangle (height to width) with the tiles in a 4 x 4 array
above a south strip that holds ingress, queue, binding, the broadcast root, the
merge ends and the channel registers. Channels between tiles are at most
10 um. Every signal pin is on the south edge. Broadcast stages, merge stages
and tile clock gates sit at the row crossings. Signals route to M7, and M8
and M9 carry power.

The broadcast's first stage stands at crossing 0, at the top of the south
strip, and its second at the middle crossing (crossing 2, south of row 2). The
falling-edge stage holds each tile's control bits (``in_valid``, ``sleep``,
``out_credit`` and the reset copy) at the tile's own row crossing and the beat
twice, one copy for rows 0 and 1 at crossing 1 and one for rows 2 and 3 at
crossing 3. Each copy has a fence of its own at the west end of its crossing,
by the tiles' corners. Each tile's ``out_credit`` register stands in a small
fence at the east end of its crossing, below the pin at the north end of the
tile's east edge. A hop into a tile then runs along at most one tile side of
the tile's edge, as the tile's input budget assumes. The layout check
``hop_reach`` measures every hop against one tile side and a channel each way.
The paths from the second stage to the two copies are one tile pitch long and
have half a period.
