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

![rast_tile routed, run t8 (head RTL)](runs/pictures/tile_final_t8.png)

The design is **not signed off**. The tile at the head RTL is routed clean,
has its GDS, views and a whole sign-off run on record (run t8, SIGNOFF FAIL:
22 checks pass). The top is placed, has its clock tree and a global route
with the routed tile's views (run p8); its detailed route has not finished,
so it has no GDS or whole sign-off run yet.

## Targets and results

Figures name the run that made them (runs/runs.rst). RTL of the head: the
tile's is that of c004600, the descent restructure merged (run t10, placed);
runs t7 and t8 read de6592a. The top's is that of the head (p8).
Run p8 takes the tile views of run t3b (143.1 um tile, same ports). Bench
figures are from `signoff run` at the head.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 | t8 sign-off bench | met |
| tile setup interval | <= 8 cycles | 8 | t8 sign-off bench | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | signoff bench, rast_top | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | signoff bench, rast_top | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized) | 86,869 synthesized at 8 samples | t10 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 33,355 synthesized | p6, p8 | open against the plan |
| setup slack at SS, tile | >= 0 | -88.8 ps placed at the head RTL (TNS -3.3 ns, the descent's stage 1), -44.7 ps in the repair after the tree (stopped at move 660); -110.5 ps routed and at sign-off on de6592a (710 endpoints, the descent's stage 2) | t10, t8 | open |
| setup slack at SS, top | >= 0 | -626.2 ps placed (stage resets across the array), -544.5 ps after the tree, -606.5 ps at global route | p8 | open |
| hold | >= 0 | tile -15.7 ps FF, -9.1 ps TT at sign-off (scan-in pins); top -246.4 ps FF at global route | t8, p8 | open |
| clock pin slew at TT | <= 60 ps | tile 97.4 ps on 2 of 11,609 pins | t8 | open |
| signal slew | <= 320 ps | tile: 56 pins over at SS | t8 | open |
| SLVT share | <= 28% | 19.1% tile routed, 0% top | t8, p8 | met |
| RVT share | >= 30% | 14.8% tile routed, 64.7% top; 32.0% tile after the recovery stage on an earlier netlist's tree | t8, p8; t3v | open at the tile |
| top outline | 1.3:1, channels <= 10 um | 1.300, 9.984 um (622.2 x 808.9 um core) | p8 | met |
| static IR drop | <= 3% a rail | tile alone passes ir; top and the summed drop not run | t8 | open |
| top global-route overflow | none | 4,509 (144,473 in p6) | p8 | open |
| pin order on the south edge | the pin-order file | 568 pins match | p6 | met |

## What is closed

- Specification (doc/interface.rst), plan (doc/plan.rst), design-review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
- Bit-exact reference model with 56 unit tests; vector generators whose output
  CI compares with the committed vectors.
- Full RTL of both levels at full size. `signoff run --only
  lock,design,bench,coverage` passes at both levels at the head (run f2);
  mutants pass at the tile (28 of 30 and 19 of 20) and miss at the top by
  one (25 of 30 against 26; 16 of 20), a row in signoff/pending.
- Unit benches of setup, descent and stamp, and the top's own bench; the
  latency test (33 of 36 cycles).
- The tile at the head RTL through every stage to GDS and views (run t8):
  0 routing violations in 70 minutes, and a whole sign-off run whose
  design, bench, coverage, mutants, gatesim, size, equiv, structure items,
  crossings, placement, grid, routing, power, ir, drc, lvs, corners,
  parasitics, sdc, constrained and exceptions pass (runs/t8_tile_back.rst,
  runs/signoff.csv).
- Tile flow stages from synthesis to views and an ECO stage, each redone when
  the content of its inputs changes; the tree's repair bounded.
- Top flow through global route with the routed tile's views: 20 scan
  chains, 16 through the four tiles of a column with 64 lock-up latches,
  the top's own 4 re-stitched by clock branch after the tree; the tile clock
  gates balanced to 18.0 ps of the top's registers; the falling-edge hop into
  every tile checked (+266.3 ps least margin at SS); the last broadcast
  stage's per-tile bits fenced under their own tiles; global route as the
  project's own step (runs/p8_top_back.rst).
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

- Timing, tile: the head RTL, with the descent restructure (prefix adders,
  sign-fill tests, one-hot first survivor) merged, places at -88.8 ps (t10;
  -65.8 ps on its branch in t9a), all ten worst paths in the descent's stage
  1; after the tree the repair reached -44.7 ps (stopped at move 660 of
  1,000); its route is not run. The routed figure, -110.5 ps (t8), is
  of de6592a, where the tree put the free-running pick registers 75 ps
  after the gated node_rows branch. The ECO stage reached -113.4 ps and
  +9.2 ps hold on global-route parasitics and then stopped in its detailed
  route (DRT-1231).
- Timing, top: the tree has 1.4 ns of insertion (a long trunk from the south
  pin, then delay to meet the tiles' registers), and the stages' synchronous
  resets come from single registers in the strip; a reset chain through the
  crossings is in work. Hold -246 ps at FF after the global route, in the
  crossings whose clock nets detour.
- Routing, top: 4,509 overflow left after the global route, in the row
  crossings; the detailed route has not finished. DR-13 stays open.
- Electrical, tile: 56 pins over the slew limit and 2 clock pins over the
  clock slew limit at sign-off (t8).
- Function, logic equivalence: on t8's final netlist (de6592a) the rtl
  check found no partner for 35 registers (the descent's kept select copies,
  named after their combinational alias, and recoded FIFO pointers) and
  reported 2,921 next states different. At the head the registers keep their
  names, and the check passes on run t10's placed database with the input
  FIFO's pointers and the stamp's constant column flags listed as moved by
  synthesis; a final netlist of the head RTL is not checked yet.
- Power: RVT 14.8% in the routed tile against the 30% floor; the recovery
  stage is not yet called by the tile flow.
- Not yet done: the top's GDS and whole sign-off; flat timing (the script
  reads both levels' sign-off parasitics and final netlists); IR drop at the
  top and summed with the tile's (DR-12); the scan flush of both final
  netlists and of the top; the top on the head tile's views (t8's tile is
  144.18 um, which moves the top's floorplan).
- Freeze: no RTL commit is proposed for freeze yet; the tile's descent
  restructure and the top's reset chain are the last RTL changes these runs
  call for.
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
