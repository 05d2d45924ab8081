Integration notes
=================

``rast_top`` is delivered as one hard macro on ASAP7 for the cluster
floorplan. It contains sixteen ``rast_tile`` partitions in a 4 x 4 array
above a south strip, routes signals on M1 to M7 and carries power on M8 and
M9. Every signal pin is on the south edge. The behaviour at the ports is
given in the interface specification (Hunstanton-RAST interface and
behaviour), and these notes cover what the cluster needs in order to place,
power, clock and time the block.

Figures marked h2 come from the hand-off build's test run h2 (commit
be824ea) on a copy of the top's global-routed database of run p16bg (commit
8dddf24, tile views of run t16), with wires estimated from the global route.
They are estimates, and the routed top's figures await its final run.

Outline
-------

The block is placed in R0, with its south edge facing the viewport stage and
pixel dispatch across the shared channel.

==============  ================================  =====
Item            Value                             Run
==============  ================================  =====
outline         633.15 x 821.88 um (520,372 um2)  p15
tiles           16, each 144.72 um square         t16
signal routing  M1 to M7
supply pins     M9
==============  ================================  =====

The abstract obstructs every layer from M1 to M9 over the area that the
layout occupies (2.160 to 630.990 um in x and 0 to 819.743 um in y in h2),
so the cluster can reach the block only through its pins.

Signal pins
-----------

The 568 signal pins are M5 rectangles 0.024 um wide and 0.24 um deep on the
south edge, one every 1.104 um. Their order from west to east is that of the
pin-order file (``rast_top_pin_order.txt``), one pin a line, which is written
from the RTL port list by ``scripts/pin_order.py``. The hand-off build checks
it against the final layout. The neighbours' pins must follow the same order
to the bit.

===========  =========================================  ======  ================  ==========
Group        Ports                                      Pins    x (um), h2        Neighbour
===========  =========================================  ======  ================  ==========
west         ``tri_valid``, ``tri_ready``,              258     3.612 to 287.340  viewport
             ``tri_data[0]`` to ``tri_data[255]``                                 stage
middle       ``clk``, ``rst_n``, ``scan_en``,           44      288.444 to        cluster
             ``test_mode``, ``scan_in[19:0]``,                  335.916
             ``scan_out[19:0]``
east         channel k (``cov<k>_valid``,               266     337.020 to        pixel
             ``cov<k>_data[0]`` to ``[63]``,                    629.580           dispatch
             ``cov<k>_credit``) for k = 0 to 3,
             then ``cov_link_out``, ``cov_link_in``
===========  =========================================  ======  ================  ==========

Each channel takes 66 pins, channel 0 starting at x = 337.020 um and each
next channel 72.864 um further east. Bits [251:232] of ``tri_data`` are not
read by any logic and have no timing arcs.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. They are vertical straps 1.6 um
wide, a pair every 10.8 um across the block, from y = 2.151 to 819.729 um
(58 ``VDD`` and 59 ``VSS`` straps in h2). The grid below them is the block's
own and is obstructed in the abstract.

========  ===========  ===============  ================================================
Layer     Width (um)   Pitch (um)       Role
========  ===========  ===============  ================================================
M9        1.6          10.8             supply pins
M8        1.6          10.8             mesh below the pins
M7        0.544        21.6             joins M6 to the mesh
M6        0.288        10.8, and a      lands on each tile's M5 supply pins
                       pair on every
                       row crossing
M5        0.12         5.4              strip and channel rows
M1, M2    0.018        0.54             standard-cell rails
========  ===========  ===============  ================================================

The cluster grid must join every M9 strap along its length. The block's
static drop is analysed with the supply held ideal on all of its M9 straps,
and the drops of the tile and the top together take the specification's 3%
a rail. Any drop of the cluster grid up to the straps adds to that.

Clock
-----

``clk`` is the block's only clock (943 ps in function, 10 ns in shift). Its
pin is at x = 288.444 um. The block's tree runs from that pin to the top's
registers and to the sixteen tile clock gates, and each tile adds its own
tree behind its gate.

The Liberty models are written with no source latency, so their arcs count
from the ``clk`` pin and contain the block's insertion up to every register
that a port path starts or ends at. An arc that ends inside a tile
(``scan_out`` of the tile chains) also contains the tile's own insertion, as
the tile's model gives it. The models also carry the insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin.

