Run t24: main's tile with the RTL's register names and the ECO's slew rounds
============================================================================

Run t24 lays out the tile of main's RTL (3d067ae) from an empty build
folder. Synthesis maps memories to flops ahead of coarse synthesis
(``SYNTH_RTL_NAMES``, 2a78ff2), and the ECO repairs slew on the extraction
of its own routes (``ECO_SLEW_ROUNDS``, 180d833; the stages before the ECO
have the same keys at both commits). Synthesis to global route ran on
eight threads (``FLOW_CPUS=0-7``), the detailed route on fourteen
(``0-13``) and the ECO on ten (``0-9``), ``TILE_FINAL_VARIANT=rec
scripts/tile_flow.sh views``. The first detailed route, on twelve threads
beside a probe session and the top's global route, was stopped by the
kernel for memory 15 minutes in (peak 26.0 GB) and ran again alone.

Stage times (minutes): synthesis 4.0, floorplan 3.4, placement 23.7, tree
42.0, its report 0.8, global route 36.0, detailed route 58.8, fill 0.3,
finish 7.1, its report 3.3.

Synthesis and the register check
---------------------------------

===============================  ==========================================
Figure                           t24 (t23)
===============================  ==========================================
synthesized cells                96,519 (96,576), 13,750 flops
region queue                     ``slot[0]`` to ``slot[5]`` at 232 bits
                                 (``slot[0]`` to ``slot[2]`` at 464)
rtl check, synthesized netlist   passes: every register paired, 13,927 of
(``--only rtl``)                 13,929 next states proved, the other two
                                 (``u_region.x_low[7]``, ``y_low[7]``) on
                                 the check's random cycles, which pass;
                                 the same with and without the two
                                 ``[[retimed]]`` entries (t23: 2,320 next
                                 states differ)
===============================  ==========================================

Layout to the routed database
-----------------------------

===============================  ==========================================
Figure (slow corner setup,       t24 (t23)
fast hold)
===============================  ==========================================
placement, after three rounds    -11.7 ps, ideal clocks
                                 (``u_setup/lane_rest[0][22]``)
tree, ``cts_report``             -39.5 ps (-17.8); hold -21.8 ps
global route, before its repair  -59.6 ps (-36.0)
global route, after its repair   -53.1 ps, TNS -2.79 ns (-29.8); hold
                                 +8.3 ps
detailed route, extracted        -42.3 ps, TNS -4.70 ns (-41.7, -2.67);
                                 hold +5.0 ps
===============================  ==========================================

From the tree on, the worst paths start at ``u_setup/g_lane[0].negative``
and end in lane 0's ``lane_rest`` and ``lane_below``: 29 levels through the
lane's split ripple add, launched 39.2 ps after the capture register's
clock at global route (457.9 against 418.7 ps). After the detailed route
the worst is ``u_setup/edge_b[2][48]`` into ``u_region/node_rows[755]``
(-42.3 ps), then ``u_setup/phase[4]`` into the first multiplier's rows.

ECO
---

===============================  ==========================================
Figure (t24 ECO, variant eco)    Value
===============================  ==========================================
clock lead                       pass 1: 166 registers moved up the tree,
                                 98 moves undone for clock slew (-40.1 ps
                                 after it); pass 2: 6 moved, 8 undone;
                                 pass 3: 1 moved (-31.7 ps)
clock lag                        78 registers, 137 BUFx2 (-29.9 ps)
repair on the extraction         13 slew misses, 13 buffers; setup: 339
                                 cells resized (264 Vt swaps), 15
                                 buffers, 43 pin swaps; hold: 354
                                 endpoints, 363 buffers (RSZ-0064: some
                                 left within the 10 ps margin)
estimate after the repair        -18.5 ps, TNS -0.07 ns; hold +2.2 ps
cells added / moved              528 / 45, at most 10.1 um
detailed route                   every signal net again (102,336 nets
                                 of 2 pins or more, 1,386 changed): 28,782,
                                 4,748, 3,428, 219, 22, 1, 1 and 0
                                 violations, about 70 minutes on ten
                                 threads, peak 35.7 GB
slew round 1, on the extraction  0 pins over 320 ps, worst 316.1 ps (slack
of the round's routes            3.9 ps); 6 nets over the limit less 20%
                                 (256 ps), 6 buffers, 6 new cells
                                 legalized (at most 6.1 um); 12 nets routed
                                 again with the other wires kept (3,407
                                 pins given access; 224, 7, 1, 0
                                 violations)
slew round 2                     worst 255.3 ps (slack 64.7 ps); nothing
                                 to repair
after the ECO, extracted          -35.8 ps, TNS -0.80 ns
(``eco_finish_report``)          (``u_region/node_column3[109]`` into
                                 ``column_copy[2]``); hold -12.7 ps at FF,
                                 TNS -0.09 ns (t23: -18.7 ps, +2.8 ps)
===============================  ==========================================

The ECO stage took 151.7 minutes, 70 of them the first detailed route
and about 30 the slew rounds. Its routed result stands 17 ps worse in
setup than its estimate before the route and misses hold by 12.7 ps at FF;
neither was traced at this record's commit. ``node_column3[109]`` is one of
the registers whose lead the slew guard undid (71.2 ps at SS on the
branch's root net).

The ECO report prints the least slew slack 10^12 times too large: the
timer returns it in the library's unit (ps), and flow/common/eco.tcl scales
it as seconds. The figures above are the printed ones read in ps. The Vt
stage, views and sign-off follow the ECO; none had run at this record's
commit.

.. image:: pictures/tile_eco_t24.png
