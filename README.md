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

![rast_tile of main placed, run t21](runs/pictures/tile_place_t21.png)

## State

The design is **not signed off**. Main's RTL holds the repairs listed under
What is closed. Its tile is laid out again (t24) from synthesis that keeps
the RTL's register names, with the ECO's slew repair on its own routes;
its top has no finished layout. The last signed-off tile and the last
finished top are of the RTL of 1144792, before those repairs:

| Level | Run | Commit | State |
| --- | --- | --- | --- |
| rast_tile | t16r | a693bf3 | SIGNOFF PASS: setup +6.1 ps at SS, hold +6.1 ps at FF (runs/t16_tile_closure.rst) |
| rast_top | p20e11t | a90d391 | routed with no violation, not signed off: setup -24.8 ps at SS on 8 endpoints, hold -8.3 ps at FF on `cov_link_in`, 31 slew pins (runs/p20e9_top_eco.rst) |

Layouts of main, and how far they got at this page's commit:

| Level | Run | RTL | Reached | Result |
| --- | --- | --- | --- | --- |
| rast_tile | t24 | 3d067ae (main's), flow of 180d833 | ECO (Vt stage started at this page's commit) | routed with 0 violations at -42.3 ps at SS and +5.0 ps hold at FF; ECO estimate -18.5 ps and +2.2 ps before its route, which ended with 0 violations; on the ECO's own routes no pin was over 320 ps (worst 316.1 ps); its slew round repaired the 6 nets over 256 ps and routed them again, worst then 255.3 ps. After the ECO, extracted: -35.8 ps at SS (TNS -0.80 ns) and hold -12.7 ps at FF, not traced. Vt stage, views and sign-off not finished (runs/t24_tile_main.rst) |
| rast_tile | t23 | 3d067ae, flow of 60be44a | sign-off (variant rec) | SIGNOFF FAIL: 22 checks pass, slack (+0.4 ps at SS, +2.8 ps at FF) among them; electrical (18 scan enable pins over 320 ps at SS, 36 at FF) and rtl (2,318 register next states) fail, both traced and mended in the flow since (runs/t23_tile_main.rst) |
| rast_top | tq1 | 2a78ff2 (main's), on t23's views | global route | 0 overflow; -101.8 ps at SS after the repair on the routes (`rst_n` into `u_rst`), hold -37.0 ps at FF at `u_ingress/pin_config_q`; `hop_reach` fails on its placement, 9 of 3,600 inputs beyond 164.7 um, worst 175.8 um (runs/tq1_top_t23_views.rst) |
| rast_top | tp5 | 526db82 (main's), tile placeholder, flow of 006fbf6 | global route | 0 overflow; -204.0 ps at SS after the repair on the routes; hold -50.8 ps at FF (runs/tp5_top_hops.rst) |

The top's layout of record waits for the views of a signed-off tile of
main. `make signoff` takes both levels from a clean checkout to sign-off,
the project's checks and flat timing.

## Targets and results

Figures name the run that made them; runs/runs.rst gives each run's commit.
Figures of runs t16 to t16r and p15 to p20e11t are of the RTL before the
repairs.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 in every window of both benches: grid scales 1, 2 and 4 behind row fillers, scale 4 behind anti-diagonal and sloped fillers | f18 | met |
| tile setup interval | <= 8 cycles | 8 in every stream of both benches: 256 cycles a 32-triangle window, each stream's last 8 triangles repeating its first 8 (interface specification, Bench figures) | f18 | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | f18 | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | f18 | met |
| acceptance to first region test | <= 36 cycles | 33 (4 cases) | tests/latency | met |
| tile outline | die <= 21,000 um2 | 20,944 um2 (144.72 um square, core 143.10 um) | t16 | met |
| top outline | die <= 521,500 um2; 1.3:1, channels <= 10 um | 520,372 um2 (633.15 x 821.88 um), channels 9.984 um, north 9.960 um | p15 | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized, buffers and ties aside) | 96,576 synthesized, 89,516 buffers and ties aside (`signoff run --only size`: pass) | t21 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 44,325 placed, taps apart | p15 | open against the plan |
| setup slack at SS, tile | >= 0 | main's RTL: +0.4 ps at sign-off after the Vt stage (-18.7 ps after the ECO, -41.7 ps before it) | t23 | met |
| hold slack, tile | >= 0 | main's RTL: +2.8 ps at FF at sign-off | t23 | met |
| setup slack at SS, top | >= 0 | no layout of main's top with a real tile; before the repairs -24.8 ps on 8 endpoints after the third ECO round | p20e11t | open |
| hold at FF, top | >= 0 | no layout of main's top with a real tile; before the repairs -8.3 ps on `cov_link_in` | p20e11t | open |
| falling-edge hop into the tiles (DR-10) | margin > 0; at most one tile side and a channel each way of wire (164.7 um, the tile's input budget) | on t23's views 9 of 3,600 tile inputs beyond reach at placement, worst 175.8 um, margin +188.3 ps at global route; every input within reach on tp4's placement with the placeholder, worst 160.7 um; 1,791 of 3,600 beyond it, worst 329.5 um, on the earlier floorplan | tq1, tp4, hr1 | open |
| top routing | no overflow, no violation | 0 at global route with the placeholder (tp2 597; p21 616 on t19's views, before the repeater move); before the repairs 0 overflow and 0 violations after the ECO rounds (p20g, p20e10) | tp4, p21, p20g | open |
| static IR drop | <= 3% a rail, summed | before the repairs: tile 0.21%, top 1.28% VDD and 1.38% VSS at sign-off | t16r, p20en | met on the last layouts |
| SLVT share | <= 28% | main's tile 15.8%; before the repairs 0% top | t23, p20e10 | met on the last layouts |
| RVT share | >= 30% | main's tile 32.0%; before the repairs 61.0% top | t23, p20e10 | met on the last layouts |

## What is closed

- Repairs to the RTL since the last layouts, each with a case that failed
  before it:

  | Repair | Case | Commits |
  | --- | --- | --- |
  | a reset of pixel dispatch in mid-traffic loses no coverage word: merge stage 0 sends nothing while the link is down and keeps the word that the channel register dropped | top bench run `link` (dispatch_reset_mid_traffic, dispatch_reset_pairs) | c1949f4 |
  | a credit pulse sampled at the edge at which `cov_link_out` rises is ignored | top bench run `link` (link_rise_pulse), unit case link_rise_pulse | b4457e5 |
  | the queue takes three packets behind a waiting BIND, and each triangle selects its tiles at the head from the binding of that cycle | top bench run `bind_queue`, unit case bind_queue | 4334adf, 44d0e14 |
  | a tile tests one stamp a cycle at every grid scale: the descent looks ahead, offers the edge set from registers of its own, keeps to the vertex window and queues six 64-pixel blocks | tile bench windows at scales 2 and 4 and `stamp_rate_anti*`, top bench runs `interval` and `workload` | 9b84a1a, 5169b76, 571aa7a, 6c9fd6a, 9c13f09, e44c925, 9154b64 |
  | a block whose part of the extent within the vertex window is one region of the other half is dropped, so that a one-region triangle straddling a block corner needs one node test a level where the corner's boundaries lie at one level (interface specification, Descent test) | tile bench stream `setup_interval_straddle`, top bench run `interval`, streams `straddle_0` to `_3` | d07c174, 88c5422 |
  | the falling-edge stage holds the beat once for each pair of rows, each copy by the tiles' corners at its crossing, and each tile's credit register at its crossing's east end | layout check `hop_reach`: fails on the earlier floorplan (hr1) | da1d973, 8735a4b, def49c6 |
  | each coverage channel has its own pair of link registers | top placement tp1 against tp3 | a6959a2 |

- Setup's vertex window lanes take their operand select from a register of
  each lane's own (ea9b9f0, 3d067ae; reason: run t21's first placement,
  -67.8 ps on `lane_rest` from the phase register).
- Function sign-off f18 on 7429daf (main's RTL, the interval streams
  repeating their first 8 triangles): the tile passes design, bench,
  coverage (lines 99.87%, branches 99.53%) and mutants (30 of 30, 20 of
  20), the top bench (15 of 15), coverage (lines 99.75%, branches 98.65%)
  and mutants (29 of 30, 17 of 20).
- Where a straddled block corner's x and y boundaries lie at different
  levels (for example regions (32, 8) or (88, 36)), the block on the near
  side of the coarse boundary holds one window region of the tile's half
  that the triangle doesn't reach, and its node test finds nothing. That
  triangle's first word then comes a cycle later in its setup slot (two
  where the levels are two apart), and the setup interval stays 8 (f18).
- Own checks, each seen to fail on a bad input: the scan flush, the
  four-state reset check, the layout checks (Vt mix, utilization, pins,
  scan enable, clock tree, `hop_reach`), the summed IR drop, the leakage
  recovery's refusal and flat timing. RTL simulation checks of the descent
  and setup (the corner rule's dropped blocks hold no region of the tile's
  half, each lane's select equals phase 6 of the front stage) fail the tile
  bench when the logic they check is broken.
- Two bench survivors are proved to change no output (`make formal`, each
  proof with a self-test that must fail): top 109 in the descent's accept
  cycle and top 108 in setup's `window_live` load.
- Flows of both levels by stage, keyed by their inputs' content: the
  tile's clock tree with gated branches balanced to the free registers,
  repair before the detailed route, ECO with clock lead and lag, Vt
  recovery and views one corner a session; the top's clock trunk, tile
  clock branch, channel fences, ECO rounds, Vt stage and summed IR drop
  (doc/flow.rst).
- CI: a rehearsal of `.ci/run` on a clean clone of f2fc202 with an empty
  HOME ended with exit status 0 in 32 min 43 s, on a machine shared with
  the tile's tree stage and the top's global route; the tile's function
  sign-off passed and the top's ended open on the rows of signoff/pending.
- Specification, plan, design-review table and integration notes (doc/);
  a bit-exact reference model with 62 unit tests and vector generators
  whose output CI compares with the committed vectors.

## What is open

Each failing sign-off item stands in signoff/pending.

- Layout and sign-off of main at both levels. Main's tile, run t24
  (runs/t24_tile_main.rst), finished its ECO at this page's commit
  at -35.8 ps at SS and -12.7 ps hold at FF on its own extraction (t23:
  -18.7 and +2.8 ps); its Vt stage, views and sign-off follow, and then
  the top on its views. t23's Vt stage took its ECO's -18.7 ps to
  +0.4 ps. The ECO report prints its least slew slack 10^12 times too
  large (the timer returns ps and flow/common/eco.tcl scales it as
  seconds).
- The tile's register check (rtl): the tile's synthesis now maps memories
  to flops ahead of coarse synthesis (`SYNTH_RTL_NAMES`, 2a78ff2), so the
  region queue keeps `slot[0]` to `slot[5]` at 232 bits. On t23's
  synthesized netlist the check found 2,320 next states different; on
  2a78ff2's (t24's synthesis, 96,519 cells) it pairs every register and
  passes (`signoff run --only rtl -D netlist_stage=1_synth`), with 2 of
  41,842 compare points (`u_region.x_low[7]`, `u_region.y_low[7]`) resting
  on its random cycles. Open until a layout of that netlist is signed off.
- Scan enable slew (electrical): on t23 the ECO's route of every signal net
  gave scan enable net26714 (84 SE pins, driver unchanged) a tree of
  323.3 ps at SS, where the routes that its repair judged read 231 ps; the
  Vt stage changed neither. The ECO now extracts its own routes, repairs
  slew with 20% to spare on them and routes again only the nets that the
  repair changed (`ECO_SLEW_ROUNDS`, 180d833), at both levels. Open until
  a layout with it is signed off.
- The tile ECO's clock lead undoes any move that takes its register's
  clock pin over 60 ps at SS on placement parasitics
  (ECO_CLOCK_LEAD_SLEW_PS); t23's ECO undid 4 of its 23 moves.
  `cts_report` times the clock wires with the platform's resistance, not
  on M5 as the stage does, and reads a few ps worse.
- Record: runs/signoff.csv holds t23's tile figures (`--record`) and the
  top's of p20e11t, of the RTL before the repairs; both are to be renewed
  from the signed-off layouts of main.
- The top: the global route stage moves the broadcast hops' repeaters
  from the column channels to the crossings (4094bfe) and sizes the moved
  repeaters and their drivers for the pitch they now drive (006fbf6); its
  repair on the routes starts with sizing and leaves slew to the ECO. On
  t23's views (run tq1, runs/tq1_top_t23_views.rst) the top routes
  globally with no overflow and stands at -101.8 ps at SS after that
  repair: the reset input `rst_n` into `u_rst`'s chains (287 ps in four
  repeaters), `ready_seen_q` into `tri_ready` (-84.2 ps) and `tri_data`
  into `u_ingress` (-79.9 ps). Hold misses by 37.0 ps at FF at
  `u_ingress/pin_config_q`, whose clock pin lies 159 ps after the input's
  reference latency. `hop_reach` fails on its placement: 9 of 3,600 tile
  inputs beyond 164.7 um, worst 175.8 um (`u_tile_r2c0/in_valid` from
  `u_col0_stage2/valid_out[2]`), where tp4 on the placeholder passed at
  160.7 um; at global route the falling-edge hop's least margin is
  +188.3 ps. None of these is traced yet.
