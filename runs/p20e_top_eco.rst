Run p20e: the ECO stage on the routed top p20
=============================================

p20's routed top (runs/p20_top_route.rst) through the ECO stage
(``scripts/top_flow.sh eco``, variant eco) on branch p20 at 7dae41e: the
port-clock trim, tie cells moved to their loads, repair of slew, setup and
hold on the extraction, every signal net of two pins or more routed again,
fill, final report and GDS. The stages before it kept their keys (synthesis
and tree adopted after the SDC's falling-edge scan bound of bb4b576, which
only the ECO reads). Twelve threads (cores 0-11).

Stop before the run
-------------------

=====  =====================================  ==============================================
Try    Tool's line                            Cause and change
=====  =====================================  ==============================================
1      DPL-0033 detailed placement checks     the 96 tie cells moved onto their loads were
       failed (96 overlaps, TIELO on the      recorded as unchanged after the move and locked
       channel registers)                     there; cells and nets are now recorded before
                                              the project's edits (7dae41e)
=====  =====================================  ==============================================

The first try's repair, the same as the second's, ran to its end: the
trim's first session edit and pin access ahead of the global route met no
RSZ-0074 or EST-0104, so the trim stays in the ECO.

ECO
---

=========================================  ====================================================
Step                                       Figure
=========================================  ====================================================
before, extraction                         -109.1 ps setup SS (the hop into u_tile_r3c3,
                                           552 ps slew at its pin), TNS -14.06 ns; -12.9 ps
                                           hold FF
port-clock trim                            none over 40 ps (SS worst -35.8, FF +30.6 ps):
                                           no edit
tie cells moved to their load              96, up to 401.7 um away
repair_design, slew margin 20%             1,082 slew misses; 979 buffers, 163 resized
repair_timing setup                        657 to 165 endpoints, -133.2 to -32.8 ps (estimate);
                                           1,502 Vt swaps, 226 upsized, 15 buffers
repair_timing hold, margin 10 ps           147 endpoints; 61 buffers; -12.9 ps left on
                                           cov0_credit (RSZ-0064)
cells added / moved / farthest move        1,055 / 168 / 401.5 um (the ties)
nets routed again                          48,663 (45,968 by fanout, 2,695 changed)
detailed route                             1 h 13 min; 20,249, 2,085, 995, 58, 8, 0; peak
                                           26.1 GB
stage                                      1 h 39 min with final report and GDS
=========================================  ====================================================

Sign-off timing (p20et)
-----------------------

``signoff run signoff/rast_top.toml --only timing -D flow_variant=eco
-D tile_variant=rec`` at fc555d4 (constraints as bb4b576), 9 min:

=====================================  ==============  ==============
Figure                                 p19et           p20et
=====================================  ==============  ==============
setup at SS, function                  -127.1          -78.6
endpoints over, function SS            571             352
setup TNS, function SS                 -12.43 ns       -5.57 ns
setup at SS, shift                     -62.4           +10.8
hold at FF                             -27.4 (5)       -5.0 (1)
port registers, SS / TT / FF           47.2/48.3/52.0  45.7/21.8/24.9
clock pin slew at TT                   n/r             49.3
slew pins over 320 ps, SS / TT / FF    58/57/76        120/115/133
=====================================  ==============  ==============

clocks passes but for its pending row, which sign-off asks to remove
(removed). The setup misses by class at SS:

==========================================================  =========  ==========
Class                                                       Endpoints  Worst (ps)
==========================================================  =========  ==========
falling-edge hops from the broadcast's last stage into the  277        -78.6
tiles of rows 0 and 3 (``u_tile_r*c*/in_data``)
ingress decode registers behind hold buffers                67         -10.5
(``u_ingress/g_decode[*].head``), tri_data inputs
broadcast valid, bind returns, credit of channel 3, other   8          -47.0
==========================================================  =========  ==========

Worst hop, at SS::

  u_bcast/u_col3_stage2/beat_out[162]$_DFF_N_/QN  launch 1412.1 (falling edge)
  u_bcast/u_col3_stage2/_318_ (INVx5), 4 loads, 106.2 fF   +56.6, 260 ps slew
  wire to u_tile_r3c3/in_data[162]                          +298.5, 893 ps slew
  capture u_tile_r3c3/clk 1539.3, tile setup -246.2         slack -78.6

