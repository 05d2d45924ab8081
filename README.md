# Hunstanton-RAST

Hunstanton-RAST is the multi-projection rasterizer of a VR-capable GPU, built as
one hard macro on ASAP7 at 1.06 GHz (943 ps). Sixteen instances of the raster
tile `rast_tile` sit in a 4 x 4 array under the top `rast_top`. The top takes
triangles and in-band configuration on a 256-bit valid/ready bus, queues them,
broadcasts each triangle to the tiles that its view mask selects, and merges
the tiles' coverage into four 64-bit credit-based channels to pixel dispatch.
Each tile applies its lens-matched w' term, builds the three edges as exact
homogeneous cross products, descends from the view to 16x16 regions, and tests
one stamp of 8 samples a cycle.

![rast_tile signed off, run t16r](runs/pictures/tile_final_t16r.png)

The design is **not signed off**, and neither level is laid out from the
RTL on main. The RTL and the checks were repaired after the last layouts
(a reset of pixel dispatch no longer loses coverage words, a credit pulse at
the edge at which `cov_link_out` rises is ignored, the queue fills behind a
waiting BIND, the broadcast's falling-edge stage holds the beat once for
each pair of rows, and each coverage channel has its own link registers),
and the descent now keeps to each triangle's vertex window, which setup
forms by division, and queues six 64-pixel blocks: the tile sets up one
triangle every 8 cycles wherever a one-region triangle lies and tests 1000
stamps per 1,000 cycles behind every filler the benches send (function
sign-off f14). Both levels have to be laid out again and signed off on that
RTL; `make signoff` does it from a clean checkout.

Run t19 laid out the tile of e44c925 to a routed, DRC-clean database (setup
-43.2 ps at SS, hold +3.7 ps at FF). Its ECO with useful skew
(`flow/tile/eco_clock_lead.tcl`: launch registers led up the clock tree,
capture registers lagged by buffer chains) took the repair's worst slack
from -36.7 to -14.0 ps; the lanes of setup's vertex window still failed
from the stall handshake (runs/t19_tile_window.rst). Main's setup now
selects the lanes' operands without it (2f25ecc), so t19 is not main's
tile; run t20 lays out main's tile. The top of main was placed, clocked and
globally routed once on t19's routed views (run p21, runs/p21_top_route.rst);
the top was also run with the tile's placeholder abstract (runs tp1 to tp3),
which found one RTL path and three flow failures, all repaired.

The last layouts are of the RTL before the repairs (1144792 and earlier):

| Level | Run | Commit | State |
| --- | --- | --- | --- |
| rast_tile | t16r | a693bf3 | SIGNOFF PASS: setup +6.1 ps at SS, hold +6.1 ps at FF, 26 applicable checks, its own checks and the scan flush (runs/t16_tile_closure.rst) |
| rast_top | p20e11t | a90d391 | routed with no violation after three ECO rounds; setup -24.8 ps at SS on 8 endpoints (TNS -0.08 ns), hold -8.3 ps at FF on cov_link_in, 31 slew pins (runs/p20e9_top_eco.rst) |

