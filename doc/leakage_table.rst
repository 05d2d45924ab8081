.. Written by scripts/leakage_doc.py from the leakage summaries; not edited by hand.

Leakage at TT
~~~~~~~~~~~~~

============================  ===========  ==========  ======  ==========  ================
Partition                     Before (uW)  After (uW)  Change  Run         Commit
============================  ===========  ==========  ======  ==========  ================
tile                          222.13       189.58      -14.7%  t16v        f63c7ae
tile, outside the units       13.48        13.22       -1.9%   t16v        f63c7ae
tile u_region                 171.20       144.54      -15.6%  t16v        f63c7ae
tile u_setup                  20.45        18.26       -10.7%  t16v        f63c7ae
tile u_stamp                  13.32        11.37       -14.6%  t16v        f63c7ae
tile u_tile_in                3.52         2.11        -39.9%  t16v        f63c7ae
tile u_tile_out               0.17         0.07        -56.3%  t16v        f63c7ae
top's own cells               29.24        29.24       +0.0%   p16v        c13292e
block (16 tiles and the top)  3583.25      3062.51     -14.5%  t16v, p16v  f63c7ae, c13292e
============================  ===========  ==========  ======  ==========  ================

Vt mix by cell count, before / after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =========  ===========  ===========  ===========  ==========  ================
Partition                     Cells      RVT %        LVT %        SLVT %       Run         Commit
============================  =========  ===========  ===========  ===========  ==========  ================
tile                          92,869     18.2 / 32.0  62.5 / 52.0  19.3 / 16.0  t16v        f63c7ae
tile, outside the units       9,271      53.1 / 57.7  44.3 / 39.7  2.5 / 2.5    t16v        f63c7ae
tile u_region                 33,663     9.9 / 17.0   38.2 / 40.1  52.0 / 42.9  t16v        f63c7ae
tile u_setup                  23,452     12.2 / 24.9  86.9 / 74.3  1.0 / 0.8    t16v        f63c7ae
tile u_stamp                  19,105     16.1 / 35.5  83.9 / 64.5  0.0 / 0.0    t16v        f63c7ae
tile u_tile_in                7,014      36.4 / 81.1  63.5 / 18.8  0.1 / 0.1    t16v        f63c7ae
tile u_tile_out               364        33.5 / 95.1  66.5 / 4.9   0.0 / 0.0    t16v        f63c7ae
top's own cells               50,540     55.8 / 55.8  44.2 / 44.2  0.0 / 0.0    p16v        c13292e
block (16 tiles and the top)  1,536,444  19.4 / 32.8  61.9 / 51.7  18.7 / 15.5  t16v, p16v  f63c7ae, c13292e
============================  =========  ===========  ===========  ===========  ==========  ================

Vt mix by cell area, before / after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ==========  ===========  ===========  ===========  ==========  ================
Partition                     Area (um2)  RVT %        LVT %        SLVT %       Run         Commit
============================  ==========  ===========  ===========  ===========  ==========  ================
tile                          12,883.0    36.2 / 44.2  47.5 / 42.3  16.3 / 13.5  t16v        f63c7ae
tile, outside the units       943.4       38.9 / 42.3  58.7 / 55.3  2.4 / 2.4    t16v        f63c7ae
tile u_region                 4,518.3     26.8 / 31.0  27.7 / 31.3  45.4 / 37.6  t16v        f63c7ae
tile u_setup                  3,307.5     31.0 / 39.2  68.2 / 60.2  0.8 / 0.6    t16v        f63c7ae
tile u_stamp                  2,790.6     39.8 / 50.4  60.2 / 49.6  0.0 / 0.0    t16v        f63c7ae
tile u_tile_in                1,259.6     71.6 / 89.3  28.4 / 10.6  0.1 / 0.1    t16v        f63c7ae
tile u_tile_out               63.7        69.9 / 95.8  30.1 / 4.2   0.0 / 0.0    t16v        f63c7ae
top's own cells               8,880.1     72.9 / 72.9  27.1 / 27.1  0.0 / 0.0    p16v        c13292e
block (16 tiles and the top)  215,008.9   37.7 / 45.3  46.7 / 41.7  15.6 / 13.0  t16v, p16v  f63c7ae, c13292e
============================  ==========  ===========  ===========  ===========  ==========  ================
