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
func / SS      -769.1      -271.7      run; 58 min with the fast session, 36.3
                                       GB at most
func / FF      n/r         n/r         stopped twice: the script's Tcl was
                                       edited while its session read it
                                       (invalid command at line 97); run
                                       again alone (FLAT_RUNS), the kernel
                                       killed it for memory at 34.2 GB beside
                                       the top's global route and a CI run
shift / SS     n/r         n/r         not run (memory: 36 GB a session beside
                                       the top's flow runs)
shift / FF     n/r         n/r         not run
=============  ==========  ==========  =========================================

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
