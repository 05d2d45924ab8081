Run p17: rast_top with the tile clock enables registered at the crossings
=========================================================================

The top of 41ea1f3 (``rast_cg`` registers each tile's enable at its gate's
crossing) with the flow of ac9c417, from synthesis through global route, on
run t16's routed tile views (``views.tcl`` on t16's ``6_final.odb`` and
SPEF, one session a corner), four threads (``FLOW_CPUS=8-11``). Stage by
stage: ``scripts/top_flow.sh all``, ``cts``, ``grt``.

Cause
-----

In run p16bg the tile gates' enables failed on both sides of
``u_bind/tile_enable``. The gates' clock leads the top's registers by the
tile's insertion, so the path from ``u_bind`` in the south strip to each
gate's ``ENA`` lacked that lead, and a clock lead on ``tile_enable`` moved
the miss onto its own inputs from ``u_queue`` (-103.2 ps and -46.7 ps at
global route). Together the two cycles lacked about 100 ps.

Fix
---

``rast_cg`` registers each enable once more, at the gate. The register
(``u_cg/g_row[r].g_col[c].enable_q``) and the OR with the crossing's reset
share the gate's fence (``flow/top/channels.tcl``), and ``u_bind/tile_enable``
no longer leads (``TOP_CLOCK_LEADS``). The long wire from the strip now has
a full period, and the gate's side is local. The tile's clock starts and
stops one cycle later, which the bind sequence already covers: wake waits
for ``in_ready`` and sleep waits for the settle count after ``idle``. The
top's bench passes 12 of 12, mutants 27 of 30 and 16 of 20 (run f8 below).

The global route now repairs setup as well as slew and capacitance on the
routes (``TOP_GRT_REPAIR = 1``, ``flow/top/global_route.tcl``).

Results
-------

=========================================  ==============  ==============
Figure                                     p16b / p16bg    p17
=========================================  ==============  ==============
placed, setup at SS (ideal clocks)         +15.2 (p15)     +11.3
tree, setup before repair                  -515.6          -612.6
tree, setup after repair                   -60.6           -37.8
tree, setup TNS                            -0.08 ns        -0.07 ns
tree, hold at FF after repair              +10.2           +10.0
hold buffers                               1,580           1,667
registers outside the leads, spread        35.0            38.6
port registers, spread                     n/r             38.6
worst tile offset, flow, tree              11.4            8.1
global route overflow                      41              0
global route, setup before repair          -127.3          -167.1
global route, setup after repair           not repaired    -128.3
global route, setup TNS                    -16.0 ns        -0.90 ns
global route, hold at FF                   -7.8            -25.6
into the tile gates' ENA, global route     -46.7           +130.4
into ``tile_enable``, global route         -103.2          +14.9
into ``enable_q``, global route            n/a             +9.8
worst tile offset, flow, global route      38.1            47.9
falling-edge hop, least margin             +239.2          +180.0
=========================================  ==============  ==============

All figures in ps unless given otherwise, setup at SS, hold at FF. The
global route's repair inserted 2,231 buffers on 1,343 nets for slew and
capacitance (20% to spare) and resized 226 cells for setup.

Worst paths at global route after its repair (``5_top_paths_slow.txt``,
``5_top_hold_fast.txt``):

========  ===========================================================================
Slack     Path
========  ===========================================================================
-128.3    ``tri_data[253]`` to ``u_ingress/pin_data_q[233]``
-127.4    ``tri_data[253]`` to ``u_ingress/pin_data_q[234]``
-95.6     ``rst_n`` to ``u_rst/bcast_chain_n[3]`` (bound, through the test bypass)
-66.3     ``cov1_credit`` to ``u_merge_c1/u_chan_out/credit_pin_q``
-3.9      ``u_bcast/u_col0_stage2/beat_out[18]`` to ``u_tile_r1c0``
-25.6     hold, ``u_merge_c1/u_stage_r1/out_stored_q[6]`` to ``u_stage_r0``'s north buffer
========  ===========================================================================

What failed or was not checked
------------------------------

- The tiles of rows 1 and 2 came 40 to 48 ps ahead of the top's register
  mean at global route, where the tree had them within 8.1 ps: the clock
  routes to the outer rows lengthened (tile gates of rows 0 and 3 at 680 to
  692 ps against 624 to 634 ps for rows 1 and 2, and the mean moved from
  1,029.3 to 1,072.2 ps). The tree estimates clock wires on M5, and the
  router may take M4 for them (``MIN_CLK_ROUTING_LAYER``). Not rebalanced.
- Hold at FF was not repaired at global route (-25.6 ps).
- The two tri_data bits and ``cov1_credit`` are port paths that the repair
  did not move; ``rst_n``'s bound through the test bypass reaches the
  reset chains' first registers at the columns.
