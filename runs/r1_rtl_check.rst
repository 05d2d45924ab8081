Run r1: the rtl and equiv checks of both levels
===============================================

Each run below is ``signoff run --only`` on a synthesized netlist
(``-D netlist_stage=1_synth``) or, for the top's scan chains, on a floorplan
database stitched in an OpenROAD session by ``flow/top/scan_chains.tcl``. No
layout past the floorplan was built.

=====  ==========  ==========  ==========================================================
Run    Level       Commit      Netlist
=====  ==========  ==========  ==========================================================
r1a    rast_tile   43467e0     t14's synthesized netlist, the head's tile RTL (f65648d)
r1b    rast_tile   f48cd43     t11's synthesized netlist, t11's tile RTL (ba6dcb9)
r1c    rast_tile   795157a     synthesized again with the constants carried into
                               u_tile_out (branch, not merged)
r1d    rast_top    43467e0     synthesized by main's flow, t11's tile views
r1e    rast_top    360f460     synthesized with RTL register names and the tile chains in
                               the RTL, t11's tile views
r1f    rast_top    360f460     r1e's floorplan, chains stitched and traced
=====  ==========  ==========  ==========================================================

Tile: undecided output bits
---------------------------

At 8 samples a stamp is 4 x 2 pixels, so the coverage word's mask bits
[31:8] are zero (interface specification, Coverage word), and the first
sample's x [1:0] and y [0] are zero as well. These are out_data[8..33] and
out_data[43]. u_stamp loads its word register, which has no reset, with
constants in these 27 bits, and synthesis ties them low. The unit hierarchy
is kept, so the constants stop at u_stamp's port. u_tile_out and its FIFO
are separate modules and keep 81 flops (27 bits in two FIFO entries and in
out_data) that can only ever load 0. The RTL's registers in u_stamp hold
their start value until the first word, where the netlist has a tie cell.

The rtl check leaves exactly these 81 next states undecided and rests them
on its random runs. Whether the runs pass depends on more than these units.
On t11's netlist (r1b) they differ in cycle 0, on t14's (r1a) they do not,
and u_tile_out, its FIFO and the tile's top module are the same netlist in
both. A difference in cycle 0 is a difference of start values in registers
that both designs hold under the same name, so the runs did not start them
alike on t11's netlist. Why they did was not isolated.

Two fixes were tried. r1c carried the constants across u_tile_out's ports
in synthesis (``opt_hier`` and ``opt`` on the named units, on a branch that
was not merged). The fix that landed is in the RTL (12cdf5b): the output
stage stores only the word's live bits (``rast_pkg::word_live``), so the 81
flops are gone on both sides of the check. Its synthesized netlist (run t16s,
main's flow) proved every point and the random item passed. The 27 output
bits are constant ports, listed under ``[[allow]]`` in the tile's sign-off
configuration. A first RTL try (ea5153a, reverted), which dropped the
constant bits from u_stamp's word register, left the same 81 points
undecided: those bits were tied off inside u_stamp on both sides already.

=================================  =============  =============  =============  =============
Figure                             r1b            r1a            r1c            t16s
=================================  =============  =============  =============  =============
next states proved                 11,598 of      11,965 of      11,958 of      all
                                   11,679         12,138         11,958
points on random runs              81             173            0              0
random runs                        24 cycle-0     0 differences  not needed     pass
                                   differences
tile cells, synthesized            86,094         87,288         87,176         87,122
tile flops, synthesized            n/r            11,841         11,760         11,760
=================================  =============  =============  =============  =============

From the check's reports::

  r1b  random: 24 differences from the RTL in 64 random runs of 20000 cycles:
       out_data[8] in cycle 0, out_data[9] in cycle 0, out_data[10] in cycle 0, ...
  r1b  not a full proof: 81 of 34902 compare points rest on 20000 random cycles
  r1c  registers: 11958 of 11958 registers' next states proved equal to the RTL

The tile's outline stays that of the RTL freeze (143.10 um core).

Top: register names and the tile scan chains
--------------------------------------------

Main's synthesis of the top (r1d) differs from the RTL in 2,485 of 13,041
next states, with 683 registers of the RTL and 681 of the netlist left
without a partner. Three causes were found, and the tile scan inputs make a
fourth once the chains are stitched.

* Slang reads an unpacked array that is written entry by entry (rast_buffer's
  ``entries``) as a memory. Coarse synthesis widens a memory that is read
  whole, as the buffer's AND-OR head reads it, into one word, so the flops
  came out as ``entries[0][40 i + b]`` against the RTL's ``entries[i][b]``.
* FSM extraction recoded rast_bind's state registers (``state``, named
  ``bind_state`` in the netlist).
* rast_rst's root chain loads its first stage from the same input as the
  column taps. Synthesis merged that stage into a tap, which is kept, and
  the check then paired the chain and its copies wrongly. With the first two
  causes fixed, 9 registers of u_rst still differed and 4 credit registers
  were left without a partner.