The port budgets count from the mean clock arrival at the top's registers,
which the models cannot carry. It is written for each corner in
``rast_top_<corner>_clock.txt``. The budgets hold only if the cluster clocks
the neighbours' registers on these ports at the ``clk`` pin's arrival plus
that mean.

======  ===============  ===============  ===============  =============
Corner  Clock tree path  Clock tree path  Mean register    ``clk`` pin
        min rise (ps)    max rise (ps)    arrival (ps)     load (fF)
======  ===============  ===============  ===============  =============
SS      631.6            1094.6           1009.9           2.72
TT      493.7            840.7            773.8            2.90
FF      416.2            695.8            638.7            3.18
======  ===============  ===============  ===============  =============

These are h2 figures.

Reset
-----

``rst_n`` may be asserted asynchronously. Its release passes a two-flop
synchronizer and a register chain, so ``tri_ready`` and ``cov_link_out`` rise
as the interface specification gives (section Clock and reset). ``rst_n`` must
stay low for at least 16 cycles with ``clk`` running, since the pipelined
copies of the reset reach the tiles only on clock edges (interface
specification, section Clock and reset).

In every mode ``rst_n`` is timed to reach the synchronizer, or its bypass,
within one functional period after the mean register arrival, with no hold
check. In ``test_mode`` the synchronizer is bypassed, so ``rst_n`` acts on
the register chain at the next edge of ``clk``.

Link-up
-------

Pixel dispatch must hold 16 entries for each coverage channel, drive
``cov_link_in`` high while it is out of reset, and grant its free entries as
``cov<k>_credit`` pulses each time both links have come up. Pulses sent while
either link is low are ignored, and words wait in the merge until both links
are up. Pixel dispatch must discard the words presented at the first two
rising edges at which ``cov_link_in`` is low (interface specification,
section Coverage channels).

Test
----

``test_mode`` opens every clock gate and bypasses the reset synchronizer.
``scan_en`` selects shift. Both are static within a mode:

=======  ===========  =============  ===========
Mode     ``scan_en``  ``test_mode``  Period
=======  ===========  =============  ===========
func     0            0              943 ps
shift    1            1              10 ns
=======  ===========  =============  ===========

There are 20 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each
``scan_in`` feeds only its chain, and each ``scan_out`` carries data only in
shift. In function its value is unspecified and ``scan_in`` is ignored.
A lock-up latch stands at every junction between the top and a tile and
between tiles and adds no shift cycle.

=========  =============================================  ================  ========
Chain      Path                                           Flops             Run
=========  =============================================  ================  ========
4c + k     ``scan_in``, then chain k of the tiles of      11,688 (k even),  t16,
(0 to 15)  column c from row 0 to row 3                   11,692 (k odd)    p16b
16 to 19   the top's own flops, falling-edge flops first  3,425, 3,425,     p16b
                                                          3,425, 3,426
=========  =============================================  ================  ========

Chains 16 to 18 deliver their data inverted at ``scan_out`` in p16b. The
inversion of each chain is recorded by the flow in ``scan_chains.json`` of
the final layout.

Timing models
-------------

``rast_top_ss.lib``, ``rast_top_tt.lib`` and ``rast_top_ff.lib`` are timing
models of the routed block with extracted parasitics. Each was written in an
OpenROAD session with only its own corner loaded, because with several
corners loaded every model gets the slow clock-to-output and the fast one
hides hold. They come from the block's SDC less ``set_driving_cell``, since
``write_timing_model`` would count the driving cell into every arc, so the
cluster applies its own drivers.

======  ===========================  ======================================
Corner  Conditions                   Use
======  ===========================  ======================================
SS      0.63 V, 100 C                setup in function and shift
TT      typical                      power and typical timing
FF      fast                         hold in function and shift
======  ===========================  ======================================

The models have no modes. In function, ``scan_en`` and ``test_mode`` must be
held at 0 by case analysis, and the arcs of ``scan_in`` and ``scan_out``
ignored. In shift both are held at 1 and the scan ports are timed at 10 ns.
The clock must be propagated in the reading tool. With an ideal clock,
OpenSTA takes the Liberty's clock tree paths off every arc, and the setup at
the inputs then looks about the insertion worse than it is.

