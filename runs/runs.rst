Runs
====

One row for each run that decided something. Slack at the slow corner (SS,
0.63 V, 100 C) at 943 ps, with scan flops, clock gates, 5% derates and 30 ps
uncertainty; ideal clocks before the tree.

=======  ==========  ==========  ===============  =========  =============  =========  ========  =======  ==========================
Run      Level       Commit      Stage reached    WNS (ps)   TNS (ns)       Hold (ps)  Overflow  DRC      Cells / area
=======  ==========  ==========  ===============  =========  =============  =========  ========  =======  ==========================
t1       rast_tile   6ad8572+    detail place     -376.5     -269.0         +16.1 FF   n/a       n/a      105,352 / 11,082 um2
                                                                                                          synthesized
t2       rast_tile   2a30808     detail place     -269.5     -170.5         +21.0 FF   n/a       n/a      96,466 / 86,977
                                                                                                          synthesized
t3s      rast_tile   cbcfbaf     detail place     -285.4     -125.3         +20.7 FF   n/a       n/a      94,802 / 89,116
                                                                                                          synthesized
t3r      rast_tile   cb3d2bb     detail place     -227.1     -101.1         +21.1 FF   n/a       n/a      94,729 logic / 86,944
                                                                                                          synthesized
t4       rast_tile   c3dee13+    detail place     -260.6     -60.9          +20.8 FF   n/a       n/a      92,262 logic / 87,977
                                                                                                          synthesized
t5       rast_tile   8c2eed5     detail place     -154.7     -28.0          +20.8 FF   n/a       n/a      n/r
t6       rast_tile   eba5aca     clock tree       -76.1      -6.3           +20.8 FF   n/a       n/a      90,643 logic / 85,756
                                 (stopped)        placed                                                  synthesized
t7       rast_tile   de6592a     clock tree       -105.4     -12.1          +20.7 FF   n/a       n/a      91,134 logic / 85,513
                                 (stopped)        placed                                                  synthesized
t3b      rast_tile   399f317     sign-off (fail)  -312.7     -234.4         +2.9 FF    none      0        RTL of t2
t8       rast_tile   de6592a     sign-off (fail)  -110.5     -26.2          -15.7 FF   none      0        96,560 logic routed /
                                 tree 6a82144                                                             85,513 synthesized
t9a      rast_tile   29c3b9c     detail place     -65.8      -1.9           +20.7 FF   n/a       n/a      86,714 synthesized
t9b      rast_tile   f14c7ef     detail place     -101.1     -3.8           +20.8 FF   n/a       n/a      84,850 synthesized
                                 (reverted)
t10      rast_tile   c004600     clock tree       -88.8      -3.3           +21.0 FF   n/a       n/a      87,695 logic / 86,869
                                 (stopped)        placed                                                  synthesized
t12a     rast_tile   322f0b3     detail place     -30.6      -0.85          +21.0 FF   n/a       n/a      86,855 logic / 87,290
                                                                                                          synthesized
t12      rast_tile   f65648d     detail place     -25.7      -0.18          +20.7 FF   n/a       n/a      85,956 logic / 87,288
                                                                                                          synthesized
t11      rast_tile   ba6dcb9     sign-off (open)  -109.8     -38.4          -27.2 FF   none      0        95,584 logic routed /
                                                                                                          86,094 synthesized
t13      rast_tile   22f326c     detail place     +0.1       0              +17.6 FF   n/a       n/a      89,636 logic; RTL of
                                                                                                          c004600, placement
                                                                                                          repair
t14      rast_tile   ee911a5     detail place     +1.2       0              +20.6 FF   n/a       n/a      85,956 logic / 87,288
                                                                                                          synthesized; head
t15      rast_tile   0e5e0cb     detail place     n/r        n/r            n/r        n/a       n/a      frozen RTL at the pinned
                                 (stopped)                                                                outline; superseded by
                                                                                                          12cdf5b
t16      rast_tile   1e31f5c     sign-off (open)  -13.2      -0.33          +3.4 FF    none      0        92,869 logic routed /
                                                                                                          87,122 synthesized;
                                                                                                          -15.8 ps at global route
t16e     rast_tile   e0a0d09     ECO, sign-off    -8.9       -0.022         +6.1 FF    none      0        270 cells added; every
                                 timing                                                                   signal net routed again