* The flow stitched the tile chains after synthesis, so the 64 tile
  ``scan_in`` pins were tied low in the synthesized netlist and driven by a
  latch in the final one. ``[[inserted]]`` takes only the top's ports.

The top's configuration now sets ``SYNTH_RTL_NAMES``, which maps memories to
flops right after reading (each flop keeps its word and bit) and turns FSM
extraction off. The tile's synthesis does not set it. rast_rst keeps its root
chain (``keep``), at a cost of one flop. The 16 tile chains and their 64
lock-up latches are now in rast_top's RTL as kit cells (DLLx1), under the
names that the flow gave them. After global placement the flow places each
latch where it placed its own before, buffers each ``scan_out`` and stitches
the top's own chains. The floorplan's scan swap leaves the latches alone
(``SCAN_EXCLUDE``). The RTL's last net of each tile chain keeps the port's
name from synthesis. The stitch renames it, because otherwise the written
netlist reads it as the port bit and shows a loop through the port buffer
and two drivers on ``scan_out[j]`` (seen once in r1f before the rename).

=================================  ===============  ===============  ===============
Figure                             r1d              r1e              r1f
=================================  ===============  ===============  ===============
rtl: next states differing         2,485 of 13,041  0                0
rtl: next states proved            n/r              13,791 of        13,791 of
                                                    13,887           13,887
rtl: points on random runs         n/r              96               96
rtl: random runs                   not run          0 differences    0 differences
rtl: macro inputs proved           4,048 of 4,048   4,048 of 4,048   4,048 of 4,048
equiv: next states proved          not run          not run          13,783 of 13,783
equiv: macro inputs proved         not run          not run          4,048 of 4,048
structure                          not run          not run          pass, 64 latches
                                                                     listed
kit cells, synthesized             33,642           33,759           n/a
flops / latches, synthesized       13,708 / 0       13,707 / 64      n/a
=================================  ===============  ===============  ===============

From the check's reports::

  r1d  registers: 2485 of 13041 registers' next states differ from the RTL:
       u_merge_c0.u_stage_r0.u_tile_buffer.entries[1][0], ...
  r1d  683 registers of the RTL have no partner: u_bind.state[15][0], ...
  r1f  equiv macros: 4048 of 4048 macro inputs proved equal to the synthesised netlist
  r1f  rtl random: 0 differences from the RTL in 64 random runs of 20000 cycles

Run p8 recorded 2,476 of 12,962 next states differing and 64 of 4,048 macro
inputs, in both rtl and equiv, on its final netlist. The 96 points on random
runs are ``cov_data[8..31]`` of each channel's output register, the mask bits
above the samples, which the merge stages insert as constants. This is the
tile's case again at the top. It is left to the random runs, which pass.

The chain trace (``check_top_scan_chains``) on r1f traced 20 chains, 16 of
them through four tiles with 64 lock-up latches, and the top's chains of
3,425, 3,425, 3,425 and 3,426 flops. With the second tile of chain 0 fed
straight from ``scan_in[0]``, it stopped with FLW-0851 (``net scan_in[0]
leads to 2 chain steps``).

Checks run and not run
----------------------

All on cores 13 and 14 with ``-j 2``, and with t11's tile views for the top.
Run r1g is the top's function run at 360f460 (1,603 s for the mutants; lock
is not applicable outside the project's own checkout). Its survivors are
those of run f5.

============================================  ===========  ==========================
Check                                         Run          Result
============================================  ===========  ==========================
rtl, tile, synthesized                        r1a, r1b,    as above
                                              r1c
structure, tile, synthesized                  r1c          the 27 constant outputs
                                                           listed; scan ports fail,
                                                           stitched only later
rtl, top, synthesized                         r1d, r1e     as above
equiv, rtl, structure, top, stitched          r1f          pass
chain trace and its bad input                 r1f          pass, FLW-0851 on the bad
                                                           input
lock, design, bench, coverage, mutants, top   r1g          bench 12 of 12; coverage
                                                           99.7% lines, 98.3%
                                                           branches; mutants 26 of
                                                           30 and 16 of 20
lint, unit bench of the top, xcheck           at 360f460   pass; lint 117 warnings,
                                                           as on main
sdc, constrained, exceptions (``--early``),   r1e          pass
top, synthesized
gatesim, top, synthesized and stitched        r1f          fail, 0 of 18: seed 2
                                                           passes; seeds 1 and 3
                                                           and all ones stop at 0
                                                           ns on rast_region's sign
                                                           fill check
============================================  ===========  ==========================

The gatesim failure is not this change's. rast_region's check of the
column steps' sign fill is armed by ``rst_n`` alone, not after a whole
reset as the tile's other unit checks are, so it fires from a random start
before the tile's reset arrives. Main's synthesized top (43467e0) fails the
same way, seed 2 included.

Not run: the tile's flow past synthesis with the new netlist and its whole
sign-off, the top's flow past the floorplan, the tile's gatesim, the scan
flush test of the top, and the tile's function checks (its RTL is
unchanged). The tile's new outline has not been through the top's
floorplan, which takes its size from the tile's views.