- 1,667 hold buffers, most on ``tri_data``: the 0 ps minimum input delay
  against the 5% derate on a latency of about 1 ns (see run p16).
- The project's clock check (``make checks-top`` on the global-route
  database) reads a worst tile offset of 29.8 ps from the registers' mean of
  1,020.7 ps and passes (limit 47.2 ps); it estimates the clock wires as the
  tree stage does, where the flow's 47.9 ps reads the global route.
- The detailed route (``scripts/top_flow.sh route``, four threads) was
  stopped after 22 minutes in its first iteration at 16 GB: the tile's ECO
  route beside it had reached 28 GB and the machine had 3.7 GB left. The
  top has no detailed route, GDS or sign-off on the head's RTL.

Clock forks kept in place (run p17h)
------------------------------------

The late outer rows were traced at their branches. The clock paths to
``u_tile_r0c0`` and ``u_tile_r1c0`` agree to 0.1 ps after the tree
(1,534.9 ps at their pins) and part at global route (1,573.5 against
1,530.5 ps), all of it behind ``tile_branch_y_0_2``, the ladder's fork
between crossings 0 and 1. The tree put that buffer at the fork's midpoint
in the vertical channel (316.5, 273.0 um). At global route it stood at
(316.7, 349.7 um), beside the fork's own driver, so that crossing 0 hung on
a 155 um wire on M5 while crossing 1 was 1.6 um away:

.. code-block:: text

   net tile_branch_y_0_2_y   driver (316.7, 349.7)   loads (316.7, 351.3) and (316.4, 195.8)
                              tree (estimate)   global route
   tile_branch_y_0_2/Y            42.0 ps          23.1 ps
   tile_branch_y_0_0_1/Y          36.1 ps          65.5 ps

The step that moves the column hop buffers to their drivers' crossings
before global routing (flow/top/grt_pre.tcl) took the four forks
(``tile_branch_y_0_2``, ``tile_branch_y_1_2`` and their ``clock_grid``
twins of the top's registers) for hop buffers, since their drivers and loads
lie in the stages' groups. It now passes over buffers on clock nets, and
every clock cell but the registers is held (FIRM) through the padded
legalization that follows (the first try, which held them without the
first change, stopped on DPL-0033: each fork overlapped its driver).

Run p17h repeated p17's global route (7ceeb32 with that change, four
threads, no repair after the route):

=================================  ===========  ============================
Figure                             p17g         p17h
=================================  ===========  ============================
worst tile offset (flow)           47.9 ps      20.0 ps
tile registers against top mean    -47.9 to     -20.0 to +1.1 ps
                                   +17.4 ps
top register mean                  1,072.2 ps   1,093.5 ps
hold at FF, unrepaired             -25.6 ps     -17.4 ps (u_tile_r0c1 into
                                                u_merge_c1/u_stage_r0)
setup at SS                        -128.3 ps    -236.4 ps, TNS -12.9 ns
                                   after repair without repair (p17g before
                                                it: -167.1 ps, -8.68 ns)
overflow                           0            0
=================================  ===========  ============================

Without repair the worst setup paths are ``u_queue/u_fifo/read_select``
into ``u_bcast/u_col3_stage0`` (-236.4 ps) and the port paths of before
(``cov1_credit`` -155.3 ps, ``tri_data[253]`` -128.5 ps); rst_n's bound
reads -111.3 ps against the figure written into the tree's SDC. The same
stage with its repair (run p17i) follows.

With its repair (run p17i, the same change, four threads), the global route
ends at -129.4 ps setup at SS (TNS -1.20 ns) and -16.7 ps hold at FF, with
the tiles within 20.0 ps of the top's registers. The worst paths are those
of p17g: ``rst_n``'s bound (-94.4 ps against the tree's frozen figure) and
``tri_data[253]`` into ``u_ingress/pin_data_q[234]`` (-129.4 ps).

Detailed route and sign-off of p17
----------------------------------