t16r     rast_tile   a693bf3     Vt speed-up and  +6.1       0              +6.1 FF    none      0        SIGNOFF PASS; 60 cells
                                 recovery, whole                                                          faster, 12,683 to RVT:
                                 sign-off (PASS)                                                          RVT 32.0%, SLVT 15.8%
x1       rast_tile   399f317+    detail place     -752.3     -535.6         +20.7 FF   n/a       n/a      78,122 synthesized
                                                                                                          (flat)
x2       rast_tile   399f317+    detail place     -670.9     -465.2         +20.9 FF   n/a       n/a      82,332 synthesized
x3       rast_tile   399f317+    floorplan        -27.1 fp   n/r            n/r        n/a       n/a      107,235 synthesized
p5       rast_top    a6aa865+    detail place     -768.4     -167.5         +6.9 FF    4.65%     n/a      37,145 own, 16 tiles
                                                                                                          (placeholder view)
p6       rast_top    0480074+    detail place     -839.8     -23.8          +9.6 FF    see p6    n/a      44,470 own, 16 tiles
                                 (timing-driven)                                                          (143.1 um placeholder)
p6       rast_top    2686bc4     global route     n/a        n/a            n/a        144,473   n/a      tile clocks within
                                 (not clean)                                           no iter.           40.2 ps, 64 lock-ups
p7       rast_top    ad8462f     detail place     -351.0     -24.0          -12.1 FF   n/r       n/a      45,347 own, 16 tiles
                                                                                                          (t3b views)
p8       rast_top    f011912     detail place     -626.2     -37.7          -12.1 FF   n/r       n/a      45,990 own, 16 tiles
                                                                                                          (t3b views)
p8       rast_top    f011912     clock tree       -544.5     -994.3         -145.9 FF  n/a       n/a      tile clocks within
                                                                                                          18.0 ps
p8       rast_top    c629a96     global route     -606.5     -1,161         -246.4 FF  4,509     n/r      1,998,170 um
p9a      rast_top    7bdce23     detail place     -148.8     -3.87          -11.9 FF   n/r       n/a      33,658 synthesized,
                                                                                                          16 tiles (tile views)
p8       rast_top    c629a96     sign-off (fail)  -813.7     -1,363         -271.7 SS  n/a       3 route  1,840,576 um routed;
                                                                                                          161.3 mW
p10      rast_top    a383496     detail place     -282.2     -6.64          +10.4 FF   n/r       n/a      44,928 own, 16 tiles
                                                                                                          (t8 views)
p10b     rast_top    91d8d3b     clock tree       -488.7     -658.1         -254.8 FF  n/a       n/a      mean 1,394.6 ps;
                                 (stopped)                                                                4,117 hold buffers
p10c     rast_top    b82a379-    clock tree       -198.4     -95.1          +10.0 FF   n/a       n/a      mean 898.6 ps;
                                 (stopped)                                                                2,200 hold buffers
p10e     rast_top    b82a379     detail place     -239.8     -4.35          +10.4 FF   n/r       n/a      43,984 own, 16 tiles
                                                                                                          (t8 views)
p10f     rast_top    6f2fd90     clock tree       -334.0     -153.4         -107.7 FF  n/a       n/a      tile clocks within
                                                                                                          21.9 ps; 4,036 hold
                                                                                                          buffers (cap)
p10g     rast_top    67fa152     global route     -423.2     -263.8         -186.2 FF  1,925     n/r      tile outputs into
                                                                                                          the merge buffers
p11b     rast_top    46c0f13     detail place     +10.8      0              +10.3 FF   n/r       n/a      44,686 own, 16 tiles
                                                                                                          (t8 views)
p11c     rast_top    c90d2c1-    clock tree       -415.3     -129.4         -180.8 FF  n/a       n/a      tile gates on their
                                                                                                          own H-tree; hop
                                                                                                          +102.8 ps
p11h     rast_top    56ed893     detail place     +10.8      0              +10.3 FF   n/r       n/a      44,687 own, 16 tiles
                                                                                                          (t8 views); every
                                                                                                          register RVT
p12      rast_top    2f98e2b     clock tree       -455.6     -106.6         -180.1 FF  n/a       n/a      t11 views; placed
                                                                                                          +18.9 ps; hop +97.8
p12g     rast_top    2f98e2b     global route     -722.5     -278.5         -201.0 FF  979       n/r      t11 views; tile
                                                                                                          offset 82.0 ps
