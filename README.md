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

![rast_top placement, run p6 (placeholder tile of the real size)](runs/pictures/top_place_r2.png)

The design is **not signed off**. Both levels are placed at 943 ps and have
clock trees; neither meets timing yet, and neither is routed.

## Targets and results

Figures name the run that made them (runs/runs.rst). Run t7 read commit
de6592a, which holds the tile's RTL as it is at the head of this branch; run
t6 read the commit before it. Run p6 read the top's
RTL of the head with a placeholder tile view of the tile's real size (143.1
um). Bench figures are from `signoff run --only lock,design,bench` at the head.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 | signoff bench, rast_tile | met |
| tile setup interval | <= 8 cycles | 8 | signoff bench, rast_tile | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | signoff bench, rast_top | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | signoff bench, rast_top | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized) | 85,513 synthesized at 8 samples | t7 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 33,355 synthesized | p6 | open against the plan |
| setup slack at SS, tile | >= 0 | -105.4 ps at placement (t6: -76.1); -92.4 ps in the repair after the tree, stopped | t7, t6 | open |
| setup slack at SS, top | >= 0 | -839.8 ps at placement, on scan-port paths timed at the functional period | p6 | open |
| hold at FF | >= 0 | +20.7 ps tile at placement (ideal clocks), +2.9 ps on the routed t3b tile; top not repaired after its tree | t7, t3b, p6 | not judged |
| SLVT share | <= 28% | 18.1% tile, 0% top | t7, p6 | met at placement |
| RVT share | >= 30% | 12.8% tile, 63.8% top; 32.0% tile after the recovery stage on an earlier netlist's tree database | t7, p6; t3v | open at the tile (stage not yet in the tile flow) |
| top outline | 1.3:1, channels <= 10 um | 1.3003, 9.984 um (622.5 x 809.5 um core) | p6 | met with the placeholder |
| static IR drop | <= 3% a rail | 0.19% tile alone (earlier netlist); top and the summed drop not run | t3b | open |
| pin order on the south edge | the pin-order file | 568 pins match | p6 | met |

## What is closed

- Specification (doc/interface.rst), plan (doc/plan.rst), design-review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
- Bit-exact reference model with 56 unit tests; vector generators whose output
  CI compares with the committed vectors.
- Full RTL of both levels at full size. `signoff run --only
  lock,design,bench` passes at both levels; coverage and mutants pass at
  both levels (top: 26 of 30 and 16 of 20; tile: 29 of 30 and 20 of 20;
  runs f1 in runs/runs.rst).
- Unit benches of setup, descent and stamp, and the top's own bench; the
  latency test (33 of 36 cycles).
- The tile's timing at placement went from -269.5 ps (t2) to -76.1 ps (t6):
  carry-save stamp rows, registered reset copies, one-hot operand selects in
  the descent, the root rows selected by the signs of A and B, and the
  descent's adders mapped in SLVT by synthesis (runs t3s, t3r, t4, t5, t6).
- Tile flow stages from synthesis to views (tree, global route with a
  congestion map, detailed route, finish with GDS, views one corner a
  session, ECO), each redone when the content of its inputs changes.
- Top flow through placement, scan and clock tree at the real tile size: 20
  chains, 16 of them through the four tiles of a column with 64 lock-up
  latches; the tile clock gates balanced against the tiles' insertion; the
  falling-edge hop into every tile checked (+263.4 ps least margin at SS).
- Own checks, each seen to fail on a bad input: the scan flush test on the
  placed tile (run t3d), the four-state reset check of both levels (run t3x),
  layout checks of Vt mix, utilization, pin order and tile clock offsets
  (run t3c), and a flat timing script for both levels' final netlists.
- Leakage recovery toward the RVT floor as a stage, with its leakage and Vt
  report: on run t3b's tree database RVT went from 13.2% to 32.0% with no
  endpoint worse, and leakage at TT from 142.4 to 129.4 uW (run t3v).
- `signoff run --early` passes sdc, constrained and exceptions on the placed
  tile and on the top's synthesized netlist.

## What is open

- Timing, tile: both stages of the descent miss by 70 to 105 ps at placement
  (t6, t7), and the tile's clock skew of about 100 ps adds to it after the
  tree. The next step is a conservative reduced-precision child test, which
  also cuts the descent's area; it needs its own review row and proof.
- Timing, top: the flow times scan ports at the functional period and the
  rst_n bound from the tree's mean arrival (p6); both need constraints work
  before repair after the tree can act. Hold repair after the tree is taken
  out until the top's chains are stitched by clock branch.
- Routing, top: the first global route overflows over the tiles (144,473,
  vertical on M5 and M7) with the placeholder view, which blocks M1 to M5.
  DR-13 stays open.
- Size: the tile is about three times, the top about twice, the plan's count
  (doc/plan.rst, section Sizing). STAMP_SAMPLES is 8, the size nearest the plan.
- A one-cycle loss in the descent when a dead-end child follows the first
  surviving region, seen by the walk unit bench and not yet fixed.
- The first full back-end pass of the tile (run t3b, the RTL of t2) routed
  with 0 violations in 2 h 6 min and wrote its GDS and views. Its whole
  sign-off run ended FAIL on slack, clocks (one clock pin's slew), structure
  (19 unread in_data inputs) and rtl (cycle-0 out_data differences); 22
  checks pass, among them drc, lvs, routing, ir (0.19%), equiv, gatesim and
  electrical (runs/signoff.csv, runs/t3b_tile_back.rst).
- Not yet done: a routed tile of the head RTL, its views, GDS and whole
  sign-off (the causes of t3b's clocks, structure and rtl failures are not
  yet diagnosed); the top's detailed route, GDS and whole sign-off; flat timing;
  IR drop at the top and summed with the tile's (DR-12); leakage recovery on a routed tile; the scan flush of the top and of
  both final netlists; gate-level simulation.
- The items above stand in signoff/pending.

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
