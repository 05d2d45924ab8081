Run t3x: four-state reset check of rast_tile and of rast_top with its 16 tiles
==============================================================================

``make xcheck`` at commit 435fdc7 (the check of commit a409d15, merged with
main at 0098362), on two cores of the shared machine, Yosys 0.69 with
read_slang, Icarus Verilog 13.0. The check answers the block's requirement
of a short four-state simulation in Icarus in which no control output is
unknown after reset.

What runs
---------

Icarus 13 does not compile the RTL as written (variable indices into packed
struct arrays in the descent and stamp units), and the RTL is not rewritten
for it. Yosys therefore writes generic netlists of the RTL, with no Liberty
mapping and no abc, and Icarus simulates them.

=================  ==========================================================
Stage              What it does
=================  ==========================================================
netlist            ``tests/xcheck/netlist.tcl``: read_slang on the Makefile's
                   TILE_RTL or TOP_RTL, flattened. Form ``gates``: synth
                   -noabc to one-bit gates. Form ``words``: word-level cells
                   (adders, comparators, word multiplexers). Both: flop
                   enables and synchronous resets become multiplexers,
                   ``$pmux`` becomes a multiplexer tree, no init values, and
                   an allow-list of cell types. The top keeps ``rast_tile``
                   as a black box.
kit model          ``tests/xcheck/kit_icg.py``: ICGx1_ASAP7_75t_R and its
                   latch primitive, copied from the kit's SEQ Verilog at run
                   time. The whole file gives three Icarus "sorry" messages
                   on another cell (DFFASRHQNx1), and the check fails on any
                   compiler message.
simulation         ``tests/xcheck/run.py``: iverilog and vvp, one case each;
                   a case passes with an empty compile log, no MISS line and
                   its PASS line last.
=================  ==========================================================

===========  ========================  =============================================
Case         Bench                     Netlists
===========  ========================  =============================================
tile_gates   ``tb_xcheck_tile``        rast_tile, gates
tile_words   ``tb_xcheck_tile``        rast_tile, words
top          ``tb_xcheck_top``         rast_top, gates; rast_tile, words, in all 16
                                       instances; 16 kit clock gates
===========  ========================  =============================================

Stimulus, both benches: ``rst_n`` unknown at time 0, low a quarter period
before the first rising edge and for 16 rising edges (the interface
specification, section Clock and reset); every data input unknown
throughout (``in_data``, ``tri_data``, ``scan_in``); ``in_valid``,
``tri_valid``, credits, ``sleep``, ``scan_en`` and ``test_mode`` low;
``cov_link_in`` low in reset and high after. Then 64 cycles with valid low
and data unknown; the tile bench then raises ``sleep`` for 32 cycles.

Checks at every falling edge:

- the tile's ``in_ready``, ``idle``, ``out_valid`` and ``scan_out`` are 0 or 1
  from the second rising edge of reset;
- the top's ``tri_ready``, ``cov<k>_valid``, ``cov_link_out`` and ``scan_out``
  are 0 or 1 from the second rising edge of reset;
- each of the 16 tiles' ``in_ready``, ``idle`` and ``out_valid``, probed at its
  instance, is 0 or 1 from the last rising edge of reset;
- values from the specification: every valid output low (nothing is sent);
  ``tri_ready`` and ``cov_link_out`` low in reset; ``tri_ready`` low for the
  first 7 edges after release; at the end, ``tri_ready``, ``cov_link_out`` and
  every tile's ``idle`` high at the top (unbound tiles drain and sleep),
  ``in_ready`` high after the run phase and low with ``idle`` high after the
  drain phase at the tile.

Result
------

All three cases pass.

===========  ========  ======  ======  ===============================================
Case         Cells     Flops   Checks  First edge with all control outputs known
===========  ========  ======  ======  ===============================================
tile_gates   101,165   11,484  558     2
tile_words   3,790     370     558     2
top          48,533    13,527  5,084   pins 2; the 16 tiles' outputs 7
===========  ========  ======  ======  ===============================================

The top's 48,533 cells are 48,501 gates and flops of its own (948 flops on
the falling edge, 2 with an asynchronous reset in the synchronizer), the 16
clock gates and the 16 tile instances. The word netlist's flops are
word-wide cells.

Times, two cores (the three netlists two at a time, then each case on one):

=======================  ==========  ====================
Stage                    Seconds     Peak memory
=======================  ==========  ====================
netlist, tile gates      30.6
netlist, tile words      6.6
netlist, top gates       11.4
compile tile_gates       49.6        0.64 GB
simulate tile_gates      3.2         0.20 GB
compile tile_words       0.5
simulate tile_words      0.3
compile top              22.9        1.04 GB
simulate top             6.5         0.37 GB
total                    113.8
=======================  ==========  ====================

Peak memory was measured with ``/usr/bin/time`` on the same build, one core,
apart from the run.

Route to the top
----------------

A first attempt linked the top's gate netlist with the tile's gate netlist in
all 16 instances (RTL at 1b9e79d, an early bench). Icarus had not finished
elaborating after 5 minutes, at 7.5 GB and rising, and was stopped. One tile
at gates takes 0.64 GB to compile. The top case therefore uses the tile's word
netlist. That form is at least as pessimistic as the gates: an adder or
comparator with one unknown input bit gives a wholly unknown word, and every
other cell follows the same Verilog operators as the gates. The tile_words
case shows that this netlist passes the tile's own check.

Seen to fail on bad inputs
--------------------------

Scratch copies of the RTL at 1b9e79d with one reset removed, checked by the
scripts of commit a409d15; not committed.

=====================================  ===============================  ================================================
Fault                                  Cases that fail                  First miss
=====================================  ===============================  ================================================
``rast_tile_out``: credit counter      tile_gates and tile_words, 32    ``phase drain edge 82: idle is unknown``;
without its reset                      misses each; top, 1,616          top: every tile's ``idle`` unknown from edge 26
``rast_ingress``: ``tri_ready``        top, 102 misses; the tile        ``phase reset edge 2: tri_ready is unknown``
without its reset                      cases pass
a module with a latch                  the netlist stage, both forms    gates: dfflegalize refuses the latch; words:
                                                                        the allow-list assertion
=====================================  ===============================  ================================================

What the check does not cover
-----------------------------

- The netlists are generic netlists of the RTL, not the flow's: no Liberty
  mapping, no abc, no clock gates inserted by synthesis, no scan flops. The
  RTL ties ``scan_out`` low at both levels, so its check is trivial here;
  after scan insertion ``scan_out`` carries unreset flops.
- Only idle traffic after reset: no triangle, configuration or credit is
  sent. Data outputs (``out_data``, ``cov<k>_data``) are not checked.
- Functional mode only: ``test_mode`` and ``scan_en`` stay low.
- Zero delay; no timing checks.
- Remaining optimism of any four-state simulation: a multiplexer with an
  unknown select and equal inputs gives the common value, and a flop with an
  asynchronous reset holds its value while that reset is unknown (the bench
  drives ``rst_n`` known from the first quarter period).
- Icarus 13 evaluates ``!$isunknown(x)`` wrongly as the condition of an ``if``
  that assigns an ``int``; the benches use ``(^x) === 1'bx`` instead.
