Run t3d: scan flush test of the placed tile
===========================================

The scan flush test (``tests/scan``) on the tile's placed database, commit
7d02ce4, by ``make scan-flush`` on one core, with ``SCAN_TILE_DB`` and
``SCAN_TILE_CHAINS`` set to the shared build's tile placement.

Inputs
------

============================  ================================================
Input                         Value
============================  ================================================
database                      ``build/flow/rast_tile/placed.odb`` of the shared
                              build, md5 2a2f3e20160ae7eb2491e0c78670c27e;
                              its RTL copy records commit 399f317
chains JSON                   ``build/flow/rast_tile/scan_chains.json`` of the
                              same build, md5 a96d68cbee59f32031c278e1852b9e0b
netlist                       written from the database by
                              ``tests/scan/write_netlist.tcl``: 98,820
                              instances, 2,354 of them taps
shift                         ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1,
                              other inputs 0; 10 ns clock
stream                        a marker 1 in cycle 0, then seed 1
start state                   ``--x-initial unique``,
                              ``+verilator+rand+reset+2``
============================  ================================================

Result
------

All five checks pass.

===========  ======  ==========================================================
Check        State   Detail
===========  ======  ==========================================================
chains       PASS    4 chains of 2,655, 2,656, 2,655 and 2,656 flops
order        PASS    modelled shift delay equals each chain's flop count
netlist      PASS    10,622 scan flops, each in one chain; 51 resized since
                     the JSON was written (same function, other drive)
test-enable  PASS    42 clock gates: SE is 1 with ``test_mode`` = 1 and with
                     ``scan_en`` = 1, and not 1 with both at 0; 10,622 scan
                     flops: SE is 1 with ``scan_en`` = 1
flush        PASS    5,376 cycles, 0 misses
===========  ======  ==========================================================

=====  ======  ========  ==============  ==================  =======  ======
Chain  Length  Inverted  Measured delay  Measured inversion  Checked  Misses
=====  ======  ========  ==============  ==================  =======  ======
0      2,655   yes       2,655           yes                 2,721    0
1      2,656   no        2,656           no                  2,720    0
2      2,655   yes       2,655           yes                 2,721    0
3      2,656   no        2,656           no                  2,720    0
=====  ======  ========  ==============  ==================  =======  ======

"Checked" counts the cycles from the one in which the chain is full.

===================================  ==========
Time (one core, shared)              Seconds
===================================  ==========
Verilator build (C++ at -O0)         341.9
simulation, 5,376 cycles             1.5
whole target, with the self-test     609.8
===================================  ==========

Self-test
---------

The same target then runs ``tests/scan/selftest.py``: 11 of 11 cases behave
as they must.

==========================================================  =========================================
Case                                                        Seen
==========================================================  =========================================
fixture tile, good                                          passes
fixture top, good (falling-edge flop, two lock-up latches)  passes; delays 8, 8, 3
fixture tile, a clock gate's SE on a tie-low cell           test-enable and flush fail
fixture top, the same fault inside a tile                   test-enable and flush fail
fixture tile, chain 1 skips a flop                          flush fails: miss in chain 1, delay 3 of 4
fixture top, the same fault inside a tile                   flush fails in chain 1
fixture top, falling-edge flop after a rising-edge one      order fails (delay 7 of 8), flush fails
fixture tile, chains JSON lacks a flop                      netlist and flush fail; delay 4, length 3
fixture top in Icarus with the kit's sequential models      passes; same strobes as Verilator
this run's chains JSON without chain 0's middle flop        netlist fails; flush fails with 1,357
                                                            misses, first at chain 0 cycle 2,654;
                                                            measured delay 2,655, length 2,654
this run's netlist with one clock gate's SE tied low        test-enable fails on that gate
==========================================================  =========================================

At commit 28eb6c0 (fixture and named constants changed since 7d02ce4) the
same target passes again: 5 of 5 checks and 11 of 11 self-test cases, the
bench build reused as its sources are unchanged.

Cross-check in Icarus
---------------------

The bench and netlist copy of this run, with the kit's own sequential cell
models instead of the Liberty-derived ones, by hand and outside the target::

  iverilog -g2012 -s tb_scan_flush -o sim build/scan/rast_tile/tb_scan_flush.sv \
    build/scan/rast_tile/netlist_0.v $FLOW_HOME/platforms/asap7/verilog/stdcell/{asap7sc7p5t_SEQ_RVT_TT_220101,asap7sc7p5t_INVBUF_RVT_TT_201020,asap7sc7p5t_SIMPLE_RVT_TT_201020,asap7sc7p5t_AO_RVT_TT_201020,asap7sc7p5t_OA_RVT_TT_201020,empty}.v
  timeout 1500 vvp -n sim +pattern=build/scan/rast_tile/pattern.txt \
    +table=build/scan/rast_tile/table.txt +cycles=5376

Icarus starts every register unknown, so scan_out stays unknown until the
chain is full.

======================================  =====================================
Figure                                  Value
======================================  =====================================
first known scan_out, chains 0 to 3     cycles 2,655, 2,656, 2,655, 2,656
strobes compared with Verilator         cycles 2,656 to 3,154: 499 cycles,
                                        4 chains, 0 differences
end                                     stopped by its 1,500 s limit at cycle
                                        3,154 of 5,376 (about 2 cycles a
                                        second on a shared core); no verdict
======================================  =====================================

Notes
-----

Sequential cells are simulated from the kit's Liberty ff, latch and clock-gate
groups. Verilator runs the kit's sequential UDP models as level logic: in a
three-flop case a bit passed two SDFH cells on one clock edge. Combinational
cells use the kit's Verilog models. The Icarus case checks the Liberty-derived
models against the kit's own on the fixture.

Netlist cells of the LVT and SLVT flavours are simulated with the RVT model of
the same name; the test does not compare the flavours' Liberty functions.

Not checked
-----------

- The top: its chains through the tiles are not stitched yet, so
  ``make scan-flush-top`` has no input. The test reads the top's chains JSON
  form (documented in ``tests/scan/flush.py``) and passes the fixture top.
- Final netlists (after clock tree and routing), which design review DR-8
  asks for; this run read the placed database.
- Capture with ``scan_en`` = 0, and timing: the simulation has no delays.
- The real tile in Icarus with the kit's models to the end of the stream:
  the cross-check above stopped at cycle 3,154.
