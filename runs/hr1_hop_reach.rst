Runs hr1 to hr5: the reach of the hops into the tiles
=====================================================

The tile's SDC gives the top 180 ps after the falling edge of ``clk`` for
its hop into the tile, on the premise that the register that launches it
stands at the row crossing beside the tile, at most one tile side of wire
away. The earlier floorplan kept each column's beat register at the middle
crossing, so the ``in_data`` pins of rows 0 and 3 lay up to two tile pitches
from it. On the routed top those hops were the main setup misses (run
p20e7t: 783 of 798 failing endpoints, up to -111.1 ps).

The layout check ``hop_reach`` (``scripts/checks/hop_reach.tcl``, in
``make checks-top``) traces every tile input that the falling-edge stage
drives (``in_valid``, ``in_data``, ``sleep``, ``out_credit``, ``rst_n``) back
through buffers and inverters to the cell that launches it, and fails when
the Manhattan distance from that cell to the pin exceeds one tile side and
a channel each way (164.7 um). Tie cells are counted apart.

Each run is the top flow to global placement (``3_3_place_gp.odb``) with the
tile's placeholder abstract at the frozen side (``TILE_SIDE=144.72``), whose
pins lie on the edges that the tile's pin script uses: ``in_*`` on the west,
``out_*`` on the east (``out_credit`` at its north end), the rest on the
south. No repair, tree or route was run, and no timing was read.

=====  ===========  =================================================  ==========================================
Run    Commit       Floorplan                                          hop_reach
=====  ===========  =================================================  ==========================================
hr1    1144792      one beat register at the middle crossing;          FAIL: 1,791 of 3,600 beyond 164.7 um,
                    credits in the broadcast's fence                   worst 329.5 um (u_tile_r3c0/in_data[239])
hr2    da1d973-     beat copies at crossings 1 and 3; credits in the   FAIL: 19, worst 259.8 um
                    broadcast's fence on the west                      (u_tile_r1c2/out_credit)
hr3    da1d973      credits in the merge stage's fence                 FAIL: 24, worst 200.7 um
                                                                       (u_tile_r0c1/out_credit)
hr4    8735a4b      credits in a fence of their own at the crossing's  FAIL: 37, worst 180.5 um
                    east end                                           (u_tile_r2c0/in_data[7])
hr5    def49c6      each beat copy in a fence of its own packed at     PASS: 0, worst 159.7 um
                    the crossing's west end (60% fill, about 20 um)    (u_tile_r0c1/in_data[0])
=====  ===========  =================================================  ==========================================

hr2 read da1d973's RTL with its floorplan script less the credit move. Its
failures showed that the credit input, which is on the tile's east edge,
crossed the tile's width from the broadcast's fence. In hr3 the placer kept
the credit register near its driver in the merge stage's fence, some 60 um
from the tile's east edge, and the pin stands at the north end of that
edge. hr4 holds each credit register in a 4 um fence at the east end of its
crossing.

hr1, worst hops::

  329.5 um u_tile_r3c0/in_data[239] from u_bcast/u_col0_stage2/beat_out\[220\]$_DFF_N_
  325.1 um u_tile_r3c3/in_data[239] from u_bcast/u_col3_stage2/beat_out\[220\]$_DFF_N_
  324.3 um u_tile_r0c0/in_data[4] from u_bcast/u_col0_stage2/beat_out\[4\]$_DFF_N_

hr4, worst hops, and the worst input of each tile::

  180.5 um u_tile_r2c0/in_data[7] from u_bcast/u_col0_stage2/g_falling.g_beat_copy\[1\].beat_q\[7\]$_DFF_N_
  178.0 um u_tile_r3c0/in_data[239] from u_bcast/u_col0_stage2/g_falling.g_beat_copy\[1\].beat_q\[220\]$_DFF_N_
  176.8 um u_tile_r0c0/in_data[0] from u_bcast/u_col0_stage2/g_falling.g_beat_copy\[0\].beat_q\[0\]$_DFF_N_

=====  =======  =======  =======  =======
Row    col 0    col 1    col 2    col 3
=====  =======  =======  =======  =======
0      176.8    170.1    158.4    159.6
1      169.5    155.4    156.9    148.5
2      180.5    169.9    160.5    157.9
3      178.0    165.2    165.0    156.3
=====  =======  =======  =======  =======

In hr1 the same measure gave 308.2 to 329.5 um in rows 0 and 3 and 256.5 to
258.9 um in rows 1 and 2 (the credits on the east edge). Every credit now
lies within reach. The 37 inputs left are far bits of the beat copies: a
copy of 221 registers fills its broadcast fence, which runs about 37 to 48 um
along the crossing under the tile, so the bits at the fence's east end add
that run to the tile side. Column 0 is the worst, since the core's west
edge starts its fence at the tile's edge instead of 5 um into the channel.

hr5 packs each copy in a fence of its own at the crossing's west end, by the
tile's corner, at 60% fill, ahead of the broadcast's fence for the row bits.
Every input then lies within reach:

=====  =======  =======  =======  =======
Row    col 0    col 1    col 2    col 3
=====  =======  =======  =======  =======
0      156.2    159.7    152.7    156.4
1      149.2    155.8    155.3    147.7
2      155.9    157.3    149.0    150.0
3      156.8    159.2    152.2    154.0
=====  =======  =======  =======  =======

.. image:: pictures/top_beat_fence_hr5.png

Crossing 1 of column 0 in hr5, from the tile's west edge eastward: the beat
copy's fence (442 cells, 90.2 um2 in 150.4 um2) at the west end, then the
broadcast's fence for the row bits.

Not checked: the real tile abstract (its pins may stand elsewhere on their
edges), repair buffers and the tree, timing of the new paths from stage 1
to the beat copies, and a routed top.
