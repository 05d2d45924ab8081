#!/usr/bin/env python3
"""Outline of rast_top from the tile's abstract: die, core, tile origins and channels.

The core is 4 tiles plus 5 channels wide and CORE_ASPECT_RATIO times that high.
Tiles sit in a 4 x 4 array against the north edge, and the south strip takes the rest.
"""

import argparse
import math
import re
import sys

# geometry is integer nanometres, the kit's manufacturing grid
SITE_WIDTH = 54
ROW_HEIGHT = 270
PIN_TRACK_PITCH = 48

# tile origins on the M4/M5 track grid, so that the tile's pins sit on the top's
# tracks. Rows are cut around each tile, so tiles need not align to rows or sites.
GRID_X = PIN_TRACK_PITCH
GRID_Y = PIN_TRACK_PITCH

# die-to-core margin on the site, row and track grids alike
CORE_MARGIN = math.lcm(SITE_WIDTH, ROW_HEIGHT, PIN_TRACK_PITCH)

ROWS = 4
COLUMNS = 4


def tile_size(lef_path, macro):
    text = open(lef_path).read()
    block = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.S | re.M)
    if block is None:
        sys.exit(f"outline.py: no MACRO {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if size is None:
        sys.exit(f"outline.py: MACRO {macro} in {lef_path} has no SIZE")
    return round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)


def floor_to(value, step):
    return value // step * step


def ceil_to(value, step):
    return -(-value // step) * step


def outline(width, height, channel_max, aspect):
    pitch_x = floor_to(width + channel_max, GRID_X)
    pitch_y = floor_to(height + channel_max, GRID_Y)
    channel_x = pitch_x - width
    channel_y = pitch_y - height
    if channel_x < 0 or channel_y < 0:
        sys.exit("outline.py: no grid step fits a channel under the limit")

    # edge channels rounded down so no channel exceeds the limit
    edge_x = floor_to(channel_x, GRID_X)
    core_width = ceil_to(2 * edge_x + 3 * pitch_x + width, SITE_WIDTH)
    core_height = ceil_to(round(aspect * core_width), ROW_HEIGHT)

    core_x = CORE_MARGIN
    core_y = CORE_MARGIN
    # north channel rounded down too, since rounding up left 10.008 um there
    # with the 144.72 um tile
    north_row_y = core_y + ceil_to(core_height - height - channel_y, GRID_Y)
    columns = [core_x + edge_x + k * pitch_x for k in range(COLUMNS)]
    rows = [north_row_y - (ROWS - 1 - r) * pitch_y for r in range(ROWS)]

    return {
        "die": [0, 0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN],
        "core": [core_x, core_y, core_x + core_width, core_y + core_height],
        "tile": [width, height],
        "pitch": [pitch_x, pitch_y],
        "channel": [channel_x, channel_y],
        "edge_channel_x": edge_x,
        "north_channel": core_y + core_height - north_row_y - height,
        "strip": [core_x, core_y, core_x + core_width, rows[0]],
        "column_x": columns,
        "row_y": rows,
        "reach": legalizer_reach(width, height, channel_x, channel_y),
    }


def legalizer_reach(width, height, channel_x, channel_y):
    """How far the legalizer may move a cell. Repair puts buffers on their nets'
    Steiner points, also over a tile, whose nearest free row is up to half a
    tile side away. One channel more leaves room past a full channel edge."""
    reach = max(width, height) // 2 + max(channel_x, channel_y)
    return ceil_to(reach, 1000)


def um(value):
    return f"{value / 1000:.3f}"


def as_tcl(plan):
    words = []
    for key, value in plan.items():
        if isinstance(value, list):
            words.append(f"{key} {{{' '.join(um(v) for v in value)}}}")
        else:
            words.append(f"{key} {um(value)}")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["die", "core", "reach", "tcl", "table"])
    parser.add_argument("--lef", required=True, help="tile abstract")
    parser.add_argument("--macro", default="rast_tile")
    parser.add_argument("--channel", type=float, required=True, help="largest channel, um")
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    args = parser.parse_args()

    width, height = tile_size(args.lef, args.macro)
    plan = outline(width, height, round(args.channel * 1000), args.aspect)

    if args.what in ("die", "core"):
        print(" ".join(um(v) for v in plan[args.what]))
    elif args.what == "reach":
        print(f"{plan['reach'] // 1000}")
    elif args.what == "tcl":
        print(as_tcl(plan))
    else:
        for key, value in plan.items():
            shown = " ".join(um(v) for v in value) if isinstance(value, list) else um(value)
            print(f"{key:16s} {shown}")


if __name__ == "__main__":
    main()
