Run g1: the top's static drop at the crossings, cause and grid change
=====================================================================

Sign-off's ir on p17's routed top (run p17n) failed VSS at 3.73% (26.1 mV
at clock_match_1692, 576.4, 509.2 um, in crossing 2) and passed VDD at
1.88%. Run g1 found the cause on p19's databases with the flow's own static
analysis (``flow/top/ir_top.tcl`` in a scratch session: ``analyze_power_grid``
fed over the M9 pins, 0.7 V, the flow's vectorless power), and tested a grid
change by rebuilding the grid (``pdngen -ripup``, ``pdngen``) on a copy of
p19's ``5_1_grt.odb``. The change landed in f9fed2c. Nothing was routed with
it in this run.

Cause
-----

The drop lies in the M1/M2 rail of the last row below each tile: at
sign-off's hot spot that rail stood at 26.1 mV while the rail 0.54 um below
it stood at 1.1 mV, so M5 to M9 and the via stacks hold at most 1.1 mV. That
rail lies 0.03 to 0.05 um inside the 1.08 um halo of the tile grid, and
pdngen gave it no M2-M5 stacks across the crossing:

========================  ==========  ===========  ===================
Band                      Last rail   Inside halo  M2-M5 stacks on it
========================  ==========  ===========  ===================
south strip               VSS 199.80  0.048 um     8 (117 elsewhere)
crossing 1                VDD 354.51  0.042 um     8
crossing 2                VSS 509.22  0.036 um     8
crossing 3                VDD 663.93  0.030 um     8
========================  ==========  ===========  ===================

The eight stacks stand in the column channels, so the rail (27.9 ohm/um)
runs 151 to 157 um between feeds. Crossing 2 is worst because its starved
rail carries the most load in sign-off's workload (150 uW from 204 cells,
130 uW of it in delay-matching clock buffers, against 33 to 47 uW on the
other three). A line model of the rail alone put the peaks within 0.7 um of
sign-off's four hot spots.

Change and test
---------------

The tile grid's halo above and below a tile is one row (0.27 um) short of
the rows' halo, 0.81 um; beside a tile it stays 1.08 um. Each net gains 218
M2-M5 stacks; the M6 to M9 via counts are unchanged.

=========================  ==================  ==================
Worst drop, tiles at 0     grid of main        changed grid
                           (rebuilt, gR)       (rebuilt, gF)
=========================  ==================  ==================
VSS                        24.06 mV (3.44%)    8.36 mV (1.19%)
VDD                        19.56 mV (2.79%)    6.24 mV (0.89%)
VSS rail 509.22            17.16 mV            3.67 mV
VSS rail 199.80            24.06 mV            1.57 mV
VDD rail 354.51            19.56 mV            4.12 mV
VDD rail 663.93            8.17 mV             3.66 mV
=========================  ==================  ==================

The flow's power (53.4 mW for the top's cells on global-route parasitics)
loads the strip's top row harder than sign-off's workload (18.5 mW), so its
worst place differs from sign-off's; the starved rails are the same four.
With the tiles drawing 11.13 mW each, no rail outside the tiles moves by
more than 0.03 mV.

Left open: in crossing 3 the VDD straps now reach 0.17 to 0.20 um into the
rows' halo band and pdngen leaves out 106 M5-M6 vias there (PDN-0195);
routing into the tiles' south-edge pins and sign-off's ir are not run on
the changed grid. The next worst place is VSS 8.36 mV in the column channel
beside u_tile_r1c3, already so before the change, not examined.