p11g     rast_top    c2cfb45-    clock tree       -251.2     -102.7         -175.6 FF  n/a       n/a      tile gates detached,
                                                                                                          ICGx4 on the branch;
                                                                                                          hop +244.7 ps
p13      rast_top    9f0598e     clock tree       -144.6     -330.1         +9.7 FF    n/a       n/a      p12's placement; drawn
                                                                                                          trunk, registers 43.4 ps
                                                                                                          apart, 1,862 hold buffers
p13g     rast_top    12ea225     global route     -301.6     -508.2         -15.1 FF   0         n/r      tile offset 43.1 ps;
                                                                                                          registers 87.4 ps apart
p14a     rast_top    ee65dae     global route     -752.2     -209.0         -188.1 FF  24        n/r      p12's tree, grid
                                                                                                          rebuilt; hop buffers
                                                                                                          moved, cells spread
p14b     rast_top    c07e4c9     global route     -722.8     -167.5         -199.4 FF  0         n/r      M6 at 10.8 um; top
                                                                                                          drop VDD 3.32%, VSS
                                                                                                          3.47%; summed 1.55%
p15      rast_top    ff2fad0     detail place     +15.2      0              -19.4 FF   n/r       n/a      44,325 own, 16 tiles;
                                                                                                          t16's tree views, 144.72
                                                                                                          um tile, chains in RTL
p16a     rast_top    0bc1159-    clock tree       -64.9      -0.2           +10.1 FF   n/a       n/a      p13's placement; leading
                                                                                                          groups; hop +267.0 ps;
                                                                                                          1,776 hold buffers
p16ag    rast_top    0bc1159-    global route     -224.7     -23.2          -31.2 FF   0         n/r      gate enables -143.2 ps
p16      rast_top    493cca6     clock tree       -122.3     -0.5           +10.0 FF   n/a       n/a      p15's placement, t16
                                                                                                          views; +50 ps repair
                                                                                                          margin; 1,562 hold buffers
p16g     rast_top    493cca6     global route     -233.2     -9.3           -13.1 FF   37        n/r      first lock-up latches
                                                                                                          into row 0's scan_in
p16b     rast_top    8dddf24     clock tree       -60.6      -0.08          +10.2 FF   n/a       n/a      hop +232.2 ps; tile
                                                                                                          offset 11.4 ps; 1,580
                                                                                                          hold buffers
p16bg    rast_top    8dddf24     global route     -127.3     -16.0          -7.8 FF    41        n/r      tile offset 38.1 ps;
                                                                                                          hop +239.2 ps
p17      rast_top    ac9c417     clock tree       -37.8      -0.07          +10.0 FF   n/a       n/a      enables registered at the
                                                                                                          crossings; t16 routed
                                                                                                          views; 1,667 hold buffers
p17g     rast_top    ac9c417     global route     -128.3     -0.90          -25.6 FF   0         n/r      with repair; gate enables
                                                                                                          +130.4 ps; tile offset
                                                                                                          47.9 ps (rows 1, 2 early)
p17h     rast_top    7ceeb32+    global route     -236.4     -12.9          -17.4 FF   0         n/r      p17's tree, clock forks
                                                                                                          kept in place, no repair;
                                                                                                          tile offset 20.0 ps
p17i     rast_top    7ceeb32+    global route     -129.4     -1.20          -16.7 FF   0         n/r      p17h with the repair; tile
                                                                                                          offset 20.0 ps
p17r     rast_top    ac9c417     detailed route,  n/r        n/r            n/r        0         0 (DRT)  p17g routed in 1 h 41 min,
                                 GDS                                                                      20.4 GB, 8 threads
p17n     rast_top    81e3f99     sign-off less    -844.4     -14.46         -52.9 FF   0         n/r      12 checks pass (lvs,
                                 drc (open)                                                               equiv, gatesim); scan
                                                                                                          ports in func, slew, IR
p17s     rast_top    81e3f99+    sign-off timing  -844.4     -14.46         -52.9 FF   0         n/r      dead tile bits at 0:
                                 checks                                                                   crossings, constrained
                                                                                                          pass
p17f     rast_top    f9a726c     flat timing,     -566.2 FF  n/r            -52.9 FF   0         n/r      p17 with t16r's tiles;
                                 func at FF                                                               hold as the top alone
