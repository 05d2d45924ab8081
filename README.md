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

The design is **not signed off**. Both levels have a GDS and a whole sign-off
run on record: the tile at de6592a (run t8, SIGNOFF FAIL, 22 checks pass) and
the top with the views of run t3b (run p8, SIGNOFF FAIL, 18 checks pass
including drc and lvs), and flat timing of that layout at SS in func mode.
The head RTL (descent restructure merged, 6e1ace1) is placed at the tile (run
t10) and, with the views of run t8, at the top (runs p10 to p10f), whose clock
tree was reworked; neither is routed yet.

![rast_top routed, run p8](runs/pictures/top_final_p8.png)

## Targets and results

Figures name the run that made them (runs/runs.rst). The head's RTL is
that of 6e1ace1: the tile's descent restructure (c004600) merged, with the
units' checks armed after a whole reset (80ea297, simulation only). Run t10
placed its tile (c004600), runs p10 to p10f its top (top RTL of a383496).
Runs t7 and t8 read the tile RTL of de6592a; run p8 read c629a96 with the
tile views of run t3b (143.1 um tile, same ports). Bench figures are from
`signoff run` at the head.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 | t8 sign-off bench | met |
| tile setup interval | <= 8 cycles | 8 | t8 sign-off bench | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | signoff bench, rast_top | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | signoff bench, rast_top | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized) | 86,869 synthesized at 8 samples | t10 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 33,355 synthesized (p8); 43,984 placed, taps apart (p10e) | p8, p10e | open against the plan |
| setup slack at SS, tile | >= 0 | -88.8 ps placed at the head RTL (TNS -3.3 ns, the descent's stage 1), -44.7 ps in the repair after the tree (stopped at move 660); -110.5 ps routed and at sign-off on de6592a (710 endpoints, the descent's stage 2) | t10, t8 | open |
| setup slack at SS, top | >= 0 | -813.7 ps at sign-off and -769.1 ps flat on the routed p8 (its tree had 1.4 ns of insertion); head RTL on t8 views: -239.8 ps placed (p10e), -198.4 ps after the tree and repair with the tile clock pins aligned with the top's registers (p10c), -334.0 ps in p10f and -423.2 ps at its global route (tile outputs into the merge buffers) | p8, p8f, p10c, p10e, p10f, p10g | open |
| hold | >= 0 | tile -15.7 ps FF, -9.1 ps TT at sign-off (scan-in pins); top -271.7 ps at sign-off and flat (p8), +10.0 ps after the tree's repair in p10c, -107.7 ps in p10f (repair at its cap) | t8, p8, p10c, p10f | open |
| clock pin slew at TT | <= 60 ps | tile 97.4 ps on 2 of 11,609 pins; top 285.5 ps, 922 pins | t8, p8 | open |
| signal slew | <= 320 ps | tile: 56 pins over at SS; top: 2,610 pins over at SS, worst 1,543 ps | t8, p8 | open |
| SLVT share | <= 28% | 19.1% tile routed, 18.7% tile placed at the head, 0% top | t8, t10, p10e | met |
| RVT share | >= 30% | 14.8% tile routed, 13.3% placed at the head, 61.0% top; 32.0% tile after the recovery stage on an earlier netlist's tree | t8, t10, p10e; t3v | open at the tile |
| top outline | 1.3:1, channels <= 10 um | 1.300, 9.996 um (626.7 x 814.9 um core) on the t8 tile of 144.18 um; 1.300, 9.984 um in p8 | p10, p8 | met |
| static IR drop | <= 3% a rail | tile alone passes ir; top alone VDD 4.64%, VSS 3.73%; the summed drop not run | t8, p8 | open |
| top routing | no overflow, no violations | p8: 4,509 overflow at global route, 3 spacing violations after the detailed route, sign-off drc passes its 1,034 sampled windows; head RTL on t8 views: 1,925 overflow at global route | p8, p10g | open |
| pin order on the south edge | the pin-order file | 568 pins match | p6 | met |

## What is closed

- Specification (doc/interface.rst), plan (doc/plan.rst), design-review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
- Bit-exact reference model with 56 unit tests; vector generators whose output
  CI compares with the committed vectors.
- Full RTL of both levels at full size. `signoff run --only
  lock,design,bench,coverage` passes at both levels at the head (the top's
  with its descent run: lines 99.7%, branches 98.3%, at 4823d45); mutants
  pass at the tile (28 of 30 and 19 of 20, run f2) and at the top (26 of 30
  and 16 of 20, run f4 at 46b14e2; the merged head with the descent stage 1 rework is rerun as f5).
  The top bench's descent run checks each tile's stamps tested in a marker
  window round fans of small-w triangles against the model, exactly; it
  catches survivor 16 of run f2 (a lost carry of the descent's row-add
  prefix, which changes only the regions admitted, not the words).