- Flat timing, the hops' setup and hold, the hand-off views, the top's
  leakage recovery and drc wait for a top laid out on main's tile.
- Sign-off's port paths count the reference register's clock latency early
  for hold and late for setup with no common-path credit (a small OpenSTA
  case gives a register-to-register path 2.9 ps of CRPR and the same clock
  pins through `-reference_pin` none), so each input register's window is
  about 10% of the clock latency narrower than the tree makes it. The design
  has to meet it, and it is not listed as a tool fault.
- The top's ECO rounds 2 to 4 (`scripts/top_flow.sh eco2` to `eco4`) and
  the falling stage's useful skew (`flow/top/bcast_skew.tcl`) were made for
  the earlier floorplan. They stay in the tree, outside `make signoff` and
  CI; eco2 and eco3 ran at a90d391, and eco4 (8d0546a) was not run.
- Tests: the top unit bench has no mid-traffic dispatch-reset case (its
  pixel dispatch model takes no word at an edge with `cov_link_in` low).
  The top's mutants (f18) leave 22 (a sign of B = 0 read wrongly changes
  no sum; read, not proved), 102 (`descent_idle` inverted, which moves one
  word and `in_ready` by a cycle and changes no word), 109 (`window_live`
  loaded in every cycle, proved harmless by `make formal`) and 101
  (`y_high_last`, a register of the corner rule, loaded outside the accept
  cycle). 101 changed no word and no interval in f18's runs. Where it
  leaves a block undropped it costs one empty node test, and no bench case
  or check catches that.
- Size: the tile is about three times and the top about twice the plan's
  count (doc/plan.rst, section Sizing).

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
takes about 14 hours: the tile about 6 h 20 min (t23: synthesis to global
route 1 h 40 min on eight threads, detailed route 60 min on fourteen, ECO
80 min, Vt stage 57 min, views 7 min, sign-off 17 min) and the top about
7 h 30 min (p17: 4 h 10 min to its GDS, the detailed route 1 h 41 min on
eight threads; its ECO, which routes every signal net again, 2 h 3 min on
twelve threads in run p19e; its recovery is estimated). The tile's detailed
route and ECO peak at 32.5 and 37.5 GB on fourteen threads (t23).
A stopped run resumes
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
