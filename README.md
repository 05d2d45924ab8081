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

The design is **not signed off**: the tile is, the top is not. The tile of
the frozen RTL, routed at the frozen outline (run t16), repaired by the ECO
stage on its extraction (run t16e) and taken through the Vt stage (run t16r:
the worst paths' cells one flavour faster, then leakage recovery to 32% RVT),
gives SIGNOFF PASS at a693bf3: setup +6.1 ps at SS, hold +6.1 ps at FF, all
26 applicable checks passing (runs/t16_tile_closure.rst). Its own checks and
the scan flush pass on the same layout.

The top is routed in detail on the frozen RTL (run p17, 0 violations) and
signed off without drc on a copy (run p17n): 12 checks pass, among them
lvs with the recovered tile, equiv, rtl, gatesim, structure and power.
Open are the scan ports' timing in function (-844.4 ps), hold (-52.9 ps at
FF) and slew after a route with no ECO, the broadcast's lead registers
against the port skew limit, and VSS drop (3.73%). Three faults that run
showed are fixed for the next top run: the clock forks between crossings
are kept in place before global routing (tile offset 47.9 to 20.0 ps, run
p17i), the trunk's nets no longer share their buffers' names, and the
tiles' never-live coverage bits are held at 0 in the SDC (run p17s). The
top's ECO and Vt stages have not run on a routed top
(runs/p17_top_crossing_enable.rst).

## Targets and results