p18a     rast_top    6a989f4-    clock tree       -35.3      -0.11          -114.2 FF  n/a       n/a      port registers at their
                                                                                                          pins; channel gates late,
                                                                                                          port registers 251.0 ps
p18b     rast_top    9592e24-    clock tree       -37.8      -0.08          -13.7 FF   n/a       n/a      gates held, edge registers
                                                                                                          on the tile grid; port
                                                                                                          registers 28.8 ps; 2,727
                                                                                                          hold buffers
p18bg    rast_top    9592e24     global route     -121.1     -1.82          -47.3 FF   0         n/r      outputs +140.0 ps, credits
                                                                                                          +3.6 ps; link_up -112.3 ps
p18c     rast_top    5d6be62-    clock tree       -87.7      -0.38          -17.7 FF   n/a       n/a      flags' cone cells held;
                                 (reverted)                                                               flags -72.9 ps
p18h     rast_top    3f973fd     global route     -210.8     -13.1          -34.0 FF   0         n/r      p18b's tree, forks kept,
                                 (repair killed)                                                          before repair; tile offset
                                                                                                          37.4 ps
p17x     rast_top    bdc7637     sign-off timing  -143.2     -7.44          -52.9 FF   0         n/r      p17n with the scan paths
                                                                                                          false in function; 2 of 503
                                                                                                          port registers over
p19      rast_top    8b19adb     clock tree       -132.8     -0.29          -31.8 FF   n/a       n/a      link registers free;
                                                                                                          placement at step bound
                                                                                                          1.03 (diverged at 1.05)
p19g     rast_top    8b19adb     global route     -161.1     -1.72          -46.2 FF   0         n/r      hold repaired there (264
                                                                                                          buffers); flags and hops;
                                                                                                          tile offset 41.4 ps
p19r     rast_top    8b19adb     detailed route,  n/r        n/r            n/r        0         0 (DRT)  1 h 6 min on 12 threads
                                 finish
p19t     rast_top    153a411     sign-off timing  -130.8     -26.05         -25.0 FF   0         n/r      routed, no ECO; 460 slew
                                                                                                          pins; checks-top 6 of 6
p19f     rast_top    7e86df1     flat timing,     -20.9 FF   n/r            -25.4 FF   0         n/r      p19 with t16r's tiles;
                                 func at FF                                                               hold as the top alone
p19e     rast_top    8185e57     ECO, finish      -439.5     -9.18          -9.8 FF    n/a       0 (DRT)  flow's figures after repair,
                                                                                                          reset bound short; 1,088
                                                                                                          cells added, every net routed
                                                                                                          again (1 h 15 min)
p19et    rast_top    8185e57     sign-off timing  -127.1     -12.43         -27.4 FF   0         n/r      p19e; 571 endpoints (958),
                                                                                                          58 slew pins (460), shift
                                                                                                          setup -62.4
p19en    rast_top    8185e57     sign-off, no     -127.1     -12.43         -27.4 FF   0         0        16 pass; ir 1.04% VDD,
                                 drc                                                                      0.88% VSS; crossings on scan
                                                                                                          inputs (listed: p19ec)
g1       rast_top    f9fed2c-    grid rebuilt on  n/a        n/a            n/a        n/a       n/a      VSS 24.1 to 8.4 mV, VDD
                                 p19's GRT                                                                19.6 to 6.2 mV (flow's
                                                                                                          power, static)
p20      rast_top    f9fed2c     clock tree       -65.1      -0.25          -13.0 FF   n/a       n/a      split ingress decode, tile
                                                                                                          aim 25 ps, port leads 20 ps,
                                                                                                          new grid; place +12.9
p20g     rast_top    f9fed2c     global route     -89.1      -0.58          -29.4 FF   0         n/r      reset bound of the tree;
                                                                                                          inputs -30.6; summed drop
                                                                                                          1.51% VDD, 1.58% VSS
p20r     rast_top    f9fed2c     detailed route,  n/r        n/r            n/r        0         0 (DRT)  1 h 13 min on 11 threads;
                                 finish                                                                   flow's drop 1.88% VDD, 1.65%
                                                                                                          VSS (p19e: 5.80%, 9.43%)
p20e     rast_top    7dae41e     ECO, finish      -109.1     -14.06         -12.9 FF   n/a       0 (DRT)  flow's figures before repair;
                                                                                                          1,055 cells added, every net
                                                                                                          routed again, 1 h 13 min
