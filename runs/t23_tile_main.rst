Run t23: main's tile with the clock lead's slew guard
=====================================================

Run t23 lays out the tile of main's RTL (3d067ae) from an empty build
folder, with the flow of 60be44a: the ECO's clock lead undoes any move
that takes its register's clock pin over ``ECO_CLOCK_LEAD_SLEW_PS`` (60 ps)
at SS on placement parasitics. Synthesis to global route ran on eight
threads (``FLOW_CPUS=0-7``), the detailed route and what follows on
fourteen (``FLOW_CPUS=0-11,13-14``, ``TILE_FINAL_VARIANT=rec
scripts/tile_flow.sh views``).

Up to the routed database the run repeats t22 figure for figure: 96,576
synthesized cells, tree -13.6 ps and hold -3.9 ps after its repair
(``cts_report`` -17.8 ps), global route 0 overflow, -36.0 ps before its
repair, detailed route 0 violations and 519,086 um of wire, extracted
-41.7 ps (TNS -2.67 ns) and +4.6 ps hold. Fourteen threads gave the
same wire length as ten in t22.

Stage times (minutes): synthesis 4.3, floorplan 4.0, placement 24.8, tree
33.6, its report 0.8, global route 33.5, detailed route 59.6, fill 0.3,
finish 7.3, its report 3.3, ECO 80.0.

Clock lead and its guard
------------------------

``make signoff`` of 59b2e9e failed ``clocks:slew`` at TT: 3 of 13,685
register clock pins over the 60 ps limit, worst ``u_setup/res[62]`` at
76.1 ps. A probe built the tree again from t23's placement (the tree
stage without its repair) and timed it on placement parasitics: on its leaf
net (``clknet_4_12_0_u_setup/_12405_``) that register reads 16.7 ps at TT;
moved by the lead to the root net of its gated branch
(``clknet_0_u_setup/_12405_``), 74.6 ps at TT and 99.3 ps at SS. The same check on t23's routed database before
the ECO (variant base, ``signoff run --only clocks``) passes.

On the probe's tree, with many more failing paths than after the repair,
the lead made 563 moves: 306 took their register over 60 ps at SS and 135
over 60 ps at TT on placement parasitics, up to 144 ps where 68 registers
joined one net. Over all 13,700 clock pins there, none at 60 ps or less at
SS was over 46.4 ps at TT. With the guard, the probe's first pass kept 300
of 443 moves, at most 59.8 ps at SS and 44.8 ps at TT.

The first ECO of t23 measured the slews in its own session and stopped at
``repair_design`` with EST-0104 (inconsistent parasitics state); the guard
now measures in a child session (flow/tile/eco_clock_slew.tcl). The
second ECO:

===============================  ==========================================
Figure (t23 ECO, variant eco)    Value
===============================  ==========================================
clock lead, pass 1               23 moves, 4 undone (``res[62]`` 101.2 ps,
                                 ``edge_b[0][1]`` 98.7, ``edge_b[0][12]``
                                 93.8, ``det_negative`` 62.9 ps at SS), 19
                                 kept; pass 2 found none
clock lag                        68 registers, 97 BUFx2
repair                           436 cells added, 23 moved (at most 5.2 um)
detailed route                   every signal net again, 0 violations
worst setup at SS, extracted     -18.7 ps, TNS -0.14 ns
worst hold at FF, extracted      +2.8 ps
utilization                      72.6% of the core
Vt mix (107,226 logic cells)     RVT 16.3%, LVT 65.2%, SLVT 18.5% (before
                                 recovery)
===============================  ==========================================

::

  -18.7  u_region/slot_copy[6]/QN -> u_region/node_rows[498]/D
  -18.5  u_region/slot_copy[6]/QN -> u_region/node_rows[497]/D
   -9.9  u_region/slot_copy[6]/QN -> u_region/node_rows[360]/D
   -6.7  scan_en -> u_region/node_column[51]/SE
   -6.0  u_setup/det_negative/QN -> u_setup/res[435]/D

Vt recovery and sign-off
------------------------

The Vt recovery (variant rec, 56.7 min) made five rounds of 4,000 swaps
and reached its RVT target of 34,313 cells. Its report, then the views (7.2 min, one
corner a session) and ``signoff run signoff/rast_tile.toml -D
flow_variant=rec --record`` (twelve jobs, 17 min) on 60be44a:

=================================  ===========================================
Figure (t23, variant rec)          Value
=================================  ===========================================
worst setup at SS, flow's report   +0.4 ps (``slot_copy[5]`` into
                                   ``node_rows[498]``)
worst hold at FF, flow's report    +2.8 ps
sign-off setup / hold              +0.386 ps / +2.79 ps: slack passes
clock slew at TT (sign-off)        50.5 ps worst (``u_setup/phase[5]``), 0 of
                                   13,685 pins over 60 ps
electrical                         fails: 18 scan enable pins over 320 ps at
                                   SS, 36 at FF, worst 330.7 ps
rtl                                fails on registers: 2,318 of 13,940 next
                                   states differ, 255 final registers of
                                   ``u_region.u_queue.slot[0]`` unpaired
cell area, utilization             14,786.9 um2, 72.6% of the core
power (sign-off's workload)        15.153 mW
wire length                        517,318 um
Vt mix (107,226 logic cells)       RVT 32.0%, LVT 52.2%, SLVT 15.8%
leakage, TT                        251.15 to 218.94 uW (-12.8%)
=================================  ===========================================

The verdict was SIGNOFF FAIL with 22 checks passing (drc, lvs, equiv,
gatesim, routing, ir, power, sdc, constrained among them) and rtl,
electrical and the pending rows failing: slack, clocks and the record's
cell area and power now pass, so their rows of signoff/pending were removed,
and the recording run wrote t23's figures to runs/signoff.csv (record is
not compared in such a run). The electrical and rtl misses are new rows of
signoff/pending. The rtl check on the synthesized netlist alone (``-D
netlist_stage=1_synth --only rtl``) fails the same way, with 2,320
registers, so that miss comes before the layout.

.. image:: pictures/tile_rec_t23.png
