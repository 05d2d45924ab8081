#!/usr/bin/env python3
"""Clock insertion of rast_tile from its timing view, in ps.

Prints the cell_rise value of the clock pin's max_clock_tree_path arc, as
OpenSTA's timing model writes it, which is the latest clock arrival at the
tile's registers on the rising edge. Every tile register captures on that
edge. The cell_fall value is the falling edge's latency (390.7 ps against
363.9 ps rising in run t16's view) and times none of them. A view without the
arc, or with a time unit other than ps or ns, is an error, since the top's
clock balance would have nothing to balance against.
"""

import argparse
import re
import sys

UNIT_PS = {"1ps": 1.0, "1ns": 1000.0}


def time_unit(text, path):
    match = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    if match is None or match.group(1) not in UNIT_PS:
        sys.exit(f"tile_insertion.py: {path} has no time_unit of 1ps or 1ns")
    return UNIT_PS[match.group(1)]


def pin_body(text, pin, path):
    start = re.search(rf'pin\s*\(\s*"?{pin}"?\s*\)\s*\{{', text)
    if start is None:
        sys.exit(f"tile_insertion.py: {path} has no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    sys.exit(f"tile_insertion.py: pin {pin} in {path} is not closed")


def insertion_ps(path, pin):
    text = open(path).read()
    scale = time_unit(text, path)
    body = pin_body(text, pin, path)
    arcs = re.findall(r"timing_type\s*:\s*max_clock_tree_path\s*;(.*?)\}\s*\}", body, re.S)
    values = []
    for arc in arcs:
        rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-\d.eE+]+)', arc)
        if rise:
            values.append(float(rise.group(1)))
    if not values:
        sys.exit(f"tile_insertion.py: pin {pin} in {path} has no max_clock_tree_path cell_rise value")
    return max(values) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the tile's slow-corner Liberty view")
    parser.add_argument("--pin", default="clk")
    args = parser.parse_args()
    print(f"{insertion_ps(args.lib, args.pin):.1f}")


if __name__ == "__main__":
    main()
