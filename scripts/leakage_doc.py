#!/usr/bin/env python3
"""Leakage and Vt mix tables of the leakage page, from the summaries before and after each level's Vt recovery."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "common"))
from vt_leakage_table import FLAVOURS, ReportError, parse_leakage, rst_table  # noqa: E402

TILES = 16
MACROS = "(macros)"


def load(path):
    summary = parse_leakage(path)
    if set(summary["area"]) != set(summary["mix"]):
        raise ReportError(f"{path}: the area section does not name the mix's partitions")
    return summary


def figures(summary, partitions):
    """Cell counts, areas and TT leakage summed over the named partitions."""
    counts = {flavour: sum(summary["mix"][name][flavour] for name in partitions) for flavour in FLAVOURS}
    areas = {flavour: sum(summary["area"][name][flavour] for name in partitions) for flavour in FLAVOURS}
    typical = sum(summary["leakage"][name][0] for name in partitions)
    return counts, areas, typical


def scaled(values, factor):
    return {key: value * factor for key, value in values.items()}


def added(first, second):
    return {key: first[key] + second[key] for key in first}


def shares(values):
    whole = sum(values[flavour] for flavour in FLAVOURS)
    if whole == 0:
        raise ReportError("a row has no logic cells")
    return [f"{100.0 * values[flavour] / whole:.1f}" for flavour in ("R", "L", "SL")]


def level_rows(args):
    tile_before, tile_after = load(args.tile_before), load(args.tile_after)
    tile_parts = sorted(tile_after["mix"])
    rows = [("tile", figures(tile_before, tile_parts), figures(tile_after, tile_parts),
             args.tile_run, args.tile_commit)]
    for name in tile_parts:
        label = "tile, outside the units" if name == "(top)" else f"tile {name}"
        rows.append((label, figures(tile_before, [name]), figures(tile_after, [name]),
                     args.tile_run, args.tile_commit))
    if not args.top_before:
        return rows, None
    top_before, top_after = load(args.top_before), load(args.top_after)
    own = sorted(name for name in top_after["mix"] if name != MACROS)
    top_row = ("top's own cells", figures(top_before, own), figures(top_after, own),
               args.top_run, args.top_commit)
    block = []
    for index in (1, 2):
        tile_counts, tile_areas, tile_typical = rows[0][index]
        top_counts, top_areas, top_typical = top_row[index]
        block.append((added(scaled(tile_counts, TILES), top_counts), added(scaled(tile_areas, TILES), top_areas),
                      TILES * tile_typical + top_typical))
    block_row = (f"block ({TILES} tiles and the top)", block[0], block[1],
                 f"{args.tile_run}, {args.top_run}", f"{args.tile_commit}, {args.top_commit}")
    return rows + [top_row], block_row


def leakage_table(rows):
    body = []
    for label, before, after, run, commit in rows:
        change = f"{100.0 * (after[2] - before[2]) / before[2]:+.1f}%" if before[2] else "n/a"
        body.append([label, f"{before[2] * 1e6:.2f}", f"{after[2] * 1e6:.2f}", change, run, commit])
    return rst_table(["Partition", "Before (uW)", "After (uW)", "Change", "Run", "Commit"], body)


def mix_table(rows, index):
    body = []
    for label, before, after, run, commit in rows:
        cells = sum(after[0][flavour] for flavour in FLAVOURS)
        amount = f"{cells:,.0f}" if index == 0 else f"{sum(after[1].values()):,.1f}"
        body.append([label, amount] + [f"{old} / {new}" for old, new in zip(shares(before[index]), shares(after[index]))]
                    + [run, commit])
    total = "Cells" if index == 0 else "Area (um2)"
    return rst_table(["Partition", total, "RVT %", "LVT %", "SLVT %", "Run", "Commit"], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-before", required=True)
    parser.add_argument("--tile-after", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--tile-commit", required=True)
    parser.add_argument("--top-before")
    parser.add_argument("--top-after")
    parser.add_argument("--top-run")
    parser.add_argument("--top-commit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top_args = (args.top_before, args.top_after, args.top_run, args.top_commit)
    if any(top_args) and not all(top_args):
        parser.error("the top needs --top-before, --top-after, --top-run and --top-commit together")
    try:
        rows, block_row = level_rows(args)
    except (OSError, ReportError) as error:
        print(f"leakage_doc: {error}", file=sys.stderr)
        return 1
    with_block = rows + ([block_row] if block_row else [])
    text = [
        ".. Written by scripts/leakage_doc.py from the leakage summaries; not edited by hand.",
        "",
        "Leakage at TT",
        "~~~~~~~~~~~~~",
        "",
        leakage_table(with_block),
        "",
        "Vt mix by cell count, before / after",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        mix_table(with_block, 0),
        "",
        "Vt mix by cell area, before / after",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        mix_table(with_block, 1),
        "",
    ]
    if not block_row:
        text[5:5] = ["No recovered top was given, so the block's figures are not written.", ""]
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(line.rstrip() for line in "\n".join(text).splitlines()) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