p20et    rast_top    fc555d4     sign-off timing  -78.6      -5.57          -5.0 FF    0         n/r      p20e; 352 endpoints (hops into
                                                                                                          rows 0 and 3), shift +10.8,
                                                                                                          120 slew pins; clocks pass
p20en    rast_top    fc555d4     sign-off, no     -78.6      -5.57          -5.0 FF    0         0        18 pass (lvs, ir 1.28% VDD,
                                 drc                                                                      1.38% VSS, routing, rtl,
                                                                                                          equiv, gatesim, levels)
p20e2    rast_top    e655920     ECO (stopped)    +5.0 est   0.0 est        -1.2 FF    n/a       7 (DRT)  slew limit on every pin: 2,898
                                                                                                          buffers; 7 M2 spacing at
                                                                                                          u_tile_r0c2's edge, FLW-0849
p20e3    rast_top    7944228     ECO (stopped     +5.0 est   0.0 est        -1.2 FF    n/a       7 (DRT)  p20e2 again: the same 7; the
                                 by hand)                                                                 retry's first pass stopped
                                                                                                          by hand, unfinished
p20e4    rast_top    fc87e77     ECO (route not   +5.0 est   0.0 est        -1.2 FF    n/a       12 DRT   cells 4 um off the tiles:
                                 finished)                                                                still 12 M2 spacing at column
                                                                                                          2's west edge (a track 27 nm
                                                                                                          off it); retry stopped by hand
p20e5    rast_top    622f7fb     ECO (stopped     +5.0 est   0.0 est        -1.2 FF    n/a       20 DRT   strips 10 nm wide beside the
                                 by hand)                                                                 edges: p20e4's route repeated
                                                                                                          count for count; stopped
p20e6    rast_top    4f7abfb     ECO (stopped     +5.0 est   0.0 est        -1.2 FF    n/a       n/r      strips over the tracks, made
                                 by hand)                                                                 after pin access: never seen
                                                                                                          by the router; stopped
p20e7    rast_top    994bbb5     ECO, finish      +5.0 est   0.0 est        -1.2 FF    n/a       0 (DRT)  strips before pin access:
                                                                                                          route clean in 1 h 29 min,
                                                                                                          21 iterations; 3,420 cells
p20e7t   rast_top    994bbb5     sign-off timing  -111.1     -18.72         -6.0 FF    0         n/r      p20e7; 798 endpoints, 783 of
                                                                                                          them hops into rows 0 and 3;
                                                                                                          280 slew pins; shift -18.2
p20v7    rast_top    994bbb5     Vt stage         -111.1     -7.81          -5.0 FF    n/a       n/r      on p20e7's SPEF: 1,162 cells
                                                                                                          faster, 4 slower; 371
                                                                                                          endpoints left; no SLVT
p20e8    rast_top    e9fdf03     ECO round 2      n/r        n/r            n/r        n/a       n/r      small nets' routes kept:
                                 (failed)                                                                 RSZ-0074 at u_bind/net20646
                                                                                                          in repair_design
p20e9    rast_top    c9df931     ECO round 2      -12.9 est  -0.01 est      -2.4 FF    n/a       n/r      every net routed again;
                                 (stopped                                                                 968 resized, 28 buffers;
                                 by hand)                                                                 stopped in the route for p20e10
p20e10   rast_top    2b3787d     ECO round 2,     -0.1 est   -0.0 est       -2.4 FF    n/a       0 (DRT)  broadcast skew: 93 buffers
                                 finish                                                                   bypassed; 140 endpoints
                                                                                                          repaired; route 1 h 18 min
p20e10t  rast_top    2b3787d     sign-off timing  -107.4     -1.36          -9.5 FF    0         n/r      p20e10; 79 endpoints (47
                                                                                                          hops, 28 into the falling
                                                                                                          stage); 68 slew pins
p20v10   rast_top    2b3787d     Vt stage         -107.4     -0.45          -4.2 FF    n/a       n/r      on p20e10's SPEF: 274 cells
                                                                                                          faster; 15 endpoints left
p20e11   rast_top    a90d391     ECO round 3,     -14.6 est  -0.01 est      +0.1 FF    n/a       0 (DRT)  skew on the first stage too,
                                 finish                                                                   2 delays; 25 ps margin; route
                                                                                                          1 h 29 min
