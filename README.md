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

![rast_tile routed, run t11](runs/pictures/tile_final_t11.png)

The design is **not signed off**. Both levels have a GDS and a whole sign-off
run on record: the tile of the descent restructure (run t11, tile RTL of
c004600, SIGNOFF OPEN: 23 checks pass, the rest fail on pending rows) and
the top with the views of run t3b (run p8, SIGNOFF FAIL, 18 checks passing
including drc and lvs), with flat timing of p8 at SS and FF in both modes.
At the head both levels place within the period: the tile at +1.2 ps (run
t14), the top at +10.8 ps on run t8's views (run p11h) and +18.9 ps on run
t11's (run p12). Neither level of the head is routed: the tile's stage 1
rework and the placement repair came after t11, and the top's clock tree is
open.

![rast_top routed, run p8](runs/pictures/top_final_p8.png)

## Targets and results

Figures name the run that made them (runs/runs.rst). The head's tile RTL is
that of f65648d (the descent's stage 1 reworked on top of the restructure
of c004600); the top's RTL is unchanged since a383496 but for the units'
simulation checks. Run t11 routed and signed off c004600's tile RTL; runs
t12 and t14 placed the head's. Runs p11b to p11h placed the head's top on
run t8's views (144.18 um tile); run p8 read c629a96 with run t3b's views.
Bench figures are from `signoff run` at the head (run f5). This page
describes main as of f48cd43; each figure's own commit is in the run table.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 | f5, t11 sign-off | met |
| tile setup interval | <= 8 cycles | 8 | f5, t11 sign-off | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | f5 | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | f5 | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized) | 87,288 synthesized at 8 samples | t14 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 33,355 synthesized (p8); 44,687 placed, taps apart (p11h) | p8, p11h | open against the plan |
| placed setup slack at SS (5% of the period: -47 ps) | >= -47 ps | tile +1.2 ps (head RTL with the placement repair; -27.2 ps before it, -25.7 ps in t12 without it); top +10.8 ps on t8's views | t14, t12, p11h | met |
| setup slack at SS, tile | >= 0 | -109.8 ps routed and -109.75 ps at sign-off on c004600's RTL (1,010 endpoints, the descent's stage 2 and the setup multiplier) | t11 | open |
| setup slack at SS, top | >= 0 | -813.7 ps at sign-off and -769.1 ps flat on the routed p8; head on t8's views: -251.2 ps after the tree and its repair with the tile gates on their own branch (p11g) | p8, p8f, p11g | open |
| hold | >= 0 | tile -27.2 ps FF at sign-off on scan-in pins (t11); top -271.7 ps at sign-off and flat (p8), -175.6 ps FF after the tree's capped repair (p11g) | t11, p8, p11g | open |
| falling-edge hop into the tiles (DR-10) | margin > 0 | +244.7 ps at SS, every tile, with the tile gates on their own branch (-254.8 ps in p10f) | p11g | met at the tree, not yet routed |
| clock pin slew at TT | <= 60 ps | tile passes (t11); top 285.5 ps, 922 pins (p8) | t11, p8 | open at the top |
| signal slew | <= 320 ps | tile 58 pins over at SS; top 2,610 pins over at SS, worst 1,543 ps | t11, p8 | open |
| SLVT share | <= 28% | 19.0% tile routed, 19.2% tile placed at the head, 0% top | t11, t14, p11h | met |
| RVT share | >= 30% | 15.6% tile routed, 13.8% placed at the head, 61.6% top; 32.0% tile after the recovery stage on an earlier netlist's tree | t11, t14, p11h; t3v | open at the tile |
| top outline | 1.3:1, channels <= 10 um | 1.300, 9.996 um (626.7 x 814.9 um core) on the t8 tile of 144.18 um | p11h | met |
| static IR drop | <= 3% a rail | tile alone passes ir (t11); top alone VDD 4.64%, VSS 3.73%; the summed drop not run | t11, p8 | open |
| top routing | no overflow, no violations | p8: 4,509 overflow at global route, 3 spacing violations after the detailed route; head on t11's views: 979 overflow at global route (p12g; 1,925 in p10g) | p8, p12g | open |
| pin order on the south edge | the pin-order file | 568 pins match | p11h | met |

