Run p19: rast_top with the link registers free, hold repair at global route, and the scan paths false in function
==================================================================================================================

The top of main's RTL on run t16r's recovered tile views (written one
session a corner) and GDS, synthesis through detailed route, eight
threads for placement, the tree and global route (``FLOW_CPUS=0-7``) and
twelve for the detailed route (``0-11``). Flow of 14f58da for the first
synthesis and placement, e6ac402 for the second (make redid synthesis and
floorplan, having seen the SDC newer, with the same netlist but for source
paths), 8b19adb from the tree on. Before it, run p17x timed p17's routed top again with the new
function-mode exceptions.

Cause
-----

Four faults of p17 and p18 had fixes on main that no routed top carried:
the clock forks kept in place before global routing (e93ea02), the trunk's
net names (81e3f99), the never-live tile bits at 0 (0b27d2b), and the port
registers held at their pins (p18b). Three more came in with this run:

- ``link_up``, the AND of the two link registers, reached channel 0 from
  the link pins at the east end of the south edge (-112.3 ps at global
  route in p18bg). The link registers are now left to the placer
  (``TOP_PORT_REGISTERS_FREE``).
- Sign-off times SI pins whatever SE holds, so in function mode the scan
  ports and chain hops were timed in one period (p17n: -844.4 ps from
  ``scan_in[19]``). The top's SDC declares setup false paths in function
  mode from ``scan_in``, to ``scan_out``, and to SI pins, lock-up latch D
  pins and the tiles' ``scan_in`` pins; the check ``scan_enable`` (run
  se1) is their proof.
- Routed hold: p17 went from -25.6 ps at FF at global route to -52.9 ps
  routed, with no hold repair between. The global route now repairs hold
  after setup (``TOP_GRT_HOLD_REPAIR``).

Function-mode exceptions on p17 (run p17x)
------------------------------------------

``signoff run signoff/rast_top.toml --only timing -D flow_variant=ren -D
tile_variant=rec`` on p17's routed top (the renamed copy of run p17n) with
the SDC of bdc7637:

=========================================  ==============  ==============
Figure                                     p17n            p17x
=========================================  ==============  ==============
setup at SS, function                      -844.4          -143.2
endpoints timed in function (SS)           30,916          17,071
endpoints over, function SS                336             308
output setup, function SS                  -639.1          pass
port registers over 47.2 ps (func, SS)     25 of 527       2 of 503
worst port register from the mean (SS)     233.4           60.3
hold at FF                                 -52.9           -52.9
=========================================  ==============  ==============

The worst function paths are now data paths:
``u_tile_r3c0/in_ready`` to ``u_bcast/ready_return[12]`` (-143.2 ps) and the
last broadcast stage's hops into the tiles (-97.6 ps). The two port
registers over the skew limit are the channel 1 valid register and its
neighbour (+60.3 ps at SS). sdc, exceptions and constrained pass; exceptions
notes that the false paths to SI, to the latch D pins and to the tiles'
``scan_in`` need the project's proof, which the ``scan_enable`` check gives.

The early sign-off of the synthesized netlist (CI) then failed sdc on
``*/SI`` matching nothing, since the scan flops come in the flow; the SI
false path is now declared only where SI pins exist (3e06937).

Placement
---------

The first placement (14f58da) diverged in timing-driven global placement
and stopped on the snapshot it reverted to:

::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0666089, HPWL increase: 27.7601%.
  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [WARNING GPL-0999] Revert to iter: 1016 overflow: 0.194 HPWL: 2125410190

Legalization then moved cells up to 1,537 sites and 307 rows, and setup
with ideal clocks stood at -951.1 ps before repair (``u_bind`` to
``u_bcast`` and back). With the placer's step bound at 1.03 in place of the
stock 1.05 (``MAX_PLACE_STEP_COEF``) the same netlist converged (1,752
iterations, 13.6 minutes), and the place stage now stops when the placer
reverts (GPL-0999). The guard's pattern matches the diverged run's log; it
was not run on that log by the stage itself, which had been redone.

Tree and global route
---------------------

The first tree stage stopped in the tile hop check: setup repair after the
tree had put a clock inverter on a hop into a tile.

::

  [ERROR FLW-0872] tile_clocks: u_tile_r0c3/in_data[215] comes from u_bcast/u_col3_stage2/_265_ (CKINVDCx8_ASAP7_75t_L), not a falling-edge register

The check's trace passed ``BUF*`` and ``INV*`` only; it now passes
``CKINV*`` too (8b19adb), and the tree stage ran again from its start with
the same result up to the check, which then passed (least hop margin
+231.1 ps at SS).

