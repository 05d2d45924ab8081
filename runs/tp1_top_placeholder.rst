Runs tp1 to tp3: the repaired top with the tile's placeholder
=============================================================

The top flow was run on the repaired RTL before the tile's views existed,
with the tile's placeholder abstract at the frozen side (``TILE_SIDE=144.72``,
four threads, ``scripts/top_flow.sh``). The placeholder's timing model gives
the tile's port budgets and no clock insertion, so the top's tile gates do
not lead its registers and the broadcast's leading leaves (``TOP_CLOCK_LEADS``)
cannot take their leads. Slack from the tree onwards is therefore not that
of the real top. The runs served to find the paths that placement already
shows and the flow's failures before the real tile's views.

=====  =========================  =====================  ============================================
Run    Commit                     Stages                 Result
=====  =========================  =====================  ============================================
tp1    2f2cfa1                    synthesis to           placed (75.8 min); the clock step stopped
                                  placement, tree        on DPL-0017
tp2    2f2cfa1 with 22ddebe and   tree, global route     tree built (44.9 min) with unreal clocks;
       a394a4f of the top flow    from tp1's placement   global route congested (597 overflow)
tp3    a394a4f                    synthesis to           placed (74.4 min) after one stop on
                                  placement              RSZ-2008 in timing-driven placement
=====  =========================  =====================  ============================================

Coverage link
-------------

At tp1's placement the ten worst setup paths ran from the link registers to
column 0's merge stage 0. The registers stood by the link pins at the east
end of the south edge (x = 613 um); column 0's stage 0 stands at x = 88 to
323 um in crossing 0. Since the repair of a dispatch reset in mid-traffic,
``link_up`` stops stage 0's send decision, 15 to 18 gates deep::

  slack depth  from_unit    to_unit      startpoint -> endpoint
  -85.0    15  u_link       u_merge_c0   u_link/link_in_q$_SDFF_PN0_/QN -> u_merge_c0/u_stage_r0/down_count[3]$_SDFFE_PP0P_/D
  -73.4    18  u_link       u_merge_c0   u_link/link_out_q$_SDFF_PN0_/QN -> u_merge_c0/u_stage_r0/out_stored_q[1]$_DFFE_PP_/D

Commit a6959a2 gives each channel its own pair of link registers
(``rast_link``, ``COPIES = 4``, kept apart in synthesis). At tp3's placement
no link path is among the worst; the copies stand at the south edge at
x = 435 to 554 um, each driving its own column:

===================================  ============  ============
After legalization, three repairs    tp1           tp3
===================================  ============  ============
worst setup (ps)                     -85.0         -83.0
total setup (ns)                     -3.95         -0.54
worst link path (ps)                 -85.0         above -21.7
===================================  ============  ============

tp3's worst paths are now the broadcast's half-cycle hops from stage 1 at
crossing 2 into the falling-edge stage: row 0's control bits at crossing 0,
two tile pitches away, and the beat copies at crossings 1 and 3::

  slack depth  from_unit    to_unit      startpoint -> endpoint
  -83.0     5  u_bcast      u_bcast      u_bcast/u_col1_stage1/sleep_out[0]$_SDFF_PN1_/QN -> u_bcast/u_col1_stage2/sleep_out[0]$_SDFF_NN1_/D
  -67.8     2  u_bcast      u_bcast      u_bcast/u_col0_stage1/beat_out[170]$_DFFE_PP_/QN -> u_bcast/u_col0_stage2/g_falling.g_beat_copy[1].beat_q[170]$_DFF_N_/D
  -45.4     3  u_bcast      u_bcast      u_bcast/u_col0_stage1/valid_out[0]$_SDFF_PN0_/QN -> u_bcast/u_col0_stage2/valid_out[0]$_SDFF_NN0_/D

These are ideal clocks. In the real top, stage 1 leads by 220 ps and the
falling stage by 180 ps, so these paths gain 40 ps; that is not enough for
the worst of them, and the leads or the row bits' crossing have to be
reviewed on the first top with the tile's views.

Flow failures
-------------

tp1's clock step stopped in legalization (DPL-0017 on
``clkbuf_1_0__f_clock_leaf_lead_r1c0_15_y``). Clock buffers that the tree
builder put in the column channels within 3 um of a beat copy's fence had
joined that fence, and one buffer stood half over a broadcast fence's edge.
The legalizer searches a fence member's site only inside its fence, and
from a start outside it found none (``set_debug_level DPL place 1`` showed
each search start left of the fence's first site). Commit 22ddebe lets a new
cell join only a fence that it stands in, or the one beside a gate fence
that it stands on, and moves every member that stands partly outside its
fence to the nearest site inside. On tp1's error database the moves let
``detailed_placement`` finish; in tp2 the step moved 93 members and
legalized.

tp2 then stopped on the project's scan chain check (FLW-0853, chain 19
does not end on ``scan_out[19]``): placement repair had buffered the wire
from the chain's output buffer to its pin (``wire32362``). The check now
follows buffers and inverters to the pin (a394a4f).

tp3's placement stopped in timing-driven global placement on RSZ-2008
("wire step options empty") at the driver of
``u_merge_c0/u_stage_r2/tile_pop``, nine loads inside one merge fence. The
net is held from that step's resizer with ``TOP_GPL_HELD_NETS`` and freed
with ``scan_en`` before the placement's repair, as ``scan_en`` already was
for the same failure.

Clock tree with the placeholder (tp2)
-------------------------------------

The 110 leading leaves ended 110 to 293.5 ps short of their leads, with no
match cell added: the leaves that lead hang on the tile gates' grid, which
leads the register grid by the tile's insertion, and the placeholder has
none. The registers' median insertion was 885.8 ps at SS. Setup after the
tree's repair was -125.5 ps (TNS -16.5 ns) and hold -33.6 ps at FF, on
clocks that the real top will not have. These figures judge nothing and are
given only as the run's output.

Global route (tp2)
------------------

Global routing ended with congestion after 20 extra iterations (1 h 4 min,
GRT-0115), and the run was stopped there:

=====  ==============  =========
Layer  Usage           Overflow
=====  ==============  =========
M2     9.44%           18
M3     16.59%          143
M4     8.57%           39
M5     10.65%          177
M6     4.32%           129
M7     7.48%           91
Total  9.41%           597
=====  ==============  =========

Of the 225 overflowed gcells in the last report, 187 lie in crossing 1 and
the column channels beside it (y = 340 to 400 um), at each column's west
end, where beat copy 0 stands in its fence and the channel between two
tile columns carries the copy's 240 bits to the ``in_data`` pins of rows 0
and 1 and the beat from stage 1 at crossing 2. Crossing 3, which holds the
other copy, has 4. The first route with the tile's views has to be read
for the same spot before the fences are changed.

Reach of the hops (tp3)
-----------------------

``hop_reach`` on tp3's placement after its repair (``3_place.odb``, one
thread) passes: 0 of 3,600 tile inputs beyond 164.7 um, worst 160.7 um
(``u_tile_r0c1/in_data[3]`` from beat copy 0 of column 1), 304 tied; on
run hr5's global placement the worst was 159.7 um.

Not run
-------

Detailed routing, extraction, sign-off and the project's other layout
checks were not run on tp2 or tp3, and ``hop_reach`` was not run on tp2.
