#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TILE = re.compile(r"^u_tile_r([0-3])c([0-3])$")
TILE_COUNT = 16


def fail(message):
    sys.exit(f"ir_sum.py: {message}")


def tile_own_drop(folder, rail):
    path = folder / f"{rail}.log"
    if not path.is_file():
        fail(f"no tile analysis {path}")
    match = re.search(r"Worstcase IR drop:\s*([-\d.eE+]+)\s*V", path.read_text())
    if match is None:
        fail(f"{path} has no 'Worstcase IR drop' line")
    return float(match.group(1))


def top_drops(folder, rail, supply):
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no top analysis {path}")
    tiles = {}
    worst_cell = (0.0, None)
    rows = 0
    with path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path}: no Instance and Voltage columns")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            rows += 1
            drop = supply - volts if rail == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            if TILE.match(name):
                tiles[name] = max(tiles.get(name, 0.0), drop)
            elif drop > worst_cell[0]:
                worst_cell = (drop, name)
    if rows == 0:
        fail(f"{path} is empty")
    if len(tiles) != TILE_COUNT:
        fail(f"{path}: {len(tiles)} tiles with supply nodes, {TILE_COUNT} expected")
    return tiles, worst_cell


def main():
    description = (
        "Summed static drop of rast_top and its tiles, per rail and per tile. "
        "The top's drop at a tile is the worst drop over the tile's supply pin nodes in "
        "the top's analysis (NET.voltage.csv of analyze_power_grid). The tile's own drop "
        "is the worst drop of its own level's analysis (NET.log). Their sum must stay "
        "within the rail's limit."
    )
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top", type=Path, required=True, help="the top's analysis folder")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's analysis folder")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit", type=float, default=3.0, help="summed drop, percent of the supply")
    parser.add_argument("--top-share", type=float, default=2.0, help="planned top share, percent")
    args = parser.parse_args()

    over = 0
    print(f"{'rail':4s} {'tile':11s} {'top mV':>7s} {'tile mV':>8s} {'sum mV':>7s} {'sum %':>6s}  verdict")
    for rail in RAILS:
        own = tile_own_drop(args.tile, rail)
        tiles, worst_cell = top_drops(args.top, rail, args.supply)
        for name in sorted(tiles):
            total = tiles[name] + own
            percent = 100 * total / args.supply
            verdict = "pass" if percent <= args.limit else "FAIL"
            over += verdict == "FAIL"
            print(f"{rail:4s} {name:11s} {1000 * tiles[name]:7.2f} {1000 * own:8.2f} "
                  f"{1000 * total:7.2f} {percent:6.2f}  {verdict}")
        top_worst = max(tiles.values())
        print(f"{rail} worst: top at a tile {100 * top_worst / args.supply:.2f}% "
              f"(planned share {args.top_share:.1f}%), summed {100 * (top_worst + own) / args.supply:.2f}% "
              f"(limit {args.limit:.1f}%); the top's own cells {100 * worst_cell[0] / args.supply:.2f}% "
              f"at {worst_cell[1]}")

    if over:
        print(f"ir_sum: FAIL, {over} of {len(RAILS) * TILE_COUNT} tile figures over {args.limit:.1f}%")
        sys.exit(1)
    print("ir_sum: pass")


if __name__ == "__main__":
    main()