=========================================  ==========  ==========
Figure                                     p18b/p18bg  p19
=========================================  ==========  ==========
placed, setup at SS (ideal clocks)         +11.1       +11.3
standard cells, taps apart                 45,112      45,097
tree, setup before repair                  -778.4      -965.7
tree, setup after repair                   -37.8       -132.8
tree, hold at FF after repair              -13.7       -31.8
hold buffers after the tree                2,727       2,554
registers outside the leads, spread        54.2        44.5
port registers, spread                     28.8        26.7
worst tile offset, tree                    11.3        15.3
global route, overflow                     0           0
global route, setup before repair          n/r         -194.6
global route, setup after repair           -121.1      -161.1
global route, setup TNS after repair       -1.82 ns    -1.72 ns
from the data inputs                       -121.1      -161.1
to the data outputs                        +140.0      +157.0
between registers                          -112.3      -61.7
global route, hold at FF after repair      -47.3       -46.2
hold buffers at global route               n/a         264
worst tile offset, global route            70.9        41.4
=========================================  ==========  ==========

All in ps at SS unless given otherwise; p18b's tree and p18bg's global
route from runs/p18_top_port_registers.rst. The link path, -112.3 ps in
p18bg, is no longer among the worst: the worst path between registers is
now a falling-edge hop from the last broadcast stage into a tile
(``u_bcast/u_col0_stage2/beat_out[204]`` to ``u_tile_r3c0/in_data[204]``).

From the global-route summary (``5_top_grt_summary.txt``):

::

  worst setup slack slow   -161.1 ps
  worst hold slack  fast    -46.2 ps
  total negative setup slack slow -1720.8 ps
    from the data inputs       -161.1 ps  tri_data[253] to u_ingress/pin_data_q[233]$_DFFE_PP_/D
    to the data outputs         157.0 ps  u_merge_c1/u_chan_out/cov_data[63]$_DFFE_PP_/QN to cov1_data[63]
    between registers           -61.7 ps  u_bcast/u_col0_stage2/beat_out[204]$_DFF_N_/QN to u_tile_r3c0/in_data[204]

Three misses are left at global route, each with a cause read from the
paths:

- The ingress flags (``pin_data_q[233]`` and ``[234]``) decode the kind
  bits with the register number 210 um away. After the tree the path
  from the pin took 401.9 ps (an OR4, an OR5 and two wire buffers) where
  the input budget and the derates on the clock insertion left 336.6 ps
  (-65.3 ps), and -161.1 ps at global route. The pin order or the decode
  would have to change.
- Hold at FF on the credit and link inputs (``cov3_credit`` to
  ``u_merge_c3/u_chan_out/credit_pin_q``, -46.2 ps): the port path's
  reference clock is derated early and the register's late, with no
  reconvergence credit, and the repair left it (RSZ-0064) where a hold
  buffer would break the path's setup.
- The tiles stand 30 ps early on average against the top's registers at
  global route (-41.4 to +2.3 ps), where the tree stage had them within
  15.3 ps: the top's register leaves gained about 60 ps from placement to
  global-route parasitics and the tile branch about 40. p18h showed the
  same shift (-37.4 to +6.4 ps). The falling-edge hops into the tiles lose
  the same 30 ps.

Detailed route and sign-off timing
----------------------------------

Zero overflow at global route, so the detailed route started on it
(``scripts/top_flow.sh route finish``, twelve threads): 1 h 6 min to zero
violations (16,538, 2,108, 1,267, 35, 8, 1, 0 over its iterations),
then the final report, extraction and GDS in 12 minutes. The ECO stage was
not run. ``signoff run signoff/rast_top.toml --only timing -D
tile_variant=rec`` on that layout with main's SDC of 153a411 (run p19t), and
the project's checks (``make checks-top``):

=========================================  ==============  ==============
Figure                                     p17x            p19t
=========================================  ==============  ==============
setup at SS, function                      -143.2          -130.8
endpoints over, function SS                308             958
setup TNS, function SS                     -7.44 ns        -26.05 ns
setup at TT, function                      n/r             -9.9
setup, shift mode                          met             met
hold at FF                                 -52.9 (171)     -25.0 (12)
hold at TT                                 -46.9 (17)      -3.4 (2)
port registers over 47.2 ps, SS            2 of 503        0 of 503
port registers over 47.2 ps, TT / FF       2 / n/r         66 / 67
slew pins over 320 ps, SS / TT / FF        654/234/170     460/135/103
worst slew at SS                           481.7           884.6
worst tile offset, ``checks-top``          29.8            14.3
=========================================  ==============  ==============

p17x is p17's routed top with the same exceptions (bdc7637), its figures
from that run's report. Hold and the port skew at SS now pass or nearly;
the setup misses are many and shallow at TT.

