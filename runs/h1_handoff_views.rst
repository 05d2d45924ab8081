Runs h1 and h2: hand-off views on the top's global route
========================================================

Run h1 is ``make handoff`` of 0b6a0b0 with ``HANDOFF_ESTIMATE=5_1_grt`` on a
copy of run p16bg's ``5_1_grt.odb`` (the top of 8dddf24 on p15's placement),
the tile views of run t16 and t16's routed tile (``base``), on two cores
(``HANDOFF_CPUS=13-14``), build ``/var/cache/hunstanton/handoff``. No routed
top exists, so the top's abstract, models and mode SDCs come from the global
route with estimated wires, and the top's GDS, netlist and SPEF were not
written. The whole run took 6 minutes. A session of the top's views took 2.5 GB.

For the top's layout check, a test GDS was streamed from the same database by
the flow's own merge (``write_def``, then ``make do-gds`` with t16's tile GDS)
and given as ``HANDOFF_TEST_GDS``. It has the grid, cells and pins but no
signal wires.

Run h2 is the same build at be824ea, where the views measure the mean
register arrival after ``write_timing_model`` rather than before it. In the
earlier order, t16's tile model written again at SS came out 7.5 ps later on
its ``out_data`` arcs than the view that the top was built on, and in the new
order it is the same byte for byte (mean 322.0 ps). The top's views of h2
gave every figure of h1 below, and h2 also read the tile's mode SDCs.

Reading the models
------------------

The first parent session timed the models with an ideal clock and read every
port far worse than the design: ``rst_n`` at -622.2 ps and the coverage
outputs at -255.3 ps of hold at SS. With an ideal clock OpenSTA takes the
Liberty's clock tree paths off the arcs of a macro, although
``write_timing_model`` counts the insertion into them:

::

    913.00 ^ u_block/clk (rast_top)
   -631.62  281.38   macro clock tree delay
    773.76 1055.15   library setup time
           -428.07   slack (VIOLATED)        cov0_credit, SS

The parent now propagates its clock and sets each port delay from the arrival
at the block's ``clk`` pin plus the mean register arrival, which the views
write beside each model (``rast_top_<corner>_clock.txt``). ``cov0_credit``
then reads +203.5 ps at SS.

==============================  ==============  ==============
Parent at SS, func              ideal clock     propagated,
                                                from ``clk`` pin
==============================  ==============  ==============
worst setup                     -622.2 rst_n    -113.1
                                                cov0_data[33]
worst hold                      -255.3          +158.1
                                cov3_data[19]   cov3_credit
``cov0_credit`` setup           -428.1          +203.5
==============================  ==============  ==============

Results
-------

==========================  ======================================================
Check                       Result
==========================  ======================================================
pin order                   pass, 568 pins on the south edge in the file's order
parent, func                SS -113.1 ps setup on 109 coverage bits and
                            ``tri_ready`` (-53.1 ps), hold +158.1 ps; TT +26.8
                            and +110.1 ps; FF +105.0 and +77.0 ps
parent, shift               SS -25.0 ps on ``scan_in[16]``; TT and FF pass
mode SDCs on the netlists   tile's pass on t16's netlist; the top's pass on
                            a netlist written by hand from the same
                            database with t16's tile netlist below it
tile abstract against GDS   pass (324 pins)
top abstract against the    pass (570 pins, the top's rules, every tile cell
test GDS                    equal to t16's in geometry)
==========================  ======================================================

The top's own chains start with falling-edge flops, so ``scan_in[16]`` to
``scan_in[19]`` have half the 10 ns shift period less the 4 ns budget, and
``scan_in[16]`` misses by 25.0 ps at SS in h1.

On the same database, with the SDC read before the wires are estimated so
that its 10 fF load is timed, the block's own report of ``cov0_data[33]`` at
SS reads -82.6 ps against the parent's -113.1 ps:

===========================  ==============  ==============
``cov0_data[33]``, SS        block (ps)      parent (ps)
===========================  ==============  ==============
clock to output at 10 fF     1714.1          1656.0, and
                                             10.0 of the
                                             ``clk`` driver
budget reference             1098.5          1019.9
slack                        -82.6           -113.1
===========================  ==============  ==============

The model's output table rises by about 2 ps per fF (1,646.7 ps at 5.76 fF,
1,659.3 ps at 11.52 fF), while in the block the 10 fF load added 80 ps to
the last net alone (244.6 ps, against 164.9 ps with the load set after the
wires are estimated, which times it wrongly). The model is 58.1 ps early on
this output. The block's reference register is the one nearest the mean
without wires, and it arrives 88.6 ps after the mean under the 5% late
derate (1,078.2 ps when the wires are estimated first). Neither was traced
further.

The merge that writes the top's GDS joins cells of one name, so the standard
cells and vias that t16's GDS shares with the top hold their shapes twice
(1,632 cell layers of ``rast_tile``). The cell-by-cell comparison is by
geometry and passes.

Bad inputs
----------

Each reading check was seen to fail:

==============================================  ===================================
Input                                           Result
==============================================  ===================================
``cov*`` output budget 0.800 ns in a copy of    FAIL, 261 checks, -315.0 ps at FF
the limits
``cov0_credit`` hold arc at FF 300 ps higher    FAIL, -223.0 ps in both modes
FF clock file missing                           FAIL, no ``rast_top_ff_clock.txt``
``in_data[0]`` 1 um north in the tile abstract  FAIL, no pin shape and no label
tile abstract without its M3 obstruction        FAIL, 1,082,958 M3 shapes uncovered
``clk`` 0.5 um off the south edge               FAIL, off the edge, no pin shape
tile cells against t11's tile GDS               FAIL, 18 faults
tile func SDC with a reference pin renamed      FAIL, sta stops on the pin
tile func SDC with a load on a missing port     FAIL, one warning
==============================================  ===================================

Not run
-------

The top's GDS, netlist and SPEF, the top's abstract against its own final
GDS, and the parent check on extracted models all wait for a routed top. The
mode SDC reading was added after h1 and run in h2.
