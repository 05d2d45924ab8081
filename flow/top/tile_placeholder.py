#!/usr/bin/env python3
"""Placeholder abstract and timing views of rast_tile, until the tile flow writes its own.

Ports come from the Tile ports table of the interface specification. As in the
floorplan, in_* pins are on the west edge and out_* pins on the east edge (M4),
clock, scan and control pins on the south edge (M5). VDD and VSS are M5 straps
at the tile grid's 5.4 um pitch. Every figure in the Liberty views is an estimate.
"""

import argparse
import math
import os
import re
import sys

MACRO = "rast_tile"

# geometry in integer nanometres
SIDE_GRID = 48              # M4/M5 track pitch, so pins on both edges sit on tracks
TRACK_PITCH = 48            # M4 and M5
TRACK_OFFSET = 12           # the platform's M4 and M5 track offset
PIN_WIDTH = 24              # M4/M5 minimum width
PIN_DEPTH = 240             # pin length into the tile
STRAP_PITCH = 5400          # the tile's M5 supply pitch (stock ASAP7 grid)
STRAP_WIDTH = 120
STRAP_OFFSET = 300
STRAP_GAP = 72              # VDD to VSS spacing of the stock grid
STRAP_END = 600             # straps stop short of the south pins
EDGE_KEEPOUT = 2160         # no signal pin within one grid step of a corner

# timing estimates in ps and fF at the slow corner. The clock insertion is
# stated in the clock pin's clock tree path arcs too.
CORNERS = {
    "ss": {"scale": 1.00, "voltage": 0.63, "temperature": 100},
    "tt": {"scale": 0.75, "voltage": 0.70, "temperature": 25},
    "ff": {"scale": 0.55, "voltage": 0.77, "temperature": 25},
}
INSERTION = 100
SETUP = 40
HOLD = 15
CLOCK_TO_OUTPUT = 60
OUTPUT_DELAY_BY_LOAD = {1: 20, 10: 35, 40: 90}
OUTPUT_SLEW_BY_LOAD = {1: 15, 10: 30, 40: 80}
INPUT_CAP = 0.8
CLOCK_CAP = 1.5
MAX_CAP = 40


def read_ports(rst_path):
    text = open(rst_path).read()
    section = re.search(r"^Tile ports\n-+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n)", text, re.S | re.M)
    if section is None:
        sys.exit(f"tile_placeholder.py: no 'Tile ports' section in {rst_path}")
    ports = []
    for line in section.group(1).splitlines():
        row = re.match(r"``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(\d+)\s", line)
        if row is None:
            continue
        name, high, low, direction, width = row.groups()
        width = int(width)
        if high is not None and int(high) - int(low) + 1 != width:
            sys.exit(f"tile_placeholder.py: {name} range and width disagree")
        ports.append((name, "input" if direction == "in" else "output", width))
    if not ports:
        sys.exit(f"tile_placeholder.py: no ports read from {rst_path}")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, name, direction
        else:
            for index in range(width):
                yield name, f"{name}[{index}]", direction


def side_of(name):
    if name.startswith("in_"):
        return "west"
    if name.startswith("out_"):
        return "east"
    return "south"


def spread(count, length, blocked=()):
    """Track centres for count pins, evenly over the edge and clear of blocked spans."""
    first = (EDGE_KEEPOUT - TRACK_OFFSET) // TRACK_PITCH + 1
    last = (length - EDGE_KEEPOUT - TRACK_OFFSET) // TRACK_PITCH
    tracks = [t for t in range(first, last + 1)
              if not any(lo <= TRACK_OFFSET + t * TRACK_PITCH <= hi for lo, hi in blocked)]
    if len(tracks) < count:
        sys.exit(f"tile_placeholder.py: {count} pins do not fit {len(tracks)} tracks")
    step = len(tracks) / count
    return [TRACK_OFFSET + tracks[int(i * step + step / 2)] * TRACK_PITCH for i in range(count)]


def straps(side):
    spans = {"VDD": [], "VSS": []}
    x = STRAP_OFFSET
    while x + 2 * STRAP_WIDTH + STRAP_GAP <= side:
        spans["VDD"].append((x, x + STRAP_WIDTH))
        vss = x + STRAP_WIDTH + STRAP_GAP
        spans["VSS"].append((vss, vss + STRAP_WIDTH))
        x += STRAP_PITCH
    return spans


def nm(value):
    return f"{value / 1000:.3f}"


def pin_rect(side, centre, length):
    half = PIN_WIDTH // 2
    if side == "west":
        return ("M4", 0, centre - half, PIN_DEPTH, centre + half)
    if side == "east":
        return ("M4", length - PIN_DEPTH, centre - half, length, centre + half)
    return ("M5", centre - half, 0, centre + half, PIN_DEPTH)


