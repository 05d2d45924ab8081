Run p8f: flat timing of the routed block (run p8)
=================================================

``scripts/flat_sta.sh`` (commit 7e69e21's script) in sta: run p8's final top
netlist (6_final.v) and parasitics from its whole sign-off run
(parasitics/SS.spef, FF.spef), the tile's final netlist and sign-off
parasitics of run t3b (the views that p8 took), read with -path for each of
the 16 instances, the top's SDC in each mode, one corner a session.

=============  ==========  ==========  =========================================
Mode / corner  Setup (ps)  Hold (ps)   State
=============  ==========  ==========  =========================================
func / SS      -769.1      -271.7      run; 58 min on one thread, 36.3 GB at
                                       most
func / FF      -510.7      -222.0      run (f1ce72a's script, 8 threads); 19
                                       min 42 s, 34.6 GB at most
shift / SS     +96.9       -102.3      run (8 threads); 11 min 16 s, 14.8 GB
shift / FF     +259.9      -126.3      run (8 threads); 11 min 5 s, 14.8 GB
=============  ==========  ==========  =========================================

The FF and shift runs ran alone in memory, one after the other
(``/var/cache/hunstanton/queue_b.sh``), with FLAT_THREADS = 8 on eight
cores; their worst setup slack in shift mode is the path-delay group of
rst_n (the clk group's worst: +116.6 ps at SS, +379.3 ps at FF, both at
u_bcast/u_col1_stage2/credit_out[0] SI over the shift period). An earlier
func / FF session was killed for memory at 33.9 GB beside other runs, and a
trial with ``read_spef -reduce`` (29.0 GB, 28 min at func / SS) moved single
paths by up to 45 ps (setup -758.3 ps, u_link/link_in_q hold -237.5 against
-199.3 ps) and is not used.

Beside the top's sign-off of the same layout (worst over all endpoints,
each mode and corner in a session of its own, the tiles by their Liberty
views):

=============  =====================  =====================
Mode / corner  Setup, sign-off / flat  Hold, sign-off / flat
=============  =====================  =====================
func / SS      -813.7 / -769.1 ps      -271.7 / -271.7 ps
func / FF      -556.9 / -510.7 ps      -222.0 / -222.0 ps
shift / SS     +98.4 / +96.9 ps        -271.7 / -102.3 ps
shift / FF     +261.8 / +259.9 ps      -222.0 / -126.3 ps
=============  =====================  =====================

The worst func setup endpoint is the same in both (the broadcast's
u_col1_stage2/credit_out[0] SI from scan_in[17]), and so is the worst func
hold endpoint (u_merge_c2/u_stage_r1/out_stored_q[34] D). In shift mode the
flat run's worst hold is u_merge_c2/u_stage_r0's north buffer clock-gate
enables (_530_ ENA, -102.3 ps SS, -126.3 ps FF), where sign-off reports the
func hold path at -271.7 ps: the two runs constrain shift mode differently
(the sign-off from its mode settings in signoff/rast_top.toml, the flat run
from the SDC alone with SIGNOFF_MODE = shift); the difference is not
traced further.

Worst hold endpoints, flat, func / FF::

  -222.0  u_merge_c2/u_stage_r1/out_stored_q[34] D
  -209.4  u_link/link_in_q D
  -179.6  u_merge_c2/u_stage_r0/out_stored_q[16] D
  -176.8  u_merge_c2/u_stage_r0/out_stored_q[19] D
  -174.7  u_bcast/u_col2_stage0/beat_out[94] D

The script's own summary line for func / SS gave +294.7 ps: it took the
first path group's worst (path delay, rst_n), not the least over groups.
The figures above are read from the report's clk group; the script now
takes the least (6f2fd90).

Beside the top's sign-off of the same layout (func, SS): setup -813.7 ps
there (scan_in[17] to u_bcast/u_col1_stage2/credit_out[0] SI, timed against
the tile's Liberty view), -756.9 ps on the same endpoint flat; hold -271.7 ps
in both (u_merge_c2/u_stage_r1/out_stored_q[34]).

Worst setup endpoints, flat, func / SS (slack in ps)::

  -769.1  scan_out[16] (output)
  -756.9  u_bcast/u_col1_stage2/credit_out[0] SI (falling edge)
  -744.5  u_tile_r0c3/u_tile_in/in_beat_q[216] D     (inside the tile)
  -730.3  u_merge_c2/u_stage_r1/out_stored_q[36] D
  -729.1  u_tile_r3c3/u_tile_in/in_beat_q[216] D     (inside the tile)
  -713.7  u_tile_r0c3/u_tile_in/in_beat_q[65] D      (inside the tile)
  -713.7  u_tile_r3c3/u_tile_in/in_beat_q[172] D     (inside the tile)
  -711.8  scan_out[8] (output)
  -707.1  u_tile_r0c3/u_tile_in/in_beat_q[74] D      (inside the tile)
  -704.3  u_merge_c0/u_stage_r0/g_north.u_north_buffer/entries[0][27] SI

Worst hold endpoints, flat, func / SS::

  -271.7  u_merge_c2/u_stage_r1/out_stored_q[34] D
  -199.3  u_link/link_in_q D
  -156.5  u_merge_c3/u_chan_out/credit_pin_q D
  -149.7  u_merge_c2/u_stage_r1/out_stored_q[31] D
  -144.4  u_merge_c2/u_stage_r0/out_stored_q[16] D

The tile-internal endpoints are the tile's input beat registers, behind the
falling-edge hop from the top's last stage; the top's sign-off, which times
the tile by its view, shows them only as the view's setup arc at the pin.
They carry run p8's 1.4 ns clock tree: the last stage's launch clock reached
its registers up to 1.7 ns after the edge. The tree of runs p10c to p10f
(tile clock pins aligned with the top's registers) has not yet been routed
or timed flat.