p20e11t  rast_top    a90d391     sign-off timing  -24.8      -0.08          -8.3 FF    0         n/r      p20e11; 8 endpoints; TT
                                                                                                          passes; 31 slew pins
=======  ==========  ==========  ===============  =========  =============  =========  ========  =======  ==========================

A ``+`` after a commit means the run read that commit with later edits of the
same day in the working tree; the record names them. A ``-`` means the run
read the working tree that the commit then landed, less what the record
names. ``n/r``: not reached or
not reported. ``fp``: at the floorplan's repair, without wires. ``3 route``: the router's
3 spacing violations; sign-off's deck passed its sampled windows.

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
t10    rast_tile   f359681     sign-off rtl check on t10's          pass on registers (11,794
                               3_place.odb (-D netlist_stage)       of 11,946 proved) and random;
                                                                    519 differ without the two
                                                                    [[retimed]] entries
t12    rast_tile   516eae9     sign-off rtl check on t12's          registers pass (11,958 of
                               3_place.odb (-D netlist_stage)       12,039 proved); random fails:
                                                                    24 cycle-0 out_data
                                                                    differences (81 u_tile_out
                                                                    points undecided)
r1a    rast_tile   43467e0     sign-off rtl check on t14's          11,965 of 12,138 proved;
                               1_synth.odb                          random passes (173 points)
r1b    rast_tile   f48cd43     sign-off rtl check on t11's          11,598 of 11,679 proved;
                               1_synth.odb (RTL of ba6dcb9)         random fails: 24 cycle-0
                                                                    out_data differences
r1c    rast_tile   795157a     sign-off rtl check, synthesis with   11,958 of 11,958 proved, no
                               u_stamp's constants carried into     random runs (not merged)
                               u_tile_out
t16s   rast_tile   12cdf5b     sign-off rtl check on the            every point proved, random
                               synthesized netlist, output stage    passes (the stamp word try
                               storing live bits only               ea5153a: 81 undecided)
r1d    rast_top    43467e0     sign-off rtl check on the            2,485 of 13,041 next states
                               synthesized top                      differ
r1e    rast_top    360f460     sign-off rtl check on the            13,791 of 13,887 proved,
                               synthesized top, RTL names           random passes (96 points),
                                                                    4,048 macro inputs
r1f    rast_top    360f460     equiv, rtl, structure and chain      equiv 13,783 of 13,783 and
                               trace on the floorplan stitched      4,048 macro inputs; rtl as
                               by scan_chains.tcl                   r1e; trace 20 chains
p14b   rast_top    c07e4c9     summed static drop                   pass: worst tile VDD
                               (scripts/ir_sum.py) on p14b's        1.48%, VSS 1.55%; the bad
                               global route; p12's file with a      file FAIL (4.48%, exit 1)
                               tile node set to 0.670 V
h1     rast_top    0b6a0b0     make handoff with HANDOFF_ESTIMATE   pin order and layouts pass;
                               on p16bg's global route, t16's       parent timing fails at SS
                               tile and a test GDS of p16bg         (-113.1 ps func, -25.0 ps
                                                                    shift), passes TT and FF
h2     rast_top    be824ea     h1 with the mean arrival measured    as h1; tile mode SDCs read
                               after the model                      with no message
t16v   rast_tile   f63c7ae     Vt recovery stage on t16's routed    RVT 18.2% -> 32.0%, TT
                               base database, extracted             leakage -14.7%; setup
                                                                    -13.2 -> -12.5 ps, hold
                                                                    +3.4 ps FF unchanged
p16v   rast_top    c13292e     top Vt recovery stage on p16b's      written unchanged (RVT
                               4_cts.odb, placement estimate        55.7%); refused with the
                                                                    margin at -1000 ps and a
                                                                    100% target
se1    both        b829457     scan enable check on t16r's and      pass: 11,690 and 13,717 SE
                               p17r's final databases, and its      pins from scan_en, 64
                               self-test on six bad copies          latches to tile scan_in
                                                                    only; 6 bad copies fail
sf1    rast_top    686c567     scan flush of p19e's final database  5 of 5 pass: 20 chains in
                               with t16r's tile netlist (tile       one run of 23,448 cycles,
                               built once), and its self-test on    delay = length (11,688 and
                               bad copies of the chains record      11,692 through the tiles,
                                                                    3,429 to 3,430 own), 0
                                                                    misses; 3 bad copies fail