p17's global route (with the forks moved) was routed in detail on eight
threads (``scripts/top_flow.sh route finish``, ac9c417's flow): 1 h 41 min,
20.4 GB at the peak, 0 violations after four iterations (16,298, 1,901,
1,151, 8, 0), 1.66 mm of wire (M3 575 um, M7 324 um, M5 250 um), then the
final report, extraction and GDS in 15 minutes.

Sign-off read the final netlist and stopped in Yosys (structure, equiv,
gatesim, power, ir): the trunk's group buffers gave their output nets their
own names, so ``clock_leaf_lead_r0c0_5`` was both a wire and a cell, and
the same 233 nets read no parasitics. The trunk now names those nets
``NAME_y`` (81e3f99). For this record, a copy of the database with the 237
such nets renamed (variant ``ren``, a scratch step, not a flow stage) and a
GDS merged with the recovered tile's (t16r) were signed off without drc
(``--only`` every layout, timing and function-at-gate-level check, -j 8,
run p17n):

==============  ======  =====================================================
Check           State   Figure
==============  ======  =====================================================
size, structure pass
equiv, rtl      pass    rtl compared with scan_en = 0, test_mode = 0
gatesim         pass    18 of 18; only the pending row failed, no longer
                        matched
placement, grid pass
lvs             pass    7 of 7, the tiles as t16r's GDS
parasitics,     pass
corners
power           pass
sdc, exceptions pass
ir              open    VSS 3.73% at ``clock_match_1692`` (576.4, 509.2 um);
                        VDD within 3%
crossings       fail    384 from the tiles' never-live ``out_data`` bits
constrained     fail    the same 384 merge-buffer inputs unclocked
electrical      open    654 pins over the 320 ps slew limit at SS, worst
                        ``u_queue/u_fifo/_1598_/B`` 482 ps
clocks          open    port registers 233 ps from the mean at SS
                        (``u_bcast/u_col3_stage1/sleep_out[2]``, a lead
                        register of the broadcast's first stage)
slack           open    setup in func at SS -844.4 ps (``scan_in[19]`` to an
                        SI pin, 336 endpoints), outputs -639.1 ps
                        (``u_tile_r3c3`` scan out to ``scan_out[12]``), hold
                        at FF -52.9 ps (171 endpoints); shift-mode setup met
==============  ======  =====================================================

Worst paths at SS in func mode and hold at FF:

.. code-block:: text

   setup  scan_in[19]                   -> u_bcast/u_col3_stage2/valid_out[0] (SI)      -844.4 ps
   setup  scan_in[17]                   -> u_bcast/u_col1_stage2/tile_rst_out_n[0] (SI) -826.4 ps
   setup  u_tile_r3c3 (scan out)        -> scan_out[12]                                 -639.1 ps
   setup  u_tile_r3c3 (scan out)        -> scan_out[13]                                 -629.8 ps
   setup  scan_in[16]                   -> u_bcast/u_col0_stage2/valid_out[0] (SI)      -613.0 ps
   hold   u_bcast/u_col3_stage2/beat_out[41] -> sleep_out[3] (SI)                        -52.9 ps
   hold   u_merge_c2/u_stage_r2/u_rst_hop/hop_n -> u_stage_r3/u_rst_hop/hop_n            -47.4 ps
   hold   u_merge_c3/u_stage_r2/u_rst_hop/hop_n -> u_stage_r3/u_rst_hop/hop_n            -45.8 ps

Causes, as read from the reports:

- The scan ports. In func mode sign-off holds scan_en at 0, and the scan
  flops' SI checks are still timed in one period, so a chain's first SI pin
  far from its ``scan_in`` pin (the broadcast's last stages lie north of the
  array's middle) and the tile chains' ends to ``scan_out`` miss by up to
  844 ps. The flow times these ports over the shift period. The chains must
  start and end beside their pins, or the ports be excepted in func with a
  proof that the chain's data is unused there.
- The tiles' 27 never-live coverage bits (``out_data[33:8]`` and
  ``out_data[43]`` at 8 samples) have no arc in the tile's timing model, so
  the merge buffers that store them are unclocked. The top's SDC now holds
  them at 0 by case analysis (the tile's RTL drives them low; its rtl and
  equiv checks tie its netlist to that RTL); run p17s below.
- Hold at FF between rows 2 and 3 (reset hops, merge stages) and slew: the
  late outer rows of the moved forks, and no repair after the route. The
  top's ECO stage was not run on p17.

With that case analysis (run p17s, ``--only crossings,constrained,sdc,exceptions,slack``
on the same database, four cores), crossings (3 of 3), constrained (19 of
19), sdc (20 of 20) and exceptions pass; slack is as in p17n.

The project's checks on the same copy (``make checks-top``) pass 5 of 5:
SLVT 0.0%, LVT 42.5% and RVT 57.5% of 53,219 logic cells, the 568 pins on
the south edge in order, the tile abstract's 322 pins on their edges, and
the 16 tiles' register sums within 28.7 ps of the top registers' mean of
1,020.7 ps (limit 47.2 ps).

Flat timing (run p17f, ``scripts/flat_sta.sh`` with FLAT_RUNS=func/fast on
eight threads): the renamed copy's netlist with t16r's tile netlist and
each level's sign-off SPEF, the 16 tiles flat, 31 GB and 14 minutes. Hold
at FF in func mode is -52.9 ps on the same broadcast scan hop as the top
alone, so neither the tiles' own paths nor the top-to-tile bits (DR-10)
read worse than that there; setup -566.2 ps on ``scan_in[19]``. The other
three runs (func/slow, shift at both corners) were not made.