- Unit benches of setup, descent, stamp and the checks' reset arming, and
  the top's own bench; the latency test (33 of 36 cycles).
- The tile through every stage to GDS, views and a whole sign-off run (t8,
  RTL de6592a): 22 checks pass, among them drc, lvs, routing, ir, gatesim,
  equiv and crossings (runs/t8_tile_back.rst).
- The top through every stage to GDS and a whole sign-off run (p8, RTL
  c629a96, t3b tile views): detailed route in 2 h 41 min, 3 spacing
  violations left; 18 checks pass, among them drc (1,034 sampled windows),
  lvs, power (161.3 mW), grid, crossings, constrained, sdc, exceptions,
  coverage and mutants (runs/p8_top_back.rst, runs/signoff.csv). The run time
  of each stage at each level is in runs/t8_tile_back.rst and
  runs/p8_top_back.rst.
- Flat timing of p8 at SS in func mode: -769.1 ps setup, -271.7 ps hold,
  against -813.7 and -271.7 ps at sign-off; the tile's input registers
  behind the falling-edge hop are among the worst (runs/p8_flat_timing.rst).
- Tile flow stages from synthesis to views and an ECO stage, each redone when
  the content of its inputs changes; the ECO stage now routes again after a
  DRT-1231 stop (not yet exercised on a block).
- Top flow: 20 scan chains, 16 through the four tiles of a column with 64
  lock-up latches, now by each tile's clock gate; per-column reset chains
  through the crossings; the last broadcast stage's per-tile bits fenced
  under their own tiles; the tree with the tile clock pins aligned with the
  top's registers (mean 898.6 ps, from 1,394.6 ps, run p10c); global route
  as the project's own step with slew repair (runs/p10_top_clock.rst).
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

- Timing, tile: the head RTL places at -88.8 ps (t10; -65.8 ps on its branch
  in t9a), all ten worst paths in the descent's stage 1; after the tree the
  repair reached -44.7 ps (stopped at move 660 of 1,000); not routed. The
  routed figure, -110.5 ps (t8), is of de6592a.
- Timing, top: p8 at sign-off -813.7 ps setup, -271.7 ps hold, its tree of
  1.4 ns with delay chains; port registers spread 356 ps (47 allowed). With
  the tile clock pins aligned with the top's registers (p10c) the tree's
  repair reached -198.4 ps and +10.0 ps hold, but the falling-edge hop into
  the tiles (DR-10) lost its margin by the check's rule (-135.2 ps in p10c,
  -254.8 ps in p10f, a listed miss); the tile clocks need a branch of their
  own. On p10e's placement the tree reached -334.0 ps and -107.7 ps hold
  (repair at its cap), and its global route -423.2 ps, from the tiles'
  outputs (351 ps after the top's registers) into the merge buffers (p10g). Worst placed paths: the merge's drained register
  (-239.8 ps), the channel-end cov outputs (-123.3 ps).
- Routing, top: p8's 3 spacing violations at tile edges in the full
  crossings; the head on t8 views leaves 1,925 overflow at global route
  (p10g, from 4,509 in p8), not yet routed in detail; DR-13 stays open.
  The slew repair inside the global route stopped with GRT-0229 (p10f) and
  is off.
- Electrical: tile 56 pins over the slew limit and 2 clock pins over the
  clock slew limit (t8); top 2,610 pins over the slew limit, 10 over the
  capacitance limit, 922 clock pins over 60 ps at TT (p8).
- Power: RVT 14.8% in the routed tile against the 30% floor, the recovery
  stage not yet called by the tile flow; top IR drop 4.64% VDD, 3.73% VSS
  alone (p8), the sum with the tile's (DR-12) not run.
- Function: the top's rtl check (p8) cannot pair the merge buffers' entries
  (named by another index split in synthesis), the recoded bind state and
  renamed queue select; the top's equiv and rtl see the 64 tile scan_in pins
  as changed (chains stitched after synthesis); the top's gatesim failed from
  one random start on a tile check before reset, fixed in the RTL's checks
  (80ea297) and passed on p8's netlist in a scratch rebuild, not yet by a
  sign-off run.
- Not yet done: the head tile and the top on its views routed and signed
  off; flat timing at FF and in shift mode; the scan flush of both final
  netlists and of the top; the tile ECO with the DRT-1231 retry.
- Freeze: 6e1ace1 is proposed as the RTL for freeze: the descent
  restructure and the reset chains are in, and no open item above calls
  for a change of the RTL's function (the descent's one-cycle loss below
  costs no bench figure). Timing of the drained register and the
  channel-end outputs is taken as physical (fence, placement) work first.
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