## What is closed

- Specification (doc/interface.rst), plan (doc/plan.rst), design-review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
- Bit-exact reference model with 56 unit tests; vector generators whose output
  CI compares with the committed vectors.
- Full RTL of both levels at full size. `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels at the head (run
  f5): tile mutants 28 of 30 and 19 of 20, top 26 of 30 and 16 of 20;
  coverage over 99% of lines and 98% of branches at both. The top bench's
  descent run checks each tile's stamps tested in a marker window round fans
  of small-w triangles against the model, exactly; it caught survivor 16 of
  run f2 (a lost carry of the descent's row-add prefix, which changes only
  the regions admitted, not the words).
- Unit benches of setup, descent, stamp and the checks' reset arming, and
  the top's own bench; the latency test (33 of 36 cycles).
- Placed timing within 5% of the period at both levels at the head: the
  tile by the descent's stage 1 rework (-88.8 ps to -25.7 ps, runs t10 and
  t12) and the placement's setup repair (+1.2 ps, t14); the top by the same
  repair and the drained register's cone fenced with it (+10.8 ps, p11h,
  from -239.8 ps in p10e). Records: runs/t12_tile_stage1.rst,
  runs/t14_tile_place_repair.rst, runs/p11_top_place_clock.rst.
- The tile through every stage to GDS, views (one session a corner, from an
  SDC without set_driving_cell) and a whole sign-off run (t11, c004600's
  RTL, figures recorded in runs/signoff.csv): clean detailed route in 79
  min; SIGNOFF OPEN, 23 checks pass, among them drc, lvs,
  routing, ir, gatesim, equiv, crossings and clock slew
  (runs/t11_tile_back.rst). The earlier t8 (de6592a) is in
  runs/t8_tile_back.rst.
- The top through every stage to GDS and a whole sign-off run (p8, RTL
  c629a96, t3b tile views): 18 checks pass, among them drc (1,034 sampled
  windows), lvs, power (161.3 mW) and crossings (runs/p8_top_back.rst,
  runs/signoff.csv). The run time of each stage at each level is in
  runs/t11_tile_back.rst and runs/p8_top_back.rst.
- Flat timing of p8 at SS and FF in both modes (runs/p8_flat_timing.rst):
  func -769.1 / -271.7 ps at SS and -510.7 / -222.0 ps at FF (setup / hold),
  shift +96.9 / -102.3 ps at SS and +259.9 / -126.3 ps at FF, against the
  sign-off's -813.7 / -271.7 ps and -556.9 / -222.0 ps in func mode.
- Tile flow stages from synthesis to views and an ECO stage, each redone when
  the content of its inputs changes; the placement step repairs setup before
  and after legalization at both levels, with the dont-use list held.
- Top clock: the 16 tile clock gates leave the clock before the tree and
  join an H-tree of their own after it, their tiles' registers aligned with
  the top's register mean by delay only: tile offset 23.2 ps, hop margin
  +244.7 ps on every tile (p11g).
- Top flow: 20 scan chains, 16 through the four tiles of a column with 64
  lock-up latches by each tile's clock gate; per-column reset chains through
  the crossings; global route as the project's own step.
- Top constraints: the rst_n bound from the same mean arrival as its input
  delay; scan ports and chain hops timed over the shift period in the flow
  only, on the ground that the chain trace asserts (FLW-0851, FLW-0855).
- Own checks, each seen to fail on a bad input: the scan flush test on the
  placed tile, the four-state reset check of both levels, layout checks of
  Vt mix, utilization, pin order and tile clock offsets, the leakage recovery
  stage's refusal, and a flat timing script.
- `signoff run --early` passes sdc, constrained and exceptions on the placed
  tile and on the top's synthesized netlist.

## What is open

By class; each failing sign-off item stands in signoff/pending.

- Timing, tile: routed at -109.8 ps (t11, c004600's RTL, no placement
  repair): the descent's stage 2 and the setup multiplier, with the gated
  node_rows branch 102 ps before the free copy registers; hold -27.2 ps at
  FF on scan-in pins after the capped repair. The head (t14, +1.2 ps
  placed) is not yet taken past placement.
- Timing, top: p8 at sign-off -813.7 ps setup, -271.7 ps hold, its tree of
  1.4 ns. On the head, the tree's repair reaches -251.2 ps and -175.6 ps
  hold at its cap (p11g): the top's own register tree spreads its unit
  means from 989 to 1,387 ps (p11c), the gated branches three buffer levels
  below their gates and single hops of up to 212 ps across the tiles. A
  trunk of the top's own through the crossings, with gated and free
  branches balanced, is the next change. A tree builder counting the
  insertion below gates made it worse (p11e).
- Routing, top: p8's 3 spacing violations at tile edges in the full
  crossings; the head on t11's views leaves 979 overflow at global route
  (p12g, mostly M6 and M4), and -722.5 ps setup there from a drained
  register; DR-13 stays open.
- Electrical: tile 58 pins over the slew limit at SS (t11); top 2,610 pins
  over the slew limit, 10 over the capacitance limit, 922 clock pins over
  60 ps at TT (p8).
- Power: RVT 15.6% in the routed tile against the 30% floor, the recovery
  stage not yet called by the tile flow; top IR drop 4.64% VDD, 3.73% VSS
  alone (p8), the sum with the tile's (DR-12) not run.
- Function: the tile's rtl check on t11 pairs every register but its random
  runs differ in cycle 0 on 24 out_data bits of u_tile_out, whose compare
  points the proof leaves undecided (a row of its own; cause not found). The
  top's rtl check (p8) cannot pair the merge buffers' entries, the recoded
  bind state and renamed queue select; the top's equiv and rtl see the 64
  tile scan_in pins as changed; the top's gatesim fix (80ea297) has not yet
  passed a sign-off run on a new top layout.
- Not yet done: the head tile and the top on its views routed and signed
  off (the top on t11's views reaches its tree, run p12); flat timing of a
  layout of the head; the scan flush of both final netlists; the tile ECO
  to its end (on t11 its repair reached -92.4 ps and +0.2 ps hold on
  global-route parasitics, and its DRT-1231 retry worked; the route was
  stopped in its second iteration).
- Freeze: f65648d is proposed as the RTL for freeze: the descent
  restructure, its stage 1 rework and the reset chains are in, and no open
  item above calls for a change of the RTL's function.
- Size: the tile is about three times, the top about twice, the plan's count
  (doc/plan.rst, section Sizing). STAMP_SAMPLES is 8, the size nearest the plan.
- A one-cycle loss in the descent when a dead-end child follows the first
  surviving region, seen by the walk unit bench and not yet fixed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog (for the scan self-test and the four-state reset
check), Python 3 with pytest, and ImageMagick for the run pictures.

## Test command

```
make test
```

It runs the model tests, the vector check, lint, the unit benches, the latency
test, the four-state reset check, `signoff run --only` on both levels, the tile
flow through placement, `signoff run --early` on the placed tile, the scan flush
test of the placed tile, the top's synthesis and `signoff run --early` on its
netlist.
`.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog: common/, tile/, top/ |
| model/ | reference model and vector generators |
| tb/, tests/ | sign-off benches; unit benches, latency test, scan flush test (tests/scan/), four-state reset check (tests/xcheck/), generated vectors in tests/cases/ |
| constraints/ | SDC of each level, modes func and shift |
| flow/ | flow settings and hook scripts: common/, tile/, top/ |
| scripts/ | flow entry points, the pin-order script, flat timing, layout checks (scripts/checks/) |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table, run records, pictures |
