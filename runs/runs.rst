Runs
====

One row for each run that decided something. Slack at the slow corner (SS,
0.63 V, 100 C) at 943 ps, with scan flops, clock gates, 5% derates and 30 ps
uncertainty; ideal clocks before the tree.

===  =========  ==================  ============================  ========  ========  =========  =========  ===  =======================================
Run  Level      Commit              Stage reached                 WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC  Cells / area
===  =========  ==================  ============================  ========  ========  =========  =========  ===  =======================================
t1   rast_tile  6ad8572+            detail place                  -376.5    -269.0    +16.1 FF   n/a        n/a  105,352 / 11,082 um2 synthesized
t2   rast_tile  2a30808             detail place                  -269.5    -170.5    +21.0 FF   n/a        n/a  96,466 / 86,977 synthesized
t3b  rast_tile  bb261b2 to 1fb6035  routed, GDS, views, sign-off  -312.7    -234.4    +2.9 FF    0 (grt)    0    101,680 placed / 13,288 um2
p5   rast_top   a6aa865+            detail place                  -768.4    -167.5    +6.9 FF    4.65% est  n/a  37,145 own, 16 tiles (placeholder view)
===  =========  ==================  ============================  ========  ========  =========  =========  ===  =======================================

A ``+`` after a commit means the run read that commit with later edits of the
same day in the working tree; the record names them.