The top's hops from the one beat register at the middle crossing into rows 0
and 3 were its main setup misses there (783 of 798 failing endpoints in run
p20e7t before the ECO rounds' useful skew). The repaired floorplan places a
beat copy at the crossing between each pair of rows, and the layout check
`hop_reach` measures the hops against one tile side and a channel each way
(164.7 um). On global placements with the tile's placeholder it fails 1,791
of 3,600 tile inputs at up to 329.5 um with the earlier floorplan (run hr1)
and passes with the repaired one, worst 159.7 um (run hr5).

## Targets and results

Figures name the run that made them (runs/runs.rst, where each run's commit
is given). This page describes main as of f690309 (later commits: run records and this page). The layout figures
(runs t16 to t16r and p15 to p20e11t) are of the RTL before the repairs.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 in every window: grid scales 1, 2 and 4 behind row fillers, scale 4 behind anti-diagonal fillers (996 to 998 there with a four-entry region queue, f13's RTL) and behind sloped fillers through block corners | f14 (tile and top benches) | met |
| tile setup interval | <= 8 cycles | 8 for every stream of one-region triangles: random regions, region (0, 0), across and beside the corners of 64 and 128-pixel blocks (9 or 10 before the vertex window, f13's RTL) | f14 (tile and top benches) | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | f13 | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | f13 | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile outline | die <= 21,000 um2 | 20,944 um2 (144.72 um square, core 143.10 um) | t16 | met |
| top outline | die <= 521,500 um2; 1.3:1, channels <= 10 um | 520,372 um2 (633.15 x 821.88 um), channels 9.984 um, north 9.960 um | p15 | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized, buffers and ties aside) | 96,308 synthesized, 89,205 buffers and ties aside (`signoff run --only size` on the netlist of 2f25ecc: pass); e44c925 89,139 (t19); t18's RTL 84,598; before the repairs 87,122 (t16) | t20, t19, t18, t16 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 44,325 placed, taps apart | p15 | open against the plan |
| setup slack at SS, tile | >= 0 | +6.1 ps at sign-off (t16e: -8.9 ps on 3 endpoints, t16: -13.2 ps on 61) | t16r | met |
| hold slack, tile | >= 0 | +6.1 ps at FF, +28.7 ps at SS, both modes, at sign-off (t16: +3.4 ps) | t16r | met |
| setup slack at SS, top | >= 0 | RTL before the repairs: -24.8 ps after the third ECO round on 8 endpoints (TNS -0.08 ns); TT and shift pass (p20e10t: -107.4 ps on 79; p20e7t: -111.1 ps on 798) | p20e11t | open |
| hold at FF, top | >= 0 | RTL before the repairs: -8.3 ps after the third ECO round on 1 endpoint (cov_link_in) (p20e10t: -9.5 ps on 5) | p20e11t | open |
| top register clock spread | 60 ps aimed, port registers <= 47 ps, tiles <= 25 ps | port registers pass at sign-off (clocks); the broadcast's falling stage 19 to 80 ps early on purpose (useful skew); tiles within 36.7 ps of the registers' mean (checks-top, limit 47.2 ps) | p20e10t, p20e10 | met at sign-off (the tiles' aim of 25 ps not met) |
| falling-edge hop into the tiles (DR-10) | margin > 0; at most one tile side of wire (the tile's input budget) | repaired floorplan: every tile input within one tile side and a channel each way, worst 159.7 um (hr5; 37 beyond, worst 180.5 um, before the beat copies' own fences, hr4); earlier floorplan: 1,791 of 3,600 tile inputs beyond reach, worst 329.5 um (hr1), and on its routed top setup -12.7 ps at SS on 2 hops after the third ECO round's useful skew (p20e7t before the skew: -111.1 ps on 783); hold of every bit in flat timing not run on p20 | hr1, hr4, hr5, p20e11t | open: no layout of the repaired RTL |
| clock pin slew at TT, top | <= 60 ps | 49.3 ps at sign-off | p20et | met |
| top routing | no overflow, no violation | 0 overflow at global route (p20g); 0 violations after the ECO rounds' detailed routes (p20e7, p20e10, with the tracks beside the tiles taken); sign-off routing passed on p20e (0 opens, shorts or violations on 56,228 nets), not run on p20e7 or p20e10 | p20g, p20e10, p20en | met at the router; sign-off routing not run on p20e10 |
| static IR drop | <= 3% a rail, summed | tile 0.21% (t16r); top after the ECO 1.28% VDD, 1.38% VSS at sign-off with the tiles' power (p19en 1.04%, 0.88%; p17n VSS 3.73%); summed at global route 1.51% VDD, 1.58% VSS | t16r, p20en, p20g | met |
| SLVT share | <= 28% | 15.8% tile after recovery (19.3% before); 0% top after the second ECO round and the Vt stage (the top loads no SLVT cells) | t16r, p20e10, p20v10 | met |
| RVT share | >= 30% | 32.0% tile after recovery (18.4% before; leakage at TT -15.2%); 61.0% top after the second ECO round, 60.5% after its Vt stage | t16r, p20e10, p20v10 | met |

## What is closed

- Repairs to the RTL, each with a bench case that failed before it and
  passes after it (commit messages give both outputs), with the function
  sign-off passing at both levels on the result (run f11; run f13 on
  9decfda, with the link copies and the survivor cases; run f14 on the
  descent's repairs, see below):

  | Repair | Case | Commits |
  | --- | --- | --- |
  | a reset of pixel dispatch in mid-traffic loses no coverage word: merge stage 0 sends nothing while the link is down and keeps the word that the channel register dropped | top bench run `link` (dispatch_reset_mid_traffic, dispatch_reset_pairs) | c1949f4 |
  | a credit pulse sampled at the edge at which `cov_link_out` rises is ignored: `link_up` takes `cov_link_out` as it stood at that edge | top bench run `link` (link_rise_pulse), unit case link_rise_pulse | b4457e5 |
  | the queue takes three packets behind a waiting BIND, and each triangle selects its tiles at the head from the binding of that cycle | top bench run `bind_queue`, unit case bind_queue | 4334adf, 44d0e14 |
  | the descent looks ahead and offers a triangle's edge set to the stamp tester from registers of its own: 1000 stamps per 1,000 cycles at grid scales 1, 2 and 4 behind row fillers | tile bench windows at scales 2 and 4, top bench run `interval`, walk unit cases | 9b84a1a, 5169b76, 571aa7a |
  | the descent keeps to the triangle's vertex window, which setup forms with six division lanes (a quotient bit a cycle): a one-region triangle needs one node test a level, and every stream gives a setup interval of 8 | tile bench streams `setup_interval_corner`, `_spread0`, `_spread1`, `_blocks0`, `_blocks1`; top bench run `interval`, ten streams | 6c9fd6a, 9c13f09, e44c925 |
  | the region queue holds six 64-pixel blocks, enough for a triangle change behind blocks of one region: 1000 behind anti-diagonal fillers | tile bench windows `stamp_rate_anti*`, top bench `workload` windows on three anti-diagonals | 9154b64 |
  | the falling-edge stage holds the beat once for each pair of rows, each copy in a fence at the crossing between its rows by the tiles' corners, and each tile's credit register in a fence at its crossing's east end | layout check `hop_reach` on global placements with the tile's placeholder: fails on the earlier floorplan (hr1), passes on the repaired one (hr5) | da1d973, 8735a4b, def49c6 |

- Each coverage channel has its own pair of link registers (a6959a2), kept
  apart in synthesis. Reason: at the placement of the repaired top with the
  tile's placeholder (run tp1) the ten worst paths ran from the one pair at
  the link pins to column 0's stage 0, whose send decision `link_up` now
  stops (-85.0 ps, 15 to 18 gates); with the copies no link path is among
  the worst (run tp3, runs/tp1_top_placeholder.rst).
- Top flow repairs found by the placeholder runs: the clock step's
  legalization no longer stops on fence members that stand outside their
  fence (22ddebe, DPL-0017 in tp1), timing-driven placement holds a net on
  which its rebuffering stops (RSZ-2008 in tp3), and the scan chain check
  follows buffers that repair puts on a chain's pin wire (a394a4f).
- Better cases for the function sign-off's survivors (run f12): the tile
  bench catches tile mutants 2, 14 and 92 (the stamp-rate windows take one
  cycle per stamp that the model tests, negative extents inside a 512-pixel
  block, `in_ready` with one beat in the input FIFO), and the top bench's
  `config` run catches top mutant 107 (an extent write that reaches setup
  while the previous descent waits). Two survivors are proved to change no
  output (`make formal`, in CI, each proof with a self-test that must fail):
  tile 10 in the region queue and top 109 in the descent's accept cycle.
  With six queue entries tile 10's change shows, the tile bench catches it,
  and its proof is removed (9154b64).
- Function sign-off f16 on 2f25ecc (the lanes' operand select): design,
  bench, coverage and mutants pass at both levels (tile 30 of 30 and 20 of
  20; top 29 of 30 and 18 of 20, survivors 22, 101 and 108 as in f15).
- Function sign-off f14 on the descent's repairs: tile 30 of 30 and 20 of
  20 at f70bf9a (the tile bench's sloped fillers through the max corners of
  512-pixel blocks catch mutant 2, which the vertex window had left
  unseen), lines 99.87%, branches 99.50%; top 29 of 30 and 18 of 20 at
  be691dc (run f15), lines 99.74%, branches 98.59%. The top bench's case
  `queue_shift_edge_tie` catches top 16 (an entry's edge-2 bit lost between
  slots 4 and 3 of a region queue), and a proof in `make formal`, with its
  self-test, shows that top 108 (setup's `window_live` loaded in every
  cycle) changes no output. The vertex window removes no word (model test
  over 300 random triangles, 30 or more of them pruned), and a review of
  the window,
  the larger queue and the descent's decisions found the window
  conservative in every case it tried and the RTL's division equal to the
  model's; its findings are in doc/design_review.rst.
- The descent's ready and next-root decisions no longer wait for the
  cycle's corner tests (6486905, reason: run t18's placement, -62.0 ps on
  the path from the corner test through the queue's full decision into
  `root_slot`).
- Flat timing (`scripts/flat_sta.sh`) fails on a negative worst setup or
  hold slack of any mode and corner that it runs, and on a session that
  gives no slack; its self-test (`make flat-selftest`, in CI) sees it pass
  once and fail three times (setup, hold, a missing tile SPEF).
- The Vt mix check fails below 30% RVT on a final layout and only reports
  the floor on a database from before leakage recovery; its self-test
  (`make vt-floor-selftest`, in CI on the tile's global placement) sees it
  fail with every RVT cell made LVT.
- Layout check `hop_reach` (`make checks-top`): every tile input that a
  register launches must lie within one tile side and a channel each way of
  it (164.7 um). It fails on the earlier floorplan (run hr1: 1,791 of 3,600
  inputs, worst 329.5 um) and passes on the repaired one (run hr5: worst
  159.7 um, runs/hr1_hop_reach.rst).
- Of the RTL before the repairs, rast_tile: SIGNOFF PASS on its recovered
  layout (run t16r, a693bf3), with
  its own checks (Vt mix, utilization, pins, clock tree) and the scan flush
  passing on it; its views at SS, TT and FF written from that layout.
- rast_top routed in detail with no violation (run p17r); on it lvs, equiv,
  rtl, gatesim, structure, power, grid, placement, parasitics, corners, sdc,
  exceptions and routing pass at sign-off (run p17n), and crossings and
  constrained with the SDC of 0b27d2b (run p17s). The project's checks on it
  (`make checks-top`) pass 5 of 5: SLVT 0.0% and RVT 57.5%, the pin order,
  the tile abstract's pins, and the tiles within 28.7 ps of the registers'
  mean clock arrival.
- rast_top routed again with the port registers at their pins, the link
  registers free, the clock forks kept and hold repaired at global route
  (run p19r: 0 overflow, 0 violations, 1 h 6 min on twelve threads); on it
  sign-off's corners, parasitics, sdc, exceptions and constrained pass (run
  p19t), and the project's checks pass 6 of 6 (SLVT 0.0%, RVT 59.0%,
  utilization 5.9% outside the tiles, pin order, tile pins, scan enable,
  tiles within 14.3 ps of the registers' mean).
- rast_top after its ECO stage (run p19e: slew, setup and hold repaired on
  the extraction, every signal net routed again to 0 violations in 1 h
  15 min): a sign-off without drc passes 16 checks, lvs, routing, equiv,
  rtl and gatesim among them, and its static drop is 1.04% VDD and 0.88% VSS
  (run p19en); crossings passes with the scan inputs listed (run p19ec). The
  project's checks pass 6 of 6 on it (SLVT 0.0%, RVT 57.4%).
- rast_top p20 after its ECO (run p20e, runs/p20e_top_eco.rst): a sign-off
  without drc passes 18 checks (run p20en), lvs with the recovered tile,
  routing, equiv, rtl, gatesim, ir (1.28% VDD, 1.38% VSS), clocks (port
  registers within 45.7, 21.8 and 24.9 ps of the mean at SS, TT and FF;
  clock pin slew 49.3 ps) and levels with the tile's own run among them;
  shift-mode setup passes (+10.8 ps). The project's checks pass 6 of 6
  (SLVT 0.0%, RVT 57.6%), and the scan flush passes on its final netlist
  with the sixteen tiles (run sf2: 20 chains, each shift delay equal to its
  length).
- The cause of the top's crossing drop (run g1): the rail of the last row
  below each tile had no M2-M5 stacks across its crossing; the tile grid's
  halo above and below a tile is now one row shorter (f9fed2c), and the next
  top's summed drop at global route is 1.51% VDD and 1.58% VSS (run p20g).
- The ingress's packet class is decoded in two halves at their own pins
  (939c97d, reason: run p19t); the top's function sign-off passes on it
  (run f9: bench, coverage, mutants 27 of 30 and 16 of 20), with the unit
  bench, the latency test and the four-state reset check.
- Routed timing sessions (ECO, views, recovery, final report) read the SDC
  and SPEF twice, so that the top's reset bound takes the wires' arrivals:
  the ECO's session then equals sign-off's worst paths on p19.
- Both levels' flow stages are keyed by their inputs' content, and the top's
  placement stops when the placer diverges and reverts (GPL-0999).
- The scan enable check passes on the signed-off tile and the routed top
  (run se1, b829457): every scan flop's SE comes from `scan_en` through
  buffers only (11,690 in the tile, 13,717 and the 16 tiles' `scan_en` at
  the top), and the scan_in ports and the 64 lock-up latches reach only SI
  pins, latches and tile scan_in pins. It is the proof of the setup false
  paths that the top's SDC declares on the scan paths in function mode
  (bdc7637); on p17's routed top they took function setup from -844.4 to
  -143.2 ps and the port registers over the skew limit from 25 to 2 (run
  p17x).
- Specification, plan, design-review table and integration notes (doc/).
- Bit-exact reference model with 56 unit tests; vector generators whose output
  CI compares with the committed vectors.
- Full RTL of both levels at full size. Function sign-off passes at both levels
  at 7b3d79e (run f7, a clean clone): tile mutants 28 of 30 and 19 of 20, top
  26 of 30 and 16 of 20, coverage over 98% of branches at both; the top
  again at 41ea1f3 with the enables registered at the crossings (run f8:
  27 of 30 and 16 of 20).
- The tile's rtl check: the output stage stores only the coverage word's live
  bits (12cdf5b), and the check on the synthesized netlist proves every point
  (run t16s); the cause is in runs/r1_rtl_check.rst.
- The top's rtl and equiv on its synthesized netlist and stitched floorplan:
  the tile scan chains and their 64 lock-up latches are in the top's RTL, and
  the top's synthesis keeps the RTL's register names and state codes (runs r1e,
  r1f).
- Tile flow: outline pinned at RTL freeze; gated clock branches delayed to the
  free registers' arrival after the tree; repair of slew, capacitance and timing
  on global-route parasitics before the detailed route; an ECO stage that keeps
  Vt swaps in place and reports what it added and moved; views from the final
  variant.
- Top flow: a clock trunk drawn from the outline with local trees at the
  leaves (run p13); channel hops moved over the tiles, an M6 strap pair on
  every crossing and M6 at 10.8 um (run p14b); the summed IR drop script
  (`make top-ir`).
- Top clock leads for the broadcast's last stages and the tile chains' first
  lock-up latches (TOP_CLOCK_LEADS), and the project's clock check reading
  the tree as the flow estimates it (run p16b). The tile clock enables are
  registered at their gates' crossings (41ea1f3), which took the enable
  paths from -103.2 and -46.7 ps to +14.9 and +130.4 ps at global route
  (runs p16bg, p17g).
- The top ECO's detailed route at the tiles' edges: obstructions over the
  M3 tracks within 32 nm of each tile's west and east edges, made before
  the router loads its design, took run p20e7's route to no violation
  (runs p20e2 to p20e4 had ended on 7 to 12).
- Useful skew at the broadcast's falling stage in the top's second ECO
  round (flow/top/bcast_skew.tcl): 93 delay-matching buffers bypassed above
  its leaf leads took the failing setup endpoints from 798 to 79 and the
  hops among them from 783 to 47 (runs p20e7t, p20e10t). On that layout
  (p20e10) the project's checks pass 6 of 6 (SLVT 0.0%, RVT 61.0%, tiles
  within 36.7 ps of the registers' mean) and the scan flush and its
  self-test pass (5 and 17 cases).
- The Vt stage slows the cells of hold misses' paths one flavour where no
  endpoint's setup falls below zero (run p20v7: worst FF hold -7.2 to
  -5.0 ps).
- Leakage recovery as a flow stage after the ECO at both levels (variant
  rec), with the leakage and Vt page (doc/leakage.rst) written by a
  committed script; hand-off views (`make handoff`) with a reading check of
  each view; ECO stages at both levels.
- Style: flow scripts, constraints, scripts and the Makefile carry no file
  headers and short comments; their code lines are unchanged (compared with
  comments and blank lines stripped), and sign-off's sdc, exceptions,
  constrained and crossings pass with the new SDCs at both levels on t16r
  and p17.
- Own checks, each seen to fail on a bad input: scan flush, four-state reset
  check, layout checks (Vt mix, utilization, pins, scan enable, clock tree),
  the summed IR drop, the leakage recovery's refusal, flat timing.
- CI in four groups side by side (the tile flow through global placement with
  its early sign-off, scan flush, floorplan checks and the Vt floor's
  self-test; function sign-off; the top's synthesis and early sign-off;
  model, lint, units, four-state check, flat timing's self-test and the
  proofs): rehearsals of `.ci/run` on clean clones of 811ed73 and edddf7c
  with an empty HOME passed in 47 min 18 s and 46 min 28 s, with the
  machine shared with the tile's tree and global route (18 min 5 s on 7d3cee9 with
  the machine to itself). On 7cb338e a rehearsal (empty HOME, at nice 5
  beside a tile ECO route, which the out-of-memory handler then killed, a
  tile placement and the top's function sign-off) printed every group's output with no failure and no make error
  in about 44 min; its exit status was not captured.

## What is open

Each failing sign-off item stands in signoff/pending.

- Layouts of the repaired RTL: neither level is laid out from main's RTL,
  so neither is signed off. Run t19 (e44c925, runs/t19_tile_window.rst)
  routed the tile with no DRC or antenna violation: setup -43.2 ps at SS
  (TNS -3.12 ns), hold +3.7 ps at FF, 71.7% of the core, Vt mix RVT 18.8%,
  LVT 62.4%, SLVT 18.8% before recovery. Its ECO's repair alone ended at
  -36.7 ps (round e1); with the clock lead and lag ahead of the repair
  (round e6, a32836c) at -14.0 ps, 65 endpoints under the 5 ps margin,
  worst in the lanes of setup's vertex window, whose operands then waited
  for the stall handshake. e6's detailed route was killed by the machine's
  out-of-memory handler 17 min in (28.5 GB, first iteration half done), with
  the CI rehearsal below sharing the memory; it has no figures. Main's setup selects the lanes' operands
  without the handshake (2f25ecc: 96,308 cells synthesized, 89,205 buffers
  and ties aside, size check passed); run t20 lays out that tile and had
  finished synthesis at this page's commit.
- Top on t19's routed views (run p21, runs/p21_top_route.rst, RTL of
  main's top): placement -60.4 ps on the broadcast's hops from stage 1 into
  the falling stage (ideal clocks); after the tree -5.9 ps and hold -84.2
  ps at FF, which the tree stage's hold repair left (no buffer inserted at
  `u_ingress/g_decode[0].is_triangle`); the global route overflows by 616
  at the three channel intersections of the middle row crossing, with
  -373.1 ps from the broadcast's stage 0 into stage 1 before the stage's
  repair, which made no progress in 89 minutes on the congested route and
  was stopped. The cause was the repeaters of the broadcast's hops, which
  placement repair puts in the column channels: since 4094bfe the global
  route stage moves them to the crossings, and run tp4 with the
  placeholder routed with no overflow (546 on a scratch route of its
  placement before, runs/tp4_top_crossing.rst). There stage 1's hops into
  the beat copies missed by up to 416.1 ps before the stage's repair, which
  was too slow to finish and was stopped; the top on the real tile's views
  has not been routed with the change. The leads of `TOP_CLOCK_LEADS` are
  still to be reviewed on these views.
  `make signoff` takes both levels from a clean checkout to sign-off, the
  project's checks and flat timing.
- The hops into the tiles are measured only on global placements with the
  tile's placeholder abstract (runs hr1 to hr5), not on the real tile's
  abstract, after repair or on a routed top, and their timing is not run.
- Tile: the tree's subtrees spread the tile's registers over 88.5 ps after
  the gate balance (75.6 ps clock skew at sign-off, t16r). A balance of
  every leaf buffer on t19's tree, tried in a scratch session, made setup
  worse (-153.3 ps against -116.6 ps before repair), since the early leaves
  served as useful skew (runs/t19_tile_window.rst); the flow builds the tree
  as before. A whole rebuild of the
  tile from a clean checkout (`make signoff`) has not been run on this commit;
  since t16r the ECO script has changed (pin access and the fanout nets'
  wires destroyed ahead of its global route, which allows congestion) and
  routed sessions read the SDC and SPEF twice, so a rebuild redoes the
  tile's ECO, views and recovery with them.
- Top timing of the RTL before the repairs, after the third ECO round (run
  p20e11t, runs/p20e9_top_eco.rst): setup -24.8 ps at SS on 8 endpoints (TNS
  -0.08 ns): the row-3 valid bit of column 0 into the falling stage, three
  paths from the queue into column 3's first stage, two hops and two paths
  into the falling stage; hold -8.3 ps at FF on cov_link_in; 31 slew pins at
  SS. Each round routes every signal net again, and long nets came out up
  to 92 ps off the repair's estimate in the second round. The fourth round
  (`scripts/top_flow.sh eco4`) keeps the wires of unchanged nets
  (ECO_KEEP_WIRES, tried up to its detailed route); it is not run. Then the
  Vt stage, the whole sign-off, flat timing and drc on the result.
- Sign-off's port paths count the reference register's clock latency early
  for hold and late for setup with no common-path credit (a small OpenSTA
  case gives a register-to-register path 2.9 ps of CRPR and the same clock
  pins through `-reference_pin` none), so each input register's window is
  about 10% of the clock latency narrower than the tree makes it. The design
  has to meet it, and it is not listed as a tool fault.
- Flat timing of p19 with the tiles at FF in function mode (run p19f):
  setup -20.9 ps on the same hop, hold -25.4 ps on the top's credit, link,
  reset and scan paths; none of the listed hold misses is inside a tile.
  Flat timing now fails on such slack. It is not run on p20 or on the
  repaired RTL, so the hold of every top-to-tile bit (DR-10) is not shown.
- The top's leakage recovery and the hand-off views of a routed top wait
  for a top that closes. The scan flush passes on the routed top after its
  ECO (runs sf1 on p19e, sf2 on p20e).
- Hand-off views: `make handoff` writes them from the final layouts and reads
  each one as its user would (doc/integration.rst). On a copy of p16bg's
  global route (runs h1 and h2, estimated wires) the port timing of the
  top's models misses at SS, the coverage outputs by up to 113.1 ps and
  `scan_in[16]` in shift by 25.0 ps. The views of the routed top are not
  made.
- Tests: the top unit bench has no mid-traffic dispatch-reset case (its
  pixel dispatch model takes no word at an edge with `cov_link_in` low, so
  it would first need the bench's rule of the first two edges). Survivors left
  without a case (runs/runs.rst, runs f12 and f13): top 22 (read, not
  proved: a sign of B = 0 read wrongly changes no sum) and top 101 (f12's
  100, `descent_idle` inverted: moves one word and `in_ready` by a cycle
  and changes no word), both again in f14's and f15's draws.
- `make signoff` takes the top through the first ECO round only. The
  second to fourth rounds (`scripts/top_flow.sh eco2` to `eco4`) and the
  falling stage's useful skew (`flow/top/bcast_skew.tcl`) were made for the
  earlier floorplan, whose hops into rows 0 and 3 were up to two tile
  pitches long. They stay in the tree, outside `make signoff` and CI, and
  were run at a90d391 (eco2, eco3); eco4 (8d0546a) was not run.
- Size: the tile is about three times, the top about twice, the plan's count
  (doc/plan.rst, section Sizing).
- Descent figures outside the benches' definitions, found by probes and the
  third review: fillers along very short anti-diagonals (5 regions, 10
  stamps each, U + V = 132 half pixels) give 997 stamps per 1,000 cycles,
  the same loss as before the six-entry queue, since such a filler can't
  fill the queue ahead of the marker; and a triangle that covers one region
  but has vertices in the regions beside a 64-pixel block corner has a
  window of 2 x 2 regions and takes 9 cycles a triangle (walk unit bench,
  review row R3-1). The figures are bounds at 8 samples, the size built
  (interface specification, Latency and throughput); at 32 samples the
  sign-off benches don't measure them.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog (for the scan self-test and the four-state reset
check), SymbiYosys with ABC (for the descent and setup proofs), Python 3 with pytest,
and ImageMagick for the run pictures.

## Test command

```
make test
```

It runs four groups side by side, each on cores of its own, and prints each
group's output when it ends: the function sign-off of both levels (`signoff
run --only lock,design,bench,coverage,mutants`); the tile flow through global
placement with `signoff run --early`, the scan flush test, the floorplan
checks and the Vt floor's self-test on it; the top's synthesis and `signoff
run --early` on its netlist; and the model tests, vector check, lint, unit
benches, latency test, four-state reset check, flat timing's self-test and
the descent and setup proofs (`make formal`).
`.ci/run` calls it.

`make signoff` rebuilds every level from a clean checkout to its sign-off and
runs the project's own checks, outside CI. From the recorded stage times it
takes about 13 hours: the tile about 5 h 10 min to its signed-off layout
(route 64 min, ECO 90 min, the Vt stage 25 min, sign-off 27 min; runs t16,
t16e, t16r) and the top about 7 h 30 min (p17: 4 h 10 min to its GDS, the
detailed route 1 h 41 min on eight threads; its ECO, which routes every
signal net again, 2 h 3 min on twelve threads in run p19e; its recovery is
estimated). A stopped run resumes
at the stage where it stopped: the stages of both levels are keyed by their
inputs' content, not by file dates, and `adopt` keeps the keys of a build
folder copied from a run of the same sources.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog: common/, tile/, top/ |
| model/ | reference model and vector generators |
| tb/, tests/ | sign-off benches; unit benches, latency test, scan flush test (tests/scan/), four-state reset check (tests/xcheck/), descent and setup proofs (tests/formal/), generated vectors in tests/cases/ |
| constraints/ | SDC of each level, modes func and shift |
| flow/ | flow settings and hook scripts: common/, tile/, top/ |
| scripts/ | flow entry points, the pin-order script, flat timing, layout checks (scripts/checks/) |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table, run records, pictures |
