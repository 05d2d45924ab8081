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
p5     rast_top    a6aa865+    detail place     -768.4     -167.5         +6.9 FF    4.65% est n/a      37,145 own, 16 tiles
                                                                                                        (placeholder view)
p6     rast_top    0480074+    detail place     -839.8     -23.8          +9.6 FF    see p6    n/a      44,470 own, 16 tiles
                               (timing-driven)                                                          (143.1 um placeholder)
p6     rast_top    2686bc4     global route     n/a        n/a            n/a        144,473   n/a      tile clocks within
                               (not clean)                                           no iter.           40.2 ps, 64 lock-ups
=====  ==========  ==========  ===============  =========  =============  =========  ========  =======  =====================

A ``+`` after a commit means the run read that commit with later edits of the
same day in the working tree; the record names them.
