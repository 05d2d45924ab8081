Run p19e: the ECO stage on the routed top p19
=============================================

p19's routed top (runs/p19_top_route.rst) through the ECO stage
(``scripts/top_flow.sh eco``, variant eco): repair of slew, setup and hold
on its extraction, legalization around the unchanged cells, every signal
net of two pins or more routed again, fill, final report and GDS. Branch
p19 at 8185e57: main's 7e86df1 with the ECO changes of 265eef1, 630eca3,
9ce991e and 8185e57 only, so that the stages before it kept their keys.
Twelve threads (cores 0-11).

Stops before the run
--------------------

==========  ======================================  ==========================================
Try         Tool's line                             Cause and change
==========  ======================================  ==========================================
1           EST-0104 inconsistent parasitics state  the port-clock trim (11 delay-matching
            (repair_design)                         buffers bypassed) ran after the global
                                                    route's start; moved ahead of it (630eca3)
2           RSZ-0074 failed to build tree from      no pin access ahead of the ECO's global
            global routes, u_bind/net20967, found   route; ``pin_access`` added (9ce991e). A
            route to 1 pins, expected 2             scratch session with it and no trim ran
                                                    repair_design to its end (179 s)
3           RSZ-0074, same net                      with the trim's edits in the session; the
                                                    trim turned off (8185e57). A session with
                                                    all wires destroyed instead of pin access
                                                    passed the same net too
==========  ======================================  ==========================================

The trim itself, in a session of its own on p19, took the port registers
from +54.9 to +38.0 ps after the mean at FF and from +42.5 to -28.5 ps at
SS, with the means equal to sign-off's (626.1 and 978.5 ps). The tree's
lead for those registers (e467fd2) takes its place in the next run.

ECO
---

The ECO's session read the SDC before the SPEF, and the top's SDC takes
its reset bound from the clock's arrivals: without wires it set the bound
475 ps short, and the setup repair stayed on the reset bypass at
-371.3 ps, a path that sign-off's function mode turns off (test_mode at 0)
and its shift mode meets. Reading both
again (640e23d) gives +38.5 ps there and the worst paths equal to
sign-off's. This run had the short bound.

=========================================  ==============
Step                                       Figure
=========================================  ==============
before, extraction (short reset bound)     -371.3 ps setup SS, -17.3 ps hold FF
repair_design, slew margin 20%             1,025 slew misses; 974 buffers, 156 resized
repair_timing setup                        1,007 to 329 endpoints; 1,348 Vt swaps, 317 upsized, 39 buffers
repair_timing hold, margin 10 ps           -18.5 to -9.8 ps at FF; 13 buffers (RSZ-0064)
cells added / moved / farthest move        1,088 / 83 / 2.54 um
nets routed again                          48,983 (46,105 by fanout, 2,878 changed)
detailed route                             1 h 15 min; 21,873, 2,229, 1,134, 119, 42, 5, 2, 2, 0
=========================================  ==============

Sign-off timing (p19et)
-----------------------

``signoff run signoff/rast_top.toml --only timing -D flow_variant=eco
-D tile_variant=rec`` at 8185e57:

=====================================  ==============  ==============
Figure                                 p19t (no ECO)   p19et
=====================================  ==============  ==============
setup at SS, function                  -130.8          -127.1
endpoints over, function SS            958             571
setup TNS, function SS                 -26.05 ns       -12.43 ns
setup at SS, shift                     +24.8           -62.4
hold at FF                             -25.0 (12)      -27.4 (5)
port registers over 47.2 ps, TT / FF   66 / 67         8 / 66
worst port register, TT / FF           51.0 / 54.9     48.3 / 52.0
slew pins over 320 ps, SS / TT / FF    460/135/103     58/57/76
worst slew at SS                       884.6           883.8
=====================================  ==============  ==============

