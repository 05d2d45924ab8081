Leakage and Vt report, rast_tile
================================

Written by flow/common/vt_leakage_table.py from the summaries of 4_cts.odb (before)
and 4_1_vt.odb (after). Run: t3v_cts. Commit: 989f9cb.
Leakage is the kit's state-dependent leakage at the timer's default activity, in uW.
A partition is a cell's first hierarchy level; the targets hold for the whole level.

Leakage per partition
---------------------

==========  =========  ========  =========  =========  ========
partition   TT before  TT after  TT change  SS before  SS after
==========  =========  ========  =========  =========  ========
(top)       14.12      13.14     -7.0%      136.01     127.01  
u_region    81.08      79.10     -2.4%      604.38     586.21  
u_setup     18.47      14.03     -24.0%     182.54     141.55  
u_stamp     24.91      21.62     -13.2%     203.96     175.60  
u_tile_in   3.53       1.44      -59.3%     37.60      18.00   
u_tile_out  0.24       0.10      -58.0%     2.50       1.27    
total       142.36     129.43    -9.1%      1167.00    1049.65 
==========  =========  ========  =========  =========  ========

Vt mix per partition (percent of logic cells, before -> after)
--------------------------------------------------------------

==========  ======  ============  ============  ============
partition   cells   RVT           LVT           SLVT        
==========  ======  ============  ============  ============
(top)       8957    30.3 -> 47.2  67.6 -> 50.7  2.1 -> 2.1  
u_region    41555   6.7 -> 13.6   79.4 -> 72.4  14.0 -> 13.9
u_setup     23564   12.1 -> 38.1  87.8 -> 61.9  0.1 -> 0.1  
u_stamp     20047   12.2 -> 33.1  82.7 -> 62.2  5.1 -> 4.7  
u_tile_in   7032    35.0 -> 92.9  65.0 -> 7.1   0.0 -> 0.0  
u_tile_out  525     38.7 -> 95.6  61.3 -> 4.4   0.0 -> 0.0  
total       101680  13.2 -> 32.0  79.9 -> 61.2  6.9 -> 6.8  
==========  ======  ============  ============  ============

Targets after the recovery
--------------------------

==========  ======  ========  =====
target      limit   measured  state
==========  ======  ========  =====
SLVT share  <= 28%  6.82%     met  
RVT share   >= 30%  32.00%    met  
==========  ======  ========  =====

Recovery
--------

| database 4_cts.odb, parasitics placement
| setup margin 25.0 ps at slow, hold margin 6.0 ps at fast, swap cost 10.0 ps, RVT floor 30.0% plus 2.0 points, batch 4000
| entry: setup at slow WNS -286.4 ps TNS -206868.3 ps (1420 failing endpoints); hold at fast WHS 9.8 ps THS 0.0 ps (0 failing endpoints)
| entry: 101680 logic cells, RVT 13451 (13.23%), LVT 81203 (79.86%), SLVT 7026 (6.91%), other 0
| 88269 movable cells, 33203 endpoints; loaded in 85 s
| round 1: 4000 swaps tried, 3995 kept, 0 under the setup margin, 5 undone for endpoints; RVT 17446 of target 32538
| round 2: 4000 swaps tried, 3984 kept, 0 under the setup margin, 16 undone for endpoints; RVT 21430 of target 32538
| round 3: 4000 swaps tried, 3970 kept, 0 under the setup margin, 30 undone for endpoints; RVT 25396 of target 32538
| round 4: 4000 swaps tried, 3984 kept, 0 under the setup margin, 16 undone for endpoints; RVT 29377 of target 32538
| round 5: 3265 swaps tried, 3113 kept, 13 under the setup margin, 139 undone for endpoints; RVT 32409 of target 32538
| round 6: 133 swaps tried, 132 kept, 0 under the setup margin, 1 undone for endpoints; RVT 32537 of target 32538
| round 7: 2 swaps tried, 2 kept, 0 under the setup margin, 0 undone for endpoints; RVT 32538 of target 32538
| RVT target 32538 reached
| exit: setup at slow WNS -286.4 ps TNS -206676.9 ps (1416 failing endpoints); hold at fast WHS 9.6 ps THS 0.0 ps (0 failing endpoints)
| exit: 101680 logic cells, RVT 32538 (32.00%), LVT 62209 (61.18%), SLVT 6933 (6.82%), other 0
| WRITTEN: 4_1_vt.odb (reached) in 1022 s
