.. Written by scripts/leakage_doc.py from the leakage summaries; not edited by hand.

Leakage at TT
~~~~~~~~~~~~~

============================  ===========  ==========  ======  ==========  ================
Partition                     Before (uW)  After (uW)  Change  Run         Commit
============================  ===========  ==========  ======  ==========  ================
tile                          222.35       188.65      -15.2%  t16r        a693bf3
tile, outside the units       13.52        13.25       -2.0%   t16r        a693bf3
tile u_region                 171.31       143.22      -16.4%  t16r        a693bf3
tile u_setup                  20.51        18.53       -9.7%   t16r        a693bf3
tile u_stamp                  13.32        11.42       -14.2%  t16r        a693bf3
tile u_tile_in                3.52         2.15        -38.8%  t16r        a693bf3
tile u_tile_out               0.17         0.07        -56.5%  t16r        a693bf3
top's own cells               29.24        29.24       +0.0%   p16v        c13292e
block (16 tiles and the top)  3586.81      3047.59     -15.0%  t16r, p16v  a693bf3, c13292e
============================  ===========  ==========  ======  ==========  ================

Vt mix by cell count, before / after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =========  ===========  ===========  ===========  ==========  ================
Partition                     Cells      RVT %        LVT %        SLVT %       Run         Commit
============================  =========  ===========  ===========  ===========  ==========  ================
tile                          93,139     18.4 / 32.0  62.3 / 52.2  19.3 / 15.8  t16r        a693bf3
tile, outside the units       9,507      54.3 / 58.8  43.2 / 38.8  2.5 / 2.5    t16r        a693bf3
tile u_region                 33,671     9.9 / 16.9   38.2 / 40.7  52.0 / 42.4  t16r        a693bf3
tile u_setup                  23,457     12.2 / 24.9  86.8 / 74.3  1.0 / 0.8    t16r        a693bf3
tile u_stamp                  19,126     16.2 / 35.1  83.8 / 64.9  0.0 / 0.0    t16r        a693bf3
tile u_tile_in                7,014      36.4 / 80.3  63.5 / 19.6  0.1 / 0.1    t16r        a693bf3
tile u_tile_out               364        33.5 / 95.3  66.5 / 4.7   0.0 / 0.0    t16r        a693bf3
top's own cells               50,540     55.8 / 55.8  44.2 / 44.2  0.0 / 0.0    p16v        c13292e
block (16 tiles and the top)  1,540,764  19.6 / 32.8  61.7 / 51.9  18.7 / 15.3  t16r, p16v  a693bf3, c13292e
============================  =========  ===========  ===========  ===========  ==========  ================

Vt mix by cell area, before / after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ==========  ===========  ===========  ===========  ==========  ================
Partition                     Area (um2)  RVT %        LVT %        SLVT %       Run         Commit
============================  ==========  ===========  ===========  ===========  ==========  ================
tile                          12,904.9    36.3 / 44.1  47.4 / 42.5  16.3 / 13.4  t16r        a693bf3
tile, outside the units       960.9       40.1 / 43.3  57.6 / 54.4  2.4 / 2.3    t16r        a693bf3
tile u_region                 4,519.2     26.8 / 31.0  27.7 / 31.8  45.5 / 37.2  t16r        a693bf3
tile u_setup                  3,308.5     31.0 / 39.2  68.2 / 60.2  0.8 / 0.7    t16r        a693bf3
tile u_stamp                  2,792.9     39.8 / 50.2  60.2 / 49.8  0.0 / 0.0    t16r        a693bf3
tile u_tile_in                1,259.7     71.6 / 88.9  28.4 / 11.1  0.1 / 0.1    t16r        a693bf3
tile u_tile_out               63.7        69.9 / 96.0  30.1 / 4.0   0.0 / 0.0    t16r        a693bf3
top's own cells               8,880.1     72.9 / 72.9  27.1 / 27.1  0.0 / 0.0    p16v        c13292e
block (16 tiles and the top)  215,358.8   37.8 / 45.3  46.6 / 41.9  15.6 / 12.8  t16r, p16v  a693bf3, c13292e
============================  ==========  ===========  ===========  ===========  ==========  ================
