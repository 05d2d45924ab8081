Run t11: rast_tile of the descent restructure, placement to GDS and views
=========================================================================

Main at ba6dcb9 (tile RTL of c004600 with the units' checks armed after a
whole reset, which synthesis removes), by ``scripts/tile_flow.sh report``
then ``views`` on eight cores (``FLOW_CPUS=0-7``), build
``/var/cache/hunstanton/t11``. The flow is that of ba6dcb9: no placement
repair (that came after, runs t13 and t14). The detailed route waited for a
flat timing session to leave memory (``/var/cache/hunstanton/queue_a.sh``).

Stage times
-----------

=======================  ===========  ===========================================
Stage                    Time         Note
=======================  ===========  ===========================================
synthesis                177 s        86,094 cells, 11,195.6 um2
floorplan                165 s
placement                896 s
clock tree and repair    1,373 s      repair 1,108 s (1,000 setup moves, then
                                      2,901 hold buffers)
global route             487 s        no overflow
detailed route           4,741 s      4 iterations, 0 violations, 27.9 GB
fill                     18 s
finish, GDS              444 s
final report             113 s
views, three corners     see below    one session a corner
=======================  ===========  ===========================================

Timing by stage
---------------

Slow corner for setup, fast for hold; 943 ps, 5% derates, 30 ps and 8 ps
uncertainty:

==========================  ===========  ===========  ==========  ==========
Stage                       Setup (ps)   TNS (ns)     Hold (ps)   Parasitics
==========================  ===========  ===========  ==========  ==========
placement, ideal clocks     -103.3       -10.5        +20.7       placement
tree, before repair         -165.5       -52.4        -33.6       placement
tree, after repair          -84.0        -19.2        -24.8       placement
tree report                 -79.9        -17.1        -33.0       placement
global route                -111.7       -41.1        -24.1       global route
routed, final               -109.8       -38.4        -27.2       extracted
==========================  ===========  ===========  ==========  ==========

The worst routed paths are the descent's stage 2 (the select copies into
node_rows, -109.8 ps) and the setup unit's multiplier schedule
(step_held into edge_a, -105.3 ps). On the worst path the launch clock
reaches column_copy[11] at 403.2 ps and the capture clock node_rows[755]
at 301.2 ps: the gated node_rows branch comes 102 ps before the free copy
registers, as in run t8 (75 ps). The hold misses left by the capped repair
are on scan-in pins.

Routed figures
--------------

=============================  ===========================================
Figure                         Value
=============================  ===========================================
logic cells (fill, taps out)   95,584
utilization of the core        65.3%
RVT / LVT / SLVT               15.6% / 65.4% / 19.0%
detailed route                 0 violations, 0 antenna violations
=============================  ===========================================

Pictures: ``runs/pictures/tile_final_t11.png`` (routed),
``runs/pictures/tile_congestion_t11.png`` (global route).

Whole sign-off run
------------------

``signoff run signoff/rast_tile.toml -j 4`` on four cores in the run's
worktree (lock is N/A there: no lock folder beside it), 31 min 41 s:
SIGNOFF FAIL, 22 checks pass.

===========  ======  ============================================================
Check        State   Detail
===========  ======  ============================================================
design,      pass    bench 1,000 stamps per 1,000 cycles, setup interval 8
bench,
coverage,
mutants
size,        pass
structure,
placement,
crossings,
grid
equiv        pass    5 of 5
lvs, drc     pass    drc 3 of 3, lvs 7 of 7 (metal and vias traced to cell pins)
routing, ir  pass
gatesim      pass    18 of 18
power        pass    11.13 mW
parasitics,  pass
corners,
sdc,
constrained,
exceptions
slack        open    setup -109.75 ps at SS (1,010 of 23,145 endpoints); hold
                     -27.2 ps FF, -23.8 ps TT, -17.5 ps SS on scan-in pins
electrical   open    58 pins over the 320 ps slew limit at SS, 60 at TT, 124 at FF
clocks       fail    10 of 11: clock slew at TT now passes, and the check asks
                     for the pending row of t8's two pins to be removed (done)
rtl          fail    5 of 7: registers pass, the pending row of t8's names is to
                     be removed (done); random: 24 cycle-0 differences on
                     u_tile_out's out_data[8] and up (new pending row)
record       fail    15 of 16: wire length 461,830 um against t8's 443,670 um
                     recorded in runs/signoff.csv
===========  ======  ============================================================

After the pending rows were brought to these results, a second whole run
with ``--record`` (eight cores, -j 8, 16 min 11 s) wrote t11's figures to
runs/signoff.csv and ended SIGNOFF OPEN: 23 checks pass, rtl, slack and
electrical fail only on their pending rows, record is N/A in a recording
run.

Against run t8 (de6592a): the same 22 checks pass, clock slew now passes,
the rtl check pairs every register, and setup is about the same
(-109.8 against -110.5 ps) with more failing endpoints (1,010 against 710).

ECO stage (stopped)
-------------------

``scripts/tile_flow.sh eco`` on t11's routed database (variant eco, eight
cores), stopped 57 min in, during the incremental detailed route, to land
the work; no database of it is kept. From its report and log:

===========================================  ==============  ==============
Figure                                       Setup (ps)      Hold FF (ps)
===========================================  ==============  ==============
before, extracted parasitics                 -109.8          -27.2
before, global-route parasitics              -111.7          -24.1
after the repair (slew with 20% to spare,    -92.4           +0.2
300 setup moves, 945 hold buffers),
global-route parasitics
===========================================  ==============  ==============

The first detailed route stopped with DRT-1231 (no access point for
u_setup/back_x[69] SE, a scan-enable pin the ECO did not touch), and the
stage's retry (e956948) destroyed that net's wires and routed again
(FLW-0932): the retry is now exercised on a block. The second try left
13,788 violations after iteration 0 and 6,024 after iteration 1 (about 12
minutes an iteration at 29.8 GB) when it was stopped.