Figures name the run that made them (runs/runs.rst, where each run's commit
is given). This page describes main as of 3f973fd.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| tile stamps tested per 1,000 cycles | >= 1000 | 1000 | f7 (function sign-off at 7b3d79e), t16 sign-off | met |
| tile setup interval | <= 8 cycles | 8 | f7, t16 sign-off | met |
| block stamps tested per 1,000 cycles | >= 16000 | 16000 | f7 | met |
| block stamps delivered per 1,000 cycles | >= 4000 | 4000 | f7 | met |
| acceptance to first region test | <= 36 cycles | 33 | tests/latency | met |
| tile outline | die <= 21,000 um2 | 20,944 um2 (144.72 um square, core 143.10 um) | t16 | met |
| top outline | die <= 521,500 um2; 1.3:1, channels <= 10 um | 520,372 um2 (633.15 x 821.88 um), channels 9.984 um, north 9.960 um | p15 | met |
| tile size | 30,000 cells planned (sign-off ceiling 90,000 synthesized) | 87,122 synthesized | t16 | open against the plan |
| top size | 15,000 cells planned (ceiling 45,000) | 44,325 placed, taps apart | p15 | open against the plan |
| setup slack at SS, tile | >= 0 | +6.1 ps at sign-off (t16e: -8.9 ps on 3 endpoints, t16: -13.2 ps on 61) | t16r | met |
| hold slack, tile | >= 0 | +6.1 ps at FF, +28.7 ps at SS, both modes, at sign-off (t16: +3.4 ps) | t16r | met |
| setup slack at SS, top | >= 0 | -844.4 ps routed, func mode, scan ports timed in one period (336 endpoints); -129.4 ps at global route on tri_data[253] | p17n, p17i | open |
| hold at FF, top | >= 0 | -52.9 ps routed, no ECO (171 endpoints); -16.7 ps at global route with the forks kept | p17n, p17i | open |
| top register clock spread | 60 ps aimed, port registers <= 47 ps, tiles <= 25 ps | port registers 233 ps from the mean routed (the broadcast's lead registers, 25 of 527 over); tile offset 20.0 ps at global route with the forks kept | p17n, p17i | open |
| falling-edge hop into the tiles (DR-10) | margin > 0 | +180.0 ps at SS at global route | p17g | met before the route |
| clock pin slew at TT, top | <= 60 ps | 41.9 ps | p13 | met at the tree |
| top routing | no overflow, no violation | 0 overflow; 0 violations after detailed route, sign-off routing passes | p17g, p17r, p17n | met |
| static IR drop | <= 3% a rail, summed | tile 0.21% (t16r); top routed VSS 3.73%, VDD within 3% (sign-off ir); summed not run on a routed top | t16r, p17n | open (top's VSS) |
| SLVT share | <= 28% | 15.8% tile after recovery (19.3% before); 0% top | t16r, p15 | met |
| RVT share | >= 30% | 32.0% tile after recovery (18.4% before; leakage at TT -15.2%); 55.7% top | t16r, p16v | met in the tile; top not routed |

## What is closed

- rast_tile: SIGNOFF PASS on its recovered layout (run t16r, a693bf3), with
  its own checks (Vt mix, utilization, pins, clock tree) and the scan flush
  passing on it; its views at SS, TT and FF written from that layout.
- rast_top routed in detail with no violation (run p17r); on it lvs, equiv,
  rtl, gatesim, structure, power, grid, placement, parasitics, corners, sdc,
  exceptions and routing pass at sign-off (run p17n), and crossings and
  constrained with the SDC of 0b27d2b (run p17s). The project's checks on it
  (`make checks-top`) pass 5 of 5: SLVT 0.0% and RVT 57.5%, the pin order,
  the tile abstract's pins, and the tiles within 28.7 ps of the registers'
  mean clock arrival.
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
  its early sign-off, scan flush and floorplan checks; function sign-off; the
  top's synthesis and early sign-off; model, lint, units, four-state check): a
  rehearsal of `.ci/run` on a clean clone of a85cea4 with an empty HOME passed
  in 16 min 44 s (55 min before the split into groups).

## What is open

Each failing sign-off item stands in signoff/pending.

- Tile: the tree's subtrees spread the tile's registers over 88.5 ps after
  the gate balance (75.6 ps clock skew at sign-off, t16r); balancing the free
  leaves as well is the next change to the tree. A whole rebuild of the
  tile from a clean checkout (`make signoff`) has not been run on this commit.
- Top timing on the routed top (run p17n): the scan ports in function mode,
  whose SI checks sign-off times in one period (chains start and end far
  from their pins); hold at FF between rows 2 and 3 and in the broadcast's
  scan hops; 654 pins over the slew limit; the port paths of tri_data and
  the credits, which pay the 5% derates on about 1 ns of clock insertion
  with no reconvergence credit against the port budget's reference pin
  (-129.4 ps at global route, run p17i). No ECO has run on a routed top.
- Top clock: the broadcast's first-stage lead registers stand 233 ps from
  the mean of the port registers (limit 47.2 ps).
- Top port registers: the flow now holds them at their pins through global
  placement (runs p18a to p18c, runs/p18_top_port_registers.rst). At global
  route (p18bg, before the clock forks were kept in place) the outputs gained
  143 ps and the credits 70 ps, but the ingress flags still miss (-121.1 ps,
  their decode joins pins 210 um apart), the link's AND crosses the edge
  (-112.3 ps), hold needs about 1,060 more buffers and the tile offset grew
  to 70.9 ps (the lead drops to the south edge share the row-0 slot nets).
  With the forks kept as well (run p18h, before repair) the tile offset is
  37.4 ps and hold -34.0 ps at FF; no top run yet has the port registers,
  the kept forks and the SDC of 0b27d2b through a repaired global route.
- Top IR drop: VSS 3.73% on the routed top (run p17n).
- The top's ECO and leakage recovery, flat timing across the hierarchy, the
  scan flush of the top's final netlist and the hand-off views of a routed
  top wait for a top that closes. The tile's recovered layout is signed off
  (run t16r).
- Hand-off views: `make handoff` writes them from the final layouts and reads
  each one as its user would (doc/integration.rst). On a copy of p16bg's
  global route (runs h1 and h2, estimated wires) the port timing of the
  top's models misses at SS, the coverage outputs by up to 113.1 ps and
  `scan_in[16]` in shift by 25.0 ps. The views of the routed top are not
  made.
- Size: the tile is about three times, the top about twice, the plan's count
  (doc/plan.rst, section Sizing).
- A one-cycle loss in the descent when a dead-end child follows the first
  surviving region, seen by the walk unit bench and not fixed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog (for the scan self-test and the four-state reset
check), Python 3 with pytest, and ImageMagick for the run pictures.

## Test command

```
make test
```

It runs four groups side by side, each on cores of its own, and prints each
group's output when it ends: the function sign-off of both levels (`signoff
run --only lock,design,bench,coverage,mutants`); the tile flow through global
placement with `signoff run --early`, the scan flush test and the floorplan
checks on it; the top's synthesis and `signoff run --early` on its netlist;
and the model tests, vector check, lint, unit benches, latency test and
four-state reset check. `.ci/run` calls it.

`make signoff` rebuilds every level from a clean checkout to its sign-off and
runs the project's own checks, outside CI. From the recorded stage times it
takes about 13 hours: the tile about 5 h 10 min to its signed-off layout
(route 64 min, ECO 90 min, the Vt stage 25 min, sign-off 27 min; runs t16,
t16e, t16r) and the top about 7 h 30 min (p17: 4 h 10 min to its GDS, the
detailed route 1 h 41 min on eight threads; its ECO, which routes every
signal net again, and its recovery are estimated). A stopped run resumes
at the stage where it stopped: the stages of both levels are keyed by their
inputs' content, not by file dates, and `adopt` keeps the keys of a build
folder copied from a run of the same sources.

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