sf2    rast_top    7602911     scan flush of p20e's final database  5 of 5 pass: 20 chains, delay
                               with t16r's tile netlist, and its    = length, 0 misses, 23,448
                               self-test                            cycles; self-test 17 of 17
hr1    rast_top    1144792     hop_reach on a global placement      FAIL: 1,791 of 3,600 tile
                               with the tile's placeholder          inputs beyond 164.7 um,
                               (runs/hr1_hop_reach.rst)             worst 329.5 um
hr2    rast_top    da1d973-    the same, beat copies at crossings   FAIL: 19 out_credit inputs,
                               1 and 3                              worst 259.8 um
hr3    rast_top    da1d973     the same, credits in the merge       FAIL: 24 out_credit inputs,
                               stage's fence                        worst 200.7 um
hr4    rast_top    8735a4b     the same, credits in a fence at the  FAIL: 37 in_data inputs,
                               crossing's east end                  worst 180.5 um
hr5    rast_top    def49c6     the same, each beat copy in a fence  PASS: 0 beyond, worst
                               at the crossing's west end           159.7 um
=====  ==========  ==========  ===================================  ==========================

Function runs
-------------

``signoff run --only lock,design,bench,coverage,mutants`` on one core (f2 and f3:
three cores, -j 3; f3 is recorded with run t12). The
mutant draw is signoff's default: 30 over all modules (bar 26) and 20 more in
control logic (bar 14). Survivors are listed by their number in the draw.

=====  ==========  ==========  ============  ============  ======================================
Run    Level       Commit      All           Control       Survivors
=====  ==========  ==========  ============  ============  ======================================
f0     rast_top    4fe8c80     24 of 30      16 of 20      all: 0, 9, 14, 16, 26, 29;
                                                           control: 97, 98, 103, 107
f0     rast_tile   4fe8c80     28 of 30      20 of 20      all: 15, 16
f1     rast_top    78765ac     26 of 30      16 of 20      all: 0, 9, 26, 29;
                                                           control: 97, 98, 103, 107
f1     rast_tile   d16d1d2+    29 of 30      20 of 20      all: 15
f2     rast_tile   c004600     28 of 30      19 of 20      all: 2, 11 (29 equivalent);
                                                           control: 92
f2     rast_top    c004600     25 of 30      16 of 20      all: 0, 10, 16, 21, 28;
                                 (bar 26)                  control: 99, 101, 105, 109
f3     rast_tile   59ede82     28 of 30      19 of 20      all: 2, 11; control: 92
f3     rast_top    59ede82     25 of 30      16 of 20      all: 0, 11, 16, 21, 28;
                                 (bar 26)                  control: 99, 101, 105, 109
f4     rast_top    46b14e2     26 of 30      16 of 20      all: 0, 10, 21, 28;
                                                           control: 99, 101, 105, 109
f5     rast_top    991ef66     26 of 30      16 of 20      all: 0, 11, 21, 28;
                                                           control: 99, 101, 105, 109
