Runs t4 and t5: rast_tile to detailed placement, integrated tile with SLVT adders
=================================================================================

The tile with the stamp tester's carry-save rows, the registered reset copies,
the restructured descent and the re-split port budget (commit c3dee13), with
the descent's child tests and row adds mapped in SLVT by synthesis
(``SYNTH_FAST_MODULES``, committed after the run as 8c2eed5), by
``scripts/tile_flow.sh report`` on four cores.

Result
------

================================  ================  ================  ================
Figure                            t3r               t3s               t4
================================  ================  ================  ================
synthesized cells                 86,944            89,116            87,977
logic cells after placement       94,729            94,802            92,262
utilization                       n/r               62.4%             61.9%
RVT / LVT / SLVT (%)              11.7/84.4/3.9     n/r, n/r, 3.3     12.6/68.8/18.6
worst setup slack, slow (ps)      -227.1            -285.4            -260.6
total negative slack (ns)         -101.1            -125.3            -60.9
worst hold slack, fast, ideal     +21.1             +20.7             +20.8
================================  ================  ================  ================

Worst path of each unit pair (``scripts/unit_paths.sh``), in ps:

=====================================  ========  ==========
Pair                                   Slack     Failing
=====================================  ========  ==========
u_setup to u_region (root rows)        -260.6    511
u_region to u_region                   -77.2     67
u_region to u_setup                    -23.4     1
port ``sleep`` to u_tile_in            -17.1     1
u_setup to u_setup                     +23.5     0
u_stamp to u_stamp                     +54.6     0
port ``rst_n`` to its unit copies      +70.9     0
other ports                            +65.2 up  0
=====================================  ========  ==========

Diagnosis
---------

The root's rows waited for a 49-bit test of A > 0 and B > 0 (five OR levels,
then a fan-out tree) before their carry-save and carry-propagate adds. A zero
step adds nothing whether or not it is taken, so the sign bit alone selects
the same rows; commit 3408d21 makes that change. Inside the descent the worst
path is a fan-out tree of BUFx2 cells from a select copy into the 3B adder,
which the flow's repair after the clock tree is expected to size.

Not checked
-----------

Clock tree and routing. The database was removed when run t5 started in the
same folder, so no picture was kept.

Run t5
------

Commit 8c2eed5: t4 with the root rows selected by the sign bits. Worst setup
slack -154.7 ps, total -28.0 ns, hold +20.8 ps (ideal clocks). Worst path of
each unit pair, in ps:

=====================================  ========  ==========
Pair                                   Slack     Failing
=====================================  ========  ==========
u_region to u_region (stage 2)         -154.7    433
port ``sleep`` to u_tile_in            -47.9     3
u_region to u_setup                    -8.2      1
u_setup to u_setup                     +14.4     0
u_stamp to u_stamp                     +36.8     0
u_setup to u_region (root rows)        +55.3     0
port ``rst_n`` to its unit copies      +49.4     0
=====================================  ========  ==========

The root rows are met. Stage 2 of the descent starts with about 480 ps of
operand select: the pick copy, the x' and y' decode with the signs of A and B,
a fan-out tree and the AND-OR muxes, ahead of the carry-save and the 63-bit
add in SLVT (about 520 ps). Commit 9050dff registers the decoded one-hot
selects. The database was removed when the next run started in the same
folder; the Vt mix was not recorded.