::

  fail setup/func/SS: -0.13077 ns (at least 0), u_bcast/u_col0_stage2/beat_out[204]$_DFF_N_/QN to u_tile_r3c0/in_data[204]; 958 of 17071 endpoints miss, by 26.05 ns in all
  fail hold/func/FF: -0.024971 ns (at least 0), cov0_credit to u_merge_c0/u_chan_out/credit_pin_q$_SDFF_PN0_/D; 12 of 30915 endpoints miss, by 0.1637 ns in all
  fail port_skew/func/FF/clk: 0.054882 ns (at most 0.04715), u_merge_c1/u_chan_out/cov_data[15]$_DFFE_PP_/CLK at 0.681, mean 0.6261; 67 of 503 port registers over
  fail slew/func/SS: 460 pins over; worst u_merge_c0/u_chan_out/cov_data[27]$_DFFE_PP_/D 0.8846 ns (at most 0.32)

The worst setup path is a falling-edge hop driven by one BUFx3 over a long
wire: 46.4 fF, 722 ps of slew and 238 ps of wire delay at the tile's pin,
where global route had estimated the path at -61.7 ps. The worst slew pins
are of the same kind, long routes into the channel registers. Both are what
the ECO stage repairs on extracted parasitics (slew with 20% to spare, then
setup and hold); it reroutes every signal net at the top and was not run.

``make checks-top`` on the routed database passes 6 of 6: SLVT 0.0%, LVT
41.0%, RVT 59.0% of 54,601 logic cells, utilization 5.9% outside the tiles,
the pin order, the tile abstract's pins, scan_enable (13,717 SE pins, 64
lock-up latches, 20 scan inputs) and the tiles within 14.3 ps of the
registers' mean (1,045.5 ps). The flow's own global-route report, which
takes a different register mean (the leads apart), read 41.4 ps.

Flat timing (run p19f)
----------------------

``scripts/flat_sta.sh`` with ``FLAT_RUNS=func/fast`` on eight threads: p19's
final netlist with the 16 tiles' netlists of run t16r and each level's FF
SPEF from its sign-off run (p19t and t16r), 14 minutes and about 30 GB.

::

  func   fast   worst setup slack: -20.9 ps worst hold slack: -25.4 ps

The worst hold endpoints are the top's own: the credit inputs into
``u_merge_c*/u_chan_out/credit_pin_q`` (-25.5 ps), ``u_link/link_in_q``
(-23.7 ps), a reset hop of channel 0 (-17.3 ps) and a scan hop in the
broadcast (-14.6 ps), as the top alone read them. None of the twelve hold
misses that the report lists ends inside a tile; the report lists ten paths
a group, so tile endpoints further down were not read. Setup at FF misses
on the one hop into ``u_tile_r3c0`` whose wire the route left on a BUFx3
(-20.9 ps). The sign-off SDC's false paths to the tiles' ``scan_in`` pins
name no endpoint in the flat netlist (STA warning 1551); there the SI
false path covers the tiles' first scan flops in their place. SS and shift
mode were not run.

The keys of p19's stages, synthesis to finish, were adopted at 7e86df1
(``scripts/top_flow.sh adopt``), whose flow differs from the runs' only in
comments and in the sign-off modes of the SDC, so that the ECO stage can
start from this build.

Pictures: ``runs/pictures/top_place_p19.png`` (placement),
``top_clock_p19.png`` (clock distribution after the tree),
``top_congestion_p19.png`` (global route) and ``top_final_p19.png`` (the
routed top).

What failed or was not checked
------------------------------

- The first placement diverged (above) and the first tree stage stopped in
  the hop check; both were run again after the fixes, and the figures above
  are of those second runs.
- The tree's repair left -132.8 ps (p18b: -37.8 ps) from the same
  placement figures; its worst paths are the broadcast's falling-edge
  stages, which run with 180 and 220 ps leads.
- The top's ECO stage, the Vt recovery, the whole sign-off (drc, lvs,
  equiv, rtl, gatesim, ir and the rest), the scan flush of the routed
  netlist and flat timing at SS and in shift mode were not run on p19.
- Timing-driven placement also diverged at the step bound of 1.03 with a
  145 um placeholder tile in place of the real views (a test of the keyed
  stages); the stage stopped there on GPL-0999 as meant. The bound is not
  a cure, only what made this netlist converge.
- Next, from p19's routed database: the ECO stage (slew with margin, setup
  and hold on extracted parasitics, every signal net routed again), which
  is aimed at the hops and the slew pins above; the tiles' clock aimed
  about 30 ps late at the tree for the shift that global routing brings;
  the channel registers' clock at TT and FF; the flags need a change of
  the pin order or of the decode, with a reason on record.
