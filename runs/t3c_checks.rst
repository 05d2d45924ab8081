Run t3c: layout checks on the current databases
===============================================

The project's own layout checks (``make checks-tile``, ``make checks-top``,
scripts under ``scripts/checks``) at commit f740279, on one core, on the
latest database of each level. They cover the requirements' targets that the
sign-off does not measure: the Vt mix, utilization, pin order and pin sides,
and the clock insertion across the tile boundary. Every database was read
only.

Databases
---------

=========  ==========================  ===================================  ================================
Label      Level and stage             Run that made it                     md5
=========  ==========================  ===================================  ================================
tile-p     rast_tile, ``placed.odb``   the shared build's placement, RTL    2a2f3e20160ae7eb2491e0c78670c27e
           (detailed placement)        399f317 (the database of run t3d)
tile-c     rast_tile, ``4_cts.odb``    t3b, RTL 399f317, tile back-end      38695724f9200fa49131a959c18755c0
                                       flow a9eeb6f
tile-g     rast_tile, ``5_1_grt.odb``  t3b, as tile-c                       a2d688e44c63bf025eb7262f3f949836
top-p      rast_top, ``3_place.odb``   p6, 4fe8c80+, placeholder tile view  5b501cb9511f9d69b88f3dcd0f965c98
                                       (clock insertion 100 ps)
top-e      rast_top,                   p6's clock tree step, the stock      fd47c75eaea3e9379a57c24a70b62bd2
           ``4_1_error.odb``           tree, stopped when legalization
                                       failed (DPL-0036), before the
                                       step's own hook
trial      rast_top, a trial tree      ``clock_tree_synthesis`` on a copy   857dcec746743dea8828069f479a84f0
                                       of p6's ``3_3_place_gp.odb``, not
                                       legalized; it only exercises the
                                       clock check's tile rows
=========  ==========================  ===================================  ================================

Results
-------

==============================  ===========  ===========  ===========  ===========  ===========
Check                           tile-p       tile-c       tile-g       top-p        trial
==============================  ===========  ===========  ===========  ===========  ===========
SLVT (limit 28%)                PASS 4.0%    PASS 6.9%    PASS 6.9%    PASS 0.0%    PASS 0.0%
RVT floor (30%, after           NOT MET      NOT MET      NOT MET      MET 55.3%    MET 37.8%
recovery)                       11.1%        13.2%        13.2%
logic cells                     96,466       101,680      101,680      43,856       37,748
utilization                     PASS 64.1%   PASS 67.2%   PASS 67.2%   PASS 5.5%    PASS 5.0%
pin order (568 pins)            n/a          n/a          n/a          PASS         PASS
tile pin sides (242 W, 66 E,    PASS         PASS         PASS         PASS         PASS
14 S)                                                                  (abstract)   (abstract)
clock tree                      FAIL, no     PASS         PASS         FAIL, no     FAIL
                                tree                                   tree
==============================  ===========  ===========  ===========  ===========  ===========

The top's utilization is its own cells (9,623.6 um2, taps included) over the
core less the sixteen tiles (503,898.6 less 327,806.6 um2). The tile's figure
counts the same way, over its whole core.

At the tile, the clock check measured the tree of run t3b at the slow corner,
on placement-estimated wires, as the latest arrival of the rising edge at each
of the 10,622 registers:

=====================  ==========
Figure                 tile-c, -g
=====================  ==========
latency, earliest      354.9 ps
latency, latest        456.4 ps
mean                   410.6 ps
skew                   101.5 ps
=====================  ==========

The tile's clock tree report of the same run gives 174.4 to 456.4 ps. That
report loads every corner at once, and its earliest figure comes from
the fast corner. The top's placeholder view gives 100 ps, a quarter of the
measured figure. A top that is balanced to the placeholder will clock each
tile's registers about 310 ps late.

The top's first tree
--------------------

The top's clock tree step (top-e) built a tree and then stopped in
legalization. The other four checks pass on it as on top-p (SLVT 0.0%, RVT
51.4% of 47,902 logic cells, utilization 5.8%, pin order and tile pin sides).
The clock check measured it before legalization, as above:

===========================================  ======================  ======================
Figure                                       placeholder (100 ps)    tile t3b (354.9 to
                                                                     456.4 ps)
===========================================  ======================  ======================
top registers (13,623), latency              1,132.6 to 1,756.4 ps   same
top registers, mean                          1,310.5 ps              same
tile clk pins, arrival                       1,036.6 to 1,355.8 ps   same
tile sums (pin + insertion)                  1,136.6 to 1,455.8 ps   1,391.5 to 1,812.2 ps
spread of sums and top registers             623.8 ps                679.6 ps
worst tile offset from the mean (limit 47.2  174.0 ps (r0c3), FAIL   451.0 ps, FAIL
ps)
===========================================  ======================  ======================

The stock tree is not the top's design. The step's own hook, which moves the
tile clock gates up the tree, did not run. The figures show what it has to
correct: the tiles are spread over 319 ps at their clk pins, and the tile's
real insertion puts its registers about 300 ps behind the top's mean.

The trial tree
--------------

On the trial tree, with the placeholder's 100 ps, the worst tile lies 379.9 ps
from the mean of the top's registers (1,971.7 ps), against a limit of 47.2 ps
(5% of 943 ps). With the tile's own insertion (354.9 to 456.4 ps) the worst
is 685.6 ps. Ten of the top's broadcast stage registers got no clock
through that tree, and the check failed on them too. The trial tree is no
result of the flow, and no figure from it stands for the top.

Seen to fail
------------

Each check failed once on a bad input. ``scripts/checks/doctor.tcl`` makes
the doctored copies.

===============  ==================================  ==================================================
Check            Bad input                           Line
===============  ==================================  ==================================================
SLVT             tile-g, every LVT cell swapped to   FAIL, SLVT 86.8% of 101,680 logic cells
                 its SLVT twin
utilization      tile-g, core cut to its middle      FAIL, 269.0%
                 quarter
tile pin sides   tile-g, ``in_valid`` moved east     FAIL, ``in_valid`` on {east}, 1 off its edge
tile pin sides   p6's ``3_4_place_resized``, a       FAIL, ``in_valid`` on {east west}
(abstract)       shape of the abstract's
                 ``in_valid`` added at the east
                 edge
pin order        p6's ``3_4_place_resized``,         FAIL, ``tri_ready`` is not east of ``tri_valid``
                 ``tri_valid`` and ``tri_ready``
                 swapped
clock tree       top-p, no tree                      FAIL, port clk drives 2,267 pins directly
clock tree       trial, placeholder view             FAIL, worst offset 379.9 ps; 10 registers unreached
clock tree       trial, a view whose                 FAIL, no ``max_clock_tree_path`` arc
                 ``max_clock_tree_path`` is renamed
===============  ==================================  ==================================================

Not checked
-----------

- The top's only tree so far is the stock one of a stopped step (top-e), so
  the clock check has not passed at the top.
- The tile's timing views are not written yet. The top's check reads the
  placeholder's insertion, or the tile's own figure from ``checks-tile``
  (``CHECKS_BLOCK_INSERTION``).
- Wires are estimated from placement at every stage. A routed database will
  need its extracted parasitics.
- The RVT floor is not judged until leakage recovery runs.