The clock-to-output arcs give one delay for each corner, so a hold check at
an output uses the same delay as setup at that corner. Their load tables are
flatter than the block's own timing where a long net drives the pin. On
``cov0_data[33]`` in h2 the model rises by about 2 ps per fF, and at 10 fF it
is 58.1 ps earlier than the block's own report on the same database.

For flat timing, the netlists of both levels, the SPEF of both levels at
each corner and the mode SDCs are handed off. The mode SDCs are written out
by OpenSTA after the parasitics are read, and their port delays name the
register nearest the mean clock arrival as ``-reference_pin``.

Port timing in a parent
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off build places the abstract as a macro in a parent of its own and
times every port against the port budgets of the specification, with each
parent delay set from the ``clk`` pin's arrival plus the mean arrival. The
ports held by case analysis in a mode are left out, as are the scan ports in
function and the hold check of ``rst_n``.

======  ======  =========  ==================  =========  ===============
Mode    Corner  Setup      Worst setup port    Hold       Worst hold port
                (ps)                           (ps)
======  ======  =========  ==================  =========  ===============
func    SS      -113.1     ``cov0_data[33]``   +158.1     ``cov3_credit``
func    TT      +26.8      ``cov0_data[33]``   +110.1     ``cov0_credit``
func    FF      +105.0     ``cov0_data[33]``   +77.0      ``cov0_credit``
shift   SS      -25.0      ``scan_in[16]``     +158.1     ``cov3_credit``
shift   TT      +168.0     ``scan_in[16]``     +110.1     ``cov0_credit``
shift   FF      +298.1     ``scan_in[16]``     +77.0      ``cov0_credit``
======  ======  =========  ==================  =========  ===============

These are h2 figures. Run on the routed top, the same check is part of the
hand-off build.

In h2 the coverage outputs miss their 380 ps budget at SS on 109 bits and
``tri_ready`` misses its 425 ps by 53.1 ps. In shift, the top's own chains
start with falling-edge flops, so ``scan_in[16]`` to ``scan_in[19]`` have
half the shift period less the 4 ns budget.

Hand-off files
--------------

``make handoff`` writes the views into ``build/handoff/`` from the top's
final layout and the tile's final variant (``TILE_FINAL_VARIANT``), then
reads each of them once as its user would. ``make handoff-check`` repeats the
reading. Nothing in the folder is committed.

================================  ==============================================
File                              Contents
================================  ==============================================
``rast_top.gds``                  layout with the tiles' layout merged
``rast_top.lef``                  abstract
``rast_top_<corner>.lib``         timing model, corner ss, tt or ff
``rast_top_<corner>_clock.txt``   mean register clock arrival in ps
``rast_top.v``, ``rast_tile.v``   final netlists
``rast_top_<corner>.spef``,       parasitics of each level, one extraction
``rast_tile_<corner>.spef``       shared by the corners
``rast_top_func.sdc``,            constraints of each level and mode
``rast_top_shift.sdc``,
``rast_tile_func.sdc``,
``rast_tile_shift.sdc``
``rast_top_pin_order.txt``        pin-order file
``work/``                         session logs and the reading checks' logs
================================  ==============================================

The reading checks are:

* the pin order against the final layout (``scripts/pin_order.py``)
* the port timing in a parent, above (``scripts/handoff_timing.py``)
* each mode SDC read in OpenSTA on the netlists of its level, where any
  message while it is read or from ``check_setup`` fails
  (``scripts/handoff_sdc.py``)
* the abstract against the GDS in KLayout (``scripts/handoff_layout.py``),
  which compares the outline with the die area, finds every pin as a pin
  shape with its label, requires every metal shape to lie under an
  obstruction or a pin of its layer, holds the signal pins to the south edge
  and the supply pins to M9, and compares each cell of the tile's own GDS
  with the cell of its name in the merged GDS
* the tile's abstract against the tile's GDS in the same way

The merge joins cells of one name, so the standard cells and vias that the
tile shares with the top hold their shapes twice in the merged layout (1,632
cell layers of ``rast_tile`` in h2). The geometry is the same.