f5     rast_tile   991ef66     28 of 30      19 of 20      all and control as f3
f6     rast_tile   12cdf5b     28 of 30      19 of 20      all and control as f3 (-j 6)
f6     rast_top    12cdf5b     26 of 30      16 of 20      as f5 (-j 5)
f7     rast_top    7b3d79e     26 of 30      16 of 20      as f5 (-j 6, clean clone; tile RTL of
                                                           12cdf5b with the top's of c1ea2e9)
f7     rast_tile   7b3d79e     28 of 30      19 of 20      all and control as f3 (-j 6)
r1g    rast_top    360f460     26 of 30      16 of 20      all: 0, 11, 21, 28;
                                                           control: 99, 101, 105, 109
f8     rast_top    41ea1f3     27 of 30      16 of 20      all: 0, 11, 22; control: 99, 101,
                                                           105, 109 (-j 7; enables registered
                                                           at the crossings)
f9     rast_top    939c97d     27 of 30      16 of 20      as f8 (-j 3; the ingress's packet
                                                           class decoded in halves at its pins);
                                                           bench, coverage pass
f10    rast_top    aebc466     28 of 30      17 of 20      all: 0, 22; control: 100, 102, 108
                                                           (-j 8; the link, queue and beat-copy
                                                           repairs and the descent's look-ahead)
f11    rast_top    ccbfd3d     29 of 30      17 of 20      all: 22; control: 100, 107, 109 (-j 7,
                                                           the CI's function group on a clean
                                                           clone; 12 bench runs, 13.4 s)
f11    rast_tile   ccbfd3d     27 of 30      19 of 20      all: 2, 10, 14; control: 92 (-j 7)
=====  ==========  ==========  ============  ============  ======================================

Runs f10 and f11 are on the repaired RTL. f11 passes lock, design, bench,
coverage and mutants at both levels (lines and branches 99.72% and 98.48%
at the top, 99.86% and 99.45% at the tile), with 16,000 tested and 4,000
delivered stamps per 1,000 cycles, 1000 a tile at every grid scale and a
setup interval of 10 (limit 8, pending). The survivors in the descent's
code were read, not proved, and have no test yet. Tile 10 writes a queue
slot that is never read while the queue is full. Tile 14 adds a dead-end
512-pixel block to the root's children, which costs cycles and changes no
word, and no bench measures those cycles. Top 100 lets the stamp tester take
the edge set of a triangle with no region, and top 109 changes
``taken_next`` in a cycle whose ready decision does not read it. Top 107
reloads ``y_high`` in every cycle from the next triangle's extent, which
shows only when two triangles of tile r3c2 in a row have different extents;
no top bench run sends that tile such a pair.

Run f4 ran the mutants check alone (``--only mutants``, one core, -j 1,
2,231 s) on 46b14e2, which added the top bench's run ``descent``; its draw
is that of f2. Survivor 16 of f2 is caught by that run. With the mutant, the
marker window of tile 11 took 7,520 cycles against the model's 6,880 stamps
tested, and the run's three other tiles waited behind it (tiles 4, 5 and 10:
7,466, 6,954 and 7,463 cycles against 7,392, 6,880 and 7,392). Run f4 still
carried the pending row of the top's mutants and asked for its removal.

Run f5 ran ``--only lock,design,bench,coverage,mutants`` at both levels on
the merge of the descent's stage 1 rework and the descent run (991ef66), on
one core (-j 1; top 55 min, tile 10 min): every check
passes. Top coverage 99.7% of lines and 98.3% of branches, tile 99.8% and
99.3%; bench figures 16,000 tested and 4,000 delivered per 1,000 cycles at
the top, 1,000 and a setup interval of 8 at the tile.

Run f1 of the tile read d16d1d2 with the removal of the top's mutants row from
the pending list in the working tree. Its bench figures: tile_stamps_per_kcycle
1000, setup_interval_cycles 8.

Bench figures of f1 at the top: tested_stamps_per_kcycle 16000,
delivered_stamps_per_kcycle 4000, workload 9239 cycles. Run f1 at the top still
carried the pending row of its mutants, which it asked to remove; the row is
gone since, and the top has not been run again.

Survivors left at the top, and why no bench case catches them:

=========  =====================================================================
Survivor   Reason
=========  =====================================================================
0, 97      ``descent_idle`` in ``rast_region`` feeds only ``set_valid``, and only
           while no region of the triangle has been pushed. The stamp tester
           takes the set in the cycle in which it starts the first entry, so
           the words and their cycles do not change. Not proved: the proof does
           not run on the top's size.
9          The hold value of a first broadcast stage reaches the second stage
           only if that stage loads without a new beat, which never happens: it
           loads in the cycle after the first stage loads. No tile port changes.
26         Tile 2's clock gate stays open while the tile is asleep. An asleep
           tile has sleep high, no input and every unit empty, so its registers
           hold: power only.
29         The flag after the last bit of ``first_index`` matters only for an
           empty mask, whose index is not used (``pick_any`` low). Not proved.
98         ``taken_next`` feeds only ``ready_next``, which is low in the accept
           cycle through ``node_valid_next`` whatever ``taken_next`` is.
103, 107   Control draw, met at 16 of 20 without them: tile 14's ``y_high``
           reloaded while it walks (caught only by an extent write for tile 14
           that reaches setup during a walk), and tile 5's cull of a triangle
           with every w' at most 0 and one of them 0. No case was added.
=========  =====================================================================

Survivor left at the tile:

=========  =====================================================================
Survivor   Reason
=========  =====================================================================
15         Edge 2's column step in ``rast_region`` gets its five low fill bits
           set when A <= 0, an error below 32 in a 63-bit corner value. It
           changes a child's verdict only when the corner value lies within 31
           of zero; no case of either bench places edge 2 so. No case was
           added.
=========  =====================================================================
