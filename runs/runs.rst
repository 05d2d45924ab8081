Runs
====

One row for each run that decided something. Slack at the slow corner (SS,
0.63 V, 100 C) at 943 ps, with scan flops, clock gates, 5% derates and 30 ps
uncertainty; ideal clocks before the tree.

=====  ==========  ==========  ===============  =========  =============  =========  ========  =======  =====================
Run    Level       Commit      Stage reached    WNS (ps)   TNS (ns)       Hold (ps)  Overflow  DRC      Cells / area
=====  ==========  ==========  ===============  =========  =============  =========  ========  =======  =====================
t1     rast_tile   6ad8572+    detail place     -376.5     -269.0         +16.1 FF   n/a       n/a      105,352 / 11,082 um2
                                                                                                        synthesized
t2     rast_tile   2a30808     detail place     -269.5     -170.5         +21.0 FF   n/a       n/a      96,466 / 86,977
                                                                                                        synthesized
t3s    rast_tile   cbcfbaf     detail place     -285.4     -125.3         +20.7 FF   n/a       n/a      94,802 / 89,116
                                                                                                        synthesized
t3r    rast_tile   cb3d2bb     detail place     -227.1     -101.1         +21.1 FF   n/a       n/a      94,729 logic / 86,944
                                                                                                        synthesized
t4     rast_tile   c3dee13+    detail place     -260.6     -60.9          +20.8 FF   n/a       n/a      92,262 logic / 87,977
                                                                                                        synthesized
x1     rast_tile   399f317+    detail place     -752.3     -535.6         +20.7 FF   n/a       n/a      78,122 synthesized
                                                                                                        (flat)
x2     rast_tile   399f317+    detail place     -670.9     -465.2         +20.9 FF   n/a       n/a      82,332 synthesized
x3     rast_tile   399f317+    floorplan        -27.1 fp   n/r            n/r        n/a       n/a      107,235 synthesized
p5     rast_top    a6aa865+    detail place     -768.4     -167.5         +6.9 FF    4.65%     n/a      37,145 own, 16 tiles
                                                                                                        (placeholder view)
=====  ==========  ==========  ===============  =========  =============  =========  ========  =======  =====================

A ``+`` after a commit means the run read that commit with later edits of the
same day in the working tree; the record names them. ``n/r``: not reached or
not reported. ``fp``: at the floorplan's repair, without wires.

Test runs on a flow result:

=====  ==========  ==========  ===================================  ==========================
Run    Level       Commit      Test                                 Result
=====  ==========  ==========  ===================================  ==========================
t3d    rast_tile   7d02ce4     scan flush on the placed database    5 of 5 checks pass; 4
                               (RTL of 399f317)                     chains, delay = length
t3c    both        f740279     layout checks on placement, tree     SLVT met at both levels;
                               and global route (runs t3b, p6)      top tile clock offset
                                                                    174.0 ps (limit 47.2)
t3x    both        435fdc7     four-state reset check on generic    3 of 3 cases pass; control
                               netlists of the RTL, in Icarus       outputs known from edge 2
                                                                    of reset (the top's tiles
                                                                    from edge 7)
t3v    rast_tile   989f9cb     Vt recovery on t3b's 4_cts.odb and   RVT 13.2% -> 32.0%, TT
                               5_1_grt.odb, leakage report          leakage -9.1% / -9.0%; no
                                                                    endpoint worse; refusal
                                                                    seen on a -1000 ps margin
=====  ==========  ==========  ===================================  ==========================
