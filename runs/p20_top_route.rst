Run p20: the top to detailed route with the split ingress decode, the new grid and the tile aim
===============================================================================================

rast_top of f9fed2c from synthesis through global route
(``scripts/top_flow.sh place cts grt ir``, three threads, cores 12-14) and
then to its GDS,
with the changes that p19's sign-off and run g1 called for:

=========  ====================================================================
Commit     Change
=========  ====================================================================
939c97d    the ingress's packet class decoded in two halves, each registered at
           its own pins (run p19t: -125.3 ps through the joined decode)
9bace99    the tile clock balance aims the tiles 25 ps late (p18h, p19g: tiles
           30 ps early after global route)
e467fd2    the port registers on the tile gates' grid lead by 20 ps, not 5
           (p19t: channel registers 54.9 ps after the mean at FF)
f9fed2c    the tile grid's halo above and below a tile at 0.81 um (run g1)
=========  ====================================================================

Figures (slow corner unless named; p19 from runs/p19_top_route.rst):

=========================================  ==============  ==============
Figure                                     p19             p20
=========================================  ==============  ==============
placement, setup (ideal clocks)            +11.3           +12.9
tree, setup after repair                   -132.8          -65.1
tree, hold at FF after repair              -31.8           -13.0
registers outside the leads, spread        44.5            53.6
port registers, spread at the tree         26.7            52.1
tiles against the registers, tree          15.3            11.1
global route, overflow                     0               0
global route, setup after repair           -161.1          -89.1
  from the data inputs                     -161.1          -30.6
  between registers                        -61.7           -55.6
global route, hold at FF                   -46.2           -29.4
tiles against the registers, global route  -41.4 to +2.3   -6.4 to +28.8
stage times: place / tree / global route   n/r             30 / 15 / 57 min
=========================================  ==============  ==============

- The flags path is gone from the worst list. The worst input path is now
  ``tri_data[66]`` to ``u_ingress/pin_reg_bind_q`` (-30.6 ps), on seven
  hold buffers that the tree stage's hold repair put on it: the pin
  registers stand late against the registers' mean, which the input budget
  counts from.
- The worst setup path at global route (-89.1 ps) is the reset bypass from
  ``rst_n`` against a bound that the SDC took at the tree; sign-off's
  function mode turns that path off (test_mode at 0).
- Hold at FF: the credit inputs into the channel registers again
  (``cov3_credit`` to ``u_merge_c3/u_chan_out/credit_pin_q``, -29.4 ps).
  The register is clocked 714.5 ps late-derated against the reference's
  581.9 ps early-derated: the 20 ps lead at the slow corner leaves the
  channel registers late at the fast one.
- The tiles now stand late (row 0 up to +28.8 ps): the shift from the tree
  to the global route was smaller than p19's.

Static drop at global route (``flow/top/ir_top.tcl`` at the typical corner
with the flow's power and the tiles at 11.13 mW each; summed with the tile's
own drop from t16r's sign-off by ``scripts/ir_sum.py --tile``, since the
stage looks for it in its own build folder and stopped there):

=========  ==============  =================  ================  =========
Rail       top's cells     top at a tile      summed at a tile  limit
=========  ==============  =================  ================  =========
VDD        1.90%           1.30% (r2c0)       1.51%             3%
VSS        1.78%           1.39% (r2c0)       1.58%             3%
=========  ==============  =================  ================  =========

On p19's grid the same analysis gave 2.79% VDD and 3.44% VSS for the top's
cells (run g1, gR); the top's share at a tile is planned at 2%.

Detailed route (``scripts/top_flow.sh route finish``, eleven threads, cores
0-6 and 11-14, beside the ECO's sign-off runs of p19e): 1 h 13 min to zero
violations (16,701, 2,105, 1,145, 40, 4, 4, 0 over its iterations).
The final report and GDS followed (20 min). The flow's own static drop there
(vectorless power, the flow's sources) is 1.88% VDD and 1.65% VSS, where the
same report on p19e's layout with the old grid gave 5.80% and 9.43%. Its
worst setup figure (-109.1 ps, TNS -14.81 ns) is the falling-edge hop from
``u_bcast/u_col3_stage2/beat_out[212]`` into ``u_tile_r3c3``, whose unbuffered
column net reaches the tile pin at 552 ps of slew; the ECO's session, which
reads the SDC and SPEF twice, reads the same figure (runs/p20e_top_eco.rst).

Not run: ECO, sign-off.

Pictures: runs/pictures/top_clock_p20.png (tree), top_congestion_p20.png
(global route), top_final_p20.png (routed), top_ir_p20.png (the final
report's drop).