Ten worst setup endpoints at SS (function) and five worst hold at FF::

  setup   -78.6  u_tile_r3c3/in_data[162]   from u_bcast/u_col3_stage2/beat_out[162]
          -71.8  u_tile_r0c2/in_data[41]    from u_bcast/u_col2_stage2/beat_out[41]
          -70.4  u_tile_r0c0/in_data[26]    from u_bcast/u_col0_stage2/beat_out[26]
          -67.0  u_tile_r0c0/in_data[101]   from u_bcast/u_col0_stage2/beat_out[101]
          -65.8  u_tile_r0c0/in_data[46]    from u_bcast/u_col0_stage2/beat_out[46]
          -61.8  u_tile_r0c0/in_data[1]     from u_bcast/u_col0_stage2/beat_out[1]
          -61.5  u_tile_r0c3/in_data[38]    from u_bcast/u_col3_stage2/beat_out[38]
          -61.3  u_tile_r3c3/in_data[207]   from u_bcast/u_col3_stage2/beat_out[207]
          -60.0  u_tile_r0c3/in_data[55]    from u_bcast/u_col3_stage2/beat_out[55]
          -58.3  u_tile_r3c3/in_data[205]   from u_bcast/u_col3_stage2/beat_out[205]
  hold     -5.0  u_merge_c0/u_chan_out/credit_pin_q/D   from cov0_credit
           +7.4  u_bind/tile_enable[10]/SI              from u_merge_c1/u_stage_r0/u_tile_buffer/entries[2][20]
           +9.1  u_merge_c2/u_stage_r0/g_north.u_north_buffer/entries[3][0]/D
           +9.3  u_queue/u_fifo/entries[3][104]/D       from u_ingress/out_beat[104]
           +9.4  u_merge_c2/u_stage_r0/g_north.u_north_buffer/entries[3][1]/D

The column nets from the broadcast's last stage to the four tiles of a
column carry no buffer: the tile views set no slew limit on their inputs,
so neither the flow's repairs nor sign-off's electrical check see the slew
at the tile pins. With the cells' 320 ps set on every pin, 1,654 pins of
p20e are over (up to 1,178 ps at u_tile_r0c0/in_data[229], and 1,551 ps on
u_tile_r3c3/test_mode), about 1,540 of them tile pins. In a scratch session on
p20e, repair_design with that limit added 2,010 buffers on 1,653 nets and
took setup from -78.6 to -47.0 ps and TNS from -5.67 to -1.75 ns on the
global route's estimate for the changed nets. The SDC sets the limit from
7967c8f.

The one hold miss is ``cov0_credit`` into its channel register: the
register's clock path (a BUFx24 wire buffer, 61 ps of wire at FF into a
chain of seven delay-matching buffers) is late at FF against the reference
pin and early at SS, so its window is narrow (hold -5.0 ps at FF, setup
+22.1 ps at SS). Channel 3's credit misses setup by 8.3 ps with 18.8 ps of
hold. The ECO's window step (7967c8f) takes one clock buffer off the first
and one hold buffer off the second; in a scratch session on p20e it chose
exactly these, and one hold buffer each off 74 ingress decode registers.

Slew: 105 of the 120 pins at SS are OA21 B pins in ``u_queue/u_fifo`` on
one TIEHI net of 100 loads (up to 448 ps); the ECO now gives each load of a
tie its own copy (e2712df; 80 ties split into 444 copies in a scratch
session on p20e). The never-live coverage bits' 37 pins of p19et are gone.

Sign-off without drc (p20en)
----------------------------

``signoff run`` with every check but drc, lock and the function checks,
``-j 8``, at fc555d4, on the same layout with the tile's own sign-off run
(t16r) in the build folder, 49 min. 18 checks pass: size, structure, equiv,
crossings, placement, grid, gatesim, rtl, macros, power, parasitics,
corners, lvs (with the recovered tile), ir, exceptions, constrained, sdc
and routing (0 opens, shorts or violations on 56,228 nets); frozen and
antenna do not apply.

=========================  ===========================================================
Check                      Result
=========================  ===========================================================
ir                         1.28% VDD, 1.38% VSS at u_tile_r2c0 (p19en: 1.04%, 0.88%)
power                      192.7 mW, the sixteen tiles 175.7 mW of it; top leakage
                           0.04 mW
slack, electrical          as p20et (open)
clocks                     passes but for its pending row (removed)
levels                     rast_tile passes (t16r's run in the build folder); fails
                           only on its pending row (removed)
goals                      no bench figures, since the function checks were left out
=========================  ===========================================================

Project checks
--------------

``make checks-top`` on the eco variant: 6 of 6 pass (SLVT 0.0%, LVT 42.4%,
RVT 57.6% of 55,139 logic cells; utilization 6.0% outside the tiles; pin
order; tile pins; scan enable with 13,718 SE pins and 64 lock-up latches;
tiles within 36.7 ps of the registers' mean of 1,009.4 ps).

Scan flush (run sf2): ``make scan-flush-top`` on p20e's final database with
t16r's tile netlist at 7602911 passes 5 of 5, the 20 chains in one run of
23,448 cycles (11,688 and 11,692 flops through the tiles, 3,429 and 3,430 on
the top's own), and its self-test 17 of 17.

The flow's own static drop on the final layout is 1.84% VDD and 1.62% VSS.

Pictures: runs/pictures/top_final_p20e.png (routed),
top_ir_p20e.png (the final report's drop).

Database
--------

The eco variant's results were removed at 10:41 by a later ECO start in the
same build folder: an edit of the ECO script changed the eco stage's key,
and the stage empties its variant before it runs. p20et, p20en, sf2 and the
project's checks had read them by then, and sign-off's exported layout
(``layout/final.odb``, ``final.v``) and parasitics of p20et and p20en stand
in their output folders. The next ECO of p20 (p20e2) rewrites the variant.