::

  fail setup/func/SS: -0.12712 ns (at least 0), tri_data[253] to u_ingress/pin_data_q[233]$_DFFE_PP_/D; 571 of 17071 endpoints miss, by 12.43 ns in all
  fail hold/func/FF: -0.027367 ns (at least 0), cov_link_in to u_link/link_in_q$_SDFF_PN0_/D; 5 of 30915 endpoints miss, by 0.1084 ns in all
  fail setup/shift/SS: -0.062371 ns (at least 0), scan_in[16] to u_bcast/u_col0_stage2/valid_out[0]$_SDFF_NN0_/SI; 1 of 30915 endpoints miss, by 0.06237 ns in all
  fail port_skew/func/FF/clk: 0.051952 ns (at most 0.04715), u_merge_c1/u_chan_out/cov_data[1]$_DFFE_PP_/CLK at 0.6948, mean 0.6429; 66 of 503 port registers over
  fail slew/func/SS: 58 pins over; worst u_merge_c0/u_chan_out/cov_data[27]$_DFFE_PP_/D 0.8838 ns (at most 0.32)

Causes read from the reports:

- Function setup: the ingress flags (-127.1 ps) are an RTL matter, changed
  in 939c97d for the next run; the falling-edge hops into the tiles improved
  with the slew repair but still miss.
- Slew: 37 of the 58 pins at SS are D pins of channel registers
  (``u_merge_c*/u_chan_out/cov_data[8]`` to ``[31]``) on the tiles'
  never-live coverage bits, which the SDC holds at 0 by case analysis: the
  nets are long and constant, the timer reports their slew, and no repair
  touched them. Each is driven by a tie cell of its merge stage
  (``u_merge_c0/u_stage_r0/_308__129``, TIELOx1 at 160.1, 192.0 um, for
  ``cov_data[31]`` at 371.5, 2.4 um), which the stage's placement fence held
  in its crossing, 400 um from its one load. repair_design leaves tie nets
  alone: in a scratch session on p19e's layout it repaired 542 other nets
  and none of these, with their case analysis lifted too. The ECO can place
  each tie cell at its load. The other 21 are D pins of the broadcast stages (up to
  427 ps) and buffer pins, among them the scan input's long wire below.
- Shift setup: the chain from ``scan_in[16]`` to its first step, a
  falling-edge flop of the broadcast's last stage across the die, has half
  the 10 ns shift period less the 4 ns input budget. The flow times scan
  inputs over ten functional periods, so the ECO's buffering of that long
  wire (a BUFx12 now driving 40 fF, 243 ps) went unseen. p19t passed it by
  24.8 ps.
- Hold: the link and credit inputs, as in p19t; the repair stopped on the
  setup margin (RSZ-0064).
- Port skew: the trim was off; the channel registers of u_merge_c1 stay
  late at TT and FF.

Sign-off without drc (p19en)
----------------------------

``signoff run signoff/rast_top.toml --only`` every check but drc and the
function group's, same variables, 8185e57 (49 min at -j 8): SIGNOFF FAIL,
16 passed.

==============  ===========================================================
Check           Result
==============  ===========================================================
passed          size, structure, equiv, gatesim, placement, rtl, grid, power,
                lvs (the recovered tile), parasitics, corners, macros,
                constrained, exceptions, sdc, routing (0 opens, shorts or
                violations on 56,784 nets)
ir              VDD 1.04% (7.27 mV at 406.1, 354.5), VSS 0.88% (6.18 mV at
                clock_match_1415, 378.4, 199.8): both pass; the check failed
                on the pending row, which is removed
crossings       16 unlisted: ``scan_in[*]`` to ``scan_lockup_*_*`` in func,
                asynchronous there by the function mode's setup false paths
                (bdc7637); listed as ``other`` with the scan_enable check as
                reason, crossings passes (p19ec, 58 s)
slack, clocks,  as p19et
electrical
levels          the tile's own run is not in this build folder
goals           no bench figures (the function group was left out); die
                520,370 um2 passes
==============  ===========================================================

The drop is under the limit on p19's placement with the old grid, where p17's
was 3.73% VSS: the worst rails are the starved ones of run g1, now loaded
less by sign-off's workload.

The project's checks on the ECO's layout (``make checks-top
CHECKS_TOP_RESULTS=.../eco``) pass 6 of 6: SLVT 0.0%, LVT 42.6%, RVT 57.4%
of 55,689 logic cells; utilization 6.0% outside the tiles; pin order; tile
pins; scan enable (13,717 SE pins); tiles within 14.3 ps of the registers'
mean.

Picture: runs/pictures/top_final_p19e.png.
