Run p18: rast_top with the port registers held at their pins
============================================================

The top of 41ea1f3 (main's RTL, as in run p17) on run t16's routed tile
views, from placement through the clock tree, and for p18b through global
route. Synthesis and floorplan were not run again: their results, logs and
reports were copied from run p17's build and touched in stage order, since
no input of theirs changed. Three threads (``FLOW_CPUS=12-14``), stages
``scripts/top_flow.sh place``, ``report``, ``cts`` and ``grt``.

=====  ========  ==========================================================
Run    Commit    Flow
=====  ========  ==========================================================
p18a   6a989f4-  port registers held in two rows at the south edge, each
                 at the mean x of its pins
p18b   9592e24-  p18a, with the gates of port registers held at their
                 registers, the flags aimed at the pin of their longest
                 path, and the edge's free port registers and channel gates
                 on the tile gates' grid
p18bg  9592e24   p18b's tree through global route, repair as set
p18c   5d6be62-  p18b, with the cells of the flags' longest paths held
                 beside them; reverted (4827488)
=====  ========  ==========================================================

p18a, p18b and p18c ran the working tree of their commits, whose comments
were reworded before the commit and whose messages in p18a carried other
numbers (FLW-0961, 0962). The port path lines of p18bg and p17g come from
``report_grt.tcl`` of 2f7c8f4, run again on their ``5_1_grt.odb``. Cell
positions, single clock paths and the fast corner's latencies quoted below
were read from the runs' databases in sessions of their own, outside the
flow's reports.

Cause
-----

A port path's input or output delay counts from a reference register's
clock pin, and the timer gives no reconvergence credit between that pin and
the register at the other end, so after the tree a port path has about
97 ps less than a path between registers. In p17 the port registers were
drawn inward by their loads, and the wires between pin and register cost the
rest: ``tri_data[253]`` into ``u_ingress/pin_data_q[233]`` missed by 37.8 ps
after the tree and by 128.3 ps at global route, ``cov1_credit`` by 66.3 ps
at global route. In p17's placement the channel registers stood a median
190 to 350 um (Manhattan) from their pins, the ingress pin registers 72 um.

Fix
---

Before global placement, ``place_gp_pre.tcl`` finds the 503 port registers
(the walk of the clock report, now in ``net_trace.tcl``) and holds them
(FIRM) in the two rows along the south edge, within 1.3 um of their aim.
``place_post.tcl`` releases them after global placement, so that repair and
legalization treat them as any other cell.

p18a showed two faults of the clock, not of the data. The tree builder moves
a clock gate to its registers, after the clock trunk has hung the gate on
the slot and tap nearest its placed site. The channel gates, placed in the
strip's middle, ended at the edge behind a tap 220 um away, and the channel
registers came 70 to 240 ps late. The registers without a gate at the edge
(credit, valid, link, ready) hang on leaves that the register grid reaches
only through a 190 um drop from crossing 0. So p18b holds a gate whose
registers are all port registers at their centroid in the row above the
band, and hangs the edge's free port registers and the channel gates on the
tile gates' grid with a lead of 5 ps (``TOP_CLOCK_LEADS``), where match
cells take up the drop.

The flags ``pin_data_q[233]`` and ``[234]`` decode the kind bits
(``tri_data[252:255]``, at x = 283 um) with the register number
(``tri_data[64:67]``, 210 um west). At the pins' mean x (p18a) or at the
kind bits (p18b), the placer drew the combining OR3 to the register number,
and the kind path crossed the bus and back (410 um in p18b). Holding the
kind path's cells beside the register (p18c) moved the wire onto the
register-number bits, where the hold buffers of their own pin registers
stand ahead of the branch: -72.9 ps. p18c was reverted.

Results
-------

=========================================  ==========  ==========  ==========  ==========
Figure                                     p17         p18a        p18b        p18c
=========================================  ==========  ==========  ==========  ==========
placed, setup at SS (ideal clocks)         +11.3       +17.6       +11.1       +8.6
standard cells, taps apart                 44,437      45,076      45,112      45,731
utilization outside the tiles              5.1%        5.1%        5.2%        5.2%
tree, worst setup after repair             -37.8       -35.3       -37.8       -87.7
tree, setup TNS                            -0.07 ns    -0.11 ns    -0.08 ns    -0.38 ns
tree, worst from the data inputs           -37.8       -35.3       -37.8       -72.9
tree, worst to the data outputs            +18.1       +56.5       +98.5       +55.6
tree, worst between registers              +29.0       +25.9       +10.0       -87.7
tree, hold at FF after repair              +10.0       -114.2      -13.7       -17.7
hold buffers                               1,667       2,456       2,727       2,593
port registers, spread                     38.6        251.0       28.8        30.1
port registers, min to max                 1,023.1 to  1,029.1 to  1,036.1 to  1,035.8 to
                                           1,061.7     1,280.1     1,064.9     1,065.8
registers outside the leads, spread        38.6        273.3       54.2        49.8
worst tile offset, tree                    8.6         13.3        11.3        13.3
=========================================  ==========  ==========  ==========  ==========

At global route, after the stage's repair (p17g and p18bg):

=========================================  ==========  ==========
Figure                                     p17g        p18bg
=========================================  ==========  ==========
worst setup                                -128.3      -121.1
setup TNS                                  -0.90 ns    -1.82 ns
worst from the data inputs                 -128.3      -121.1
``cov*_credit`` inputs, worst              -66.3       +3.6
worst to the data outputs                  -3.4        +140.0
worst between registers                    -3.9        -112.3
hold at FF                                 -25.6       -47.3
overflow                                   0           0
worst tile offset, flow                    47.9        70.9
=========================================  ==========  ==========

All figures in ps unless given otherwise, setup at SS, hold at FF, spreads
at SS from the clock report (``4_top_clock.txt``). p17's clock lines and
port paths were read with the clock report of 44310a4 on its own
``4_cts.odb``. The p18b clock distribution is in
``runs/pictures/top_clock_p18b.png``: the long lines are the drops from
crossing 0's slots to the gates and leaves at the south edge.

From p18b's clock report and port paths:

::

  registers on port paths         503  min  1036.1  p5  1038.8  mean  1047.9  p95  1062.9  max  1064.9  spread   28.8 ps
    from the data inputs        -37.8 ps  tri_data[253] to u_ingress/pin_data_q[233]$_DFFE_PP_/D
    to the data outputs          98.5 ps  u_ingress/tri_ready$_SDFF_PN0_/QN to tri_ready

From p18bg's global-route summary:

::

    from the data inputs       -121.1 ps  tri_data[253] to u_ingress/pin_data_q[234]$_DFFE_PP_/D
    between registers          -112.3 ps  u_link/cov_link_out$_DFF_P_/QN to u_merge_c0/u_stage_r0/down_count[4]$_SDFFE_PP0P_/D

The flow stays at p18b's (9592e24). The outputs gained 80 ps after the tree
and 143 ps at global route, and the credit inputs 70 ps at global route. The
two flags are unchanged, and three paths are new or worse.

What failed or was not checked
------------------------------

- The flags: a cone whose pins lie 210 um apart keeps a long wire on some
  path, whichever end holds the register. Neither aim nor holding the cells
  closed it; the pin order or the flags' decode would have to change.
- ``link_up`` is the AND of the two link registers, both now at the east
  end of the edge, and it reaches channel 0's stage at crossing 0 in the
  west: -112.3 ps at global route. Those registers need their pins near
  the channels' middle or a copy of ``link_up`` at each channel.
- Hold: the shorter input paths need about 1,060 more hold buffers than
  p17, and the credit and link inputs have no window left (p18b:
  ``cov3_credit`` +14.1 ps setup at SS with -13.6 ps hold at FF). At FF the
  port registers stand 5 to 30 ps after the top's mean (p17: -8 to +22),
  since the drops from crossing 0 are wire, which the fast corner does not
  speed up.
- Registers of the strip outside the port paths (``u_rst``,
  ``u_queue/control_q``) came up to 1,082.7 ps, which widened the spread
  outside the leads from 38.6 to 54.2 ps. Not traced.
- At global route the row-0 tile gates, which share their slot nets with
  the new lead leaves' drops, came 14.7 and 15.7 ps late, and rows 1 and 2
  54 to 71 ps early (p17g: 40 to 48). Not rebalanced.
- p18c's worst path, ``u_bcast/u_col2_stage2/credit_out[3]`` into tile
  r3c2 at -87.7 ps, is a register left driving 81.7 fF of wire unbuffered;
  it was not followed further after the revert.
- The port registers' spread was not measured at global route, nor was the
  project's clock check run. No detailed route.

With the clock forks kept in place (run p18h)
---------------------------------------------

p18b's tree database was routed globally again on main at 3f973fd, whose
global-route step keeps the trunk's forks between crossings in place
(run p17h) and holds the clock cells through the padded legalization (eight
threads, 0 overflow). The figures below are from the route before the
repair, read by the stage's report on that database; the repair was
stopped before it ended, so p18h has no repaired figures.

==================================  ===============  ===============
Figure (before repair)              p18bg            p18h
==================================  ===============  ===============
worst tile offset (flow)            70.9 ps          37.4 ps
tile registers against top mean     rows 1, 2 up to  -37.4 to +6.4 ps
                                    71 ps early      (rows 2, 3 early)
hold at FF                          -47.3 ps         -34.0 ps
worst setup at SS                   -217.6 ps,       -210.8 ps,
                                    TNS -10.6 ns     TNS -13.1 ns (u_link
                                                     into channel 0's
                                                     down count)
worst input                         n/r              -180.3 ps
                                                     (tri_data[253])
worst output                        n/r              +67.4 ps
overflow                            0                0
==================================  ===============  ===============

The kept forks take the offset from 70.9 to 37.4 ps and hold from -47.3 to
-34.0 ps, still short of the 25 ps offset aimed at: rows 2 and 3 now come
23 to 37 ps early, and row 0 shares its slot nets with the edge registers'
lead drops (see above). The link path stays the worst.
The global-route congestion map of p18h is ``runs/pictures/top_congestion_p18h.png``.