def write_lef(path, ports, side):
    by_side = {"west": [], "east": [], "south": []}
    for _, bit, direction in bits(ports):
        by_side[side_of(bit)].append((bit, direction))

    # clock in the middle of the south edge, where the tile's tree starts
    south = [pin for pin in by_side["south"] if pin[0] != "clk"]
    middle = len(south) // 2
    by_side["south"] = south[:middle] + [("clk", "input")] + south[middle:]

    placed = []
    for edge, pins in by_side.items():
        for (bit, direction), centre in zip(pins, spread(len(pins), side)):
            placed.append((bit, direction, pin_rect(edge, centre, side)))

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {nm(side)} BY {nm(side)} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, direction, (layer, x0, y0, x1, y1) in placed:
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {nm(x0)} {nm(y0)} {nm(x1)} {nm(y1)} ;",
            "    END",
            f"  END {bit}",
        ]
    for net, spans in straps(side).items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {nm(x0)} {nm(STRAP_END)} {nm(x1)} {nm(side - STRAP_END)} ;" for x0, x1 in spans]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {nm(side)} {nm(side)} ;"]
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def write_if_changed(path, text):
    """Keep an unchanged view's time stamp, so the flow does not rerun on it."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as out:
        out.write(text)


def table(values):
    return ", ".join(f"{v:.1f}" for v in values)


def clock_tree_paths(insertion):
    """The tile's clock insertion as the clock pin's clock tree path arcs, as
    OpenSTA's timing model writes them, for the clock tree builder and the
    top's balance. The timing arcs already count it."""
    lines = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        lines += [
            "      timing () {",
            f"        timing_type : {kind};",
            "        timing_sense : positive_unate;",
            f"        cell_rise (scalar) {{ values (\"{insertion:.1f}\"); }}",
            f"        cell_fall (scalar) {{ values (\"{insertion:.1f}\"); }}",
            "      }",
        ]
    return lines


def write_liberty(path, ports, side, corner):
    scale = CORNERS[corner]["scale"]
    loads = list(OUTPUT_DELAY_BY_LOAD)
    delay = [scale * (INSERTION + CLOCK_TO_OUTPUT + d) for d in OUTPUT_DELAY_BY_LOAD.values()]
    slew = [scale * s for s in OUTPUT_SLEW_BY_LOAD.values()]
    setup = scale * (SETUP - INSERTION)
    hold = scale * (HOLD + INSERTION)
    area = (side / 1000) ** 2

    lines = [
        f"library ({MACRO}_{corner}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1,ff);",
        f"  nom_voltage : {CORNERS[corner]['voltage']};",
        f"  nom_temperature : {CORNERS[corner]['temperature']};",
        "  nom_process : 1;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  lu_table_template (load_template) {",
        "    variable_1 : total_output_net_capacitance;",
        f"    index_1 (\"{table(loads)}\");",
        "  }",
    ]
    for name, direction, width in ports:
        if width > 1:
            lines += [
                f"  type ({name}_bus) {{",
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {width};",
                f"    bit_from : {width - 1};",
                "    bit_to : 0;",
                "    downto : true;",
                "  }",
            ]
    lines += [f"  cell ({MACRO}) {{", f"    area : {area:.3f};", "    dont_use : true;", "    dont_touch : true;"]
    for name, direction, width in ports:
        if name == "clk":
            lines += ["    pin (clk) {", "      direction : input;", "      clock : true;",
                      f"      capacitance : {CLOCK_CAP};"]
            lines += clock_tree_paths(scale * INSERTION)
            lines += ["    }"]
            continue
        if direction == "input":
            body = [
                "      direction : input;",
                f"      capacitance : {INPUT_CAP};",
                "      timing () {",
                "        related_pin : \"clk\";",
                "        timing_type : setup_rising;",
                f"        rise_constraint (scalar) {{ values (\"{setup:.1f}\"); }}",
                f"        fall_constraint (scalar) {{ values (\"{setup:.1f}\"); }}",
                "      }",
                "      timing () {",
                "        related_pin : \"clk\";",
                "        timing_type : hold_rising;",
                f"        rise_constraint (scalar) {{ values (\"{hold:.1f}\"); }}",
                f"        fall_constraint (scalar) {{ values (\"{hold:.1f}\"); }}",
                "      }",
            ]
        else:
            body = [
                "      direction : output;",
                f"      max_capacitance : {MAX_CAP};",
                "      timing () {",
                "        related_pin : \"clk\";",
                "        timing_type : rising_edge;",
                f"        cell_rise (load_template) {{ values (\"{table(delay)}\"); }}",
                f"        cell_fall (load_template) {{ values (\"{table(delay)}\"); }}",
                f"        rise_transition (load_template) {{ values (\"{table(slew)}\"); }}",
                f"        fall_transition (load_template) {{ values (\"{table(slew)}\"); }}",
                "      }",
            ]
        if width == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : {name}_bus;"] + body + ["    }"]
    lines += ["  }", "}", ""]
    write_if_changed(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="doc/interface.rst")
    parser.add_argument("--side", type=float, required=True, help="tile side in um, rounded up to the 0.048 um track pitch")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    ports = read_ports(args.spec)
    side = math.ceil(args.side * 1000 / SIDE_GRID) * SIDE_GRID
    os.makedirs(args.out, exist_ok=True)
    write_lef(os.path.join(args.out, f"{MACRO}.lef"), ports, side)
    for corner in CORNERS:
        write_liberty(os.path.join(args.out, f"{MACRO}_{corner}.lib"), ports, side, corner)
    print(f"{MACRO} placeholder: {nm(side)} um square, {sum(w for _, _, w in ports)} signal pins, in {args.out}")


if __name__ == "__main__":
    main()
