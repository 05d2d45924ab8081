#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

TOP = "rast_top"
TILE = "rast_tile"
SUPPLIES = {"VDD", "VSS"}
WEST = "tri_"
EAST = "cov"

# the tile clock gate wrapper names a kit cell, which the RTL reader needs declared
ICG_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


def fail(message):
    print(f"pin_order.py: FAIL: {message}")
    sys.exit(1)


def rtl_files(root):
    files = sorted(glob.glob(os.path.join(root, "rtl/common/*_pkg.sv")))
    for folder in ("rtl/common", "rtl/top"):
        files += [f for f in sorted(glob.glob(os.path.join(root, folder, "*.sv"))) if f not in files]
    return files


# ports only, from the specification, so that the top reads alone
def tile_stub(root, path):
    sys.path.insert(0, os.path.join(root, "flow/top"))
    from tile_placeholder import read_ports as tile_ports
    ports = []
    for name, direction, width in tile_ports(os.path.join(root, "doc/interface.rst")):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} logic {vector}{name}")
    with open(path, "w") as out:
        out.write(f"module {TILE} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")


def read_ports(root):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock gate cell can't be declared")
    liberty = os.path.join(flow_home, ICG_LIBERTY)
    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "ports.json")
        stub = os.path.join(scratch, f"{TILE}.sv")
        tile_stub(root, stub)
        script = "; ".join([
            f"read_liberty -lib {liberty}",
            f"read_slang --top {TOP} --blackboxed-module {TILE} {stub} " + " ".join(rtl_files(root)),
            f"select {TOP}",
            f"write_json -selected {netlist}",
        ])
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(netlist):
            fail(f"yosys could not read the RTL:\n{run.stdout}{run.stderr}")
        module = json.load(open(netlist))["modules"].get(TOP)
    if module is None:
        fail(f"no module {TOP} in the RTL")
    return [(name, len(port["bits"]), port.get("offset", 0)) for name, port in module["ports"].items()]


def group(name):
    if name.startswith(WEST):
        return 0
    if name.startswith(EAST):
        return 2
    return 1


def order(ports):
    pins = []
    for rank in range(3):
        for name, width, offset in ports:
            if group(name) != rank:
                continue
            if width == 1:
                pins.append(name)
            else:
                pins += [f"{name}[{offset + bit}]" for bit in range(width)]
    return pins


def write(args):
    pins = order(read_ports(args.root))
    with open(args.order, "w") as out:
        out.write("\n".join(pins) + "\n")
    print(f"pin_order.py: {len(pins)} pins written to {args.order}")


def read_order(path):
    if not os.path.exists(path):
        fail(f"no pin-order file {path}")
    pins = [line.strip() for line in open(path) if line.strip()]
    if len(set(pins)) != len(pins):
        fail(f"{path} names a pin twice")
    return pins


DUMP_TCL = """
read_db {odb}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [expr {{[$die xMin] / double($unit)}}] [expr {{[$die yMin] / double($unit)}}] \
[expr {{[$die xMax] / double($unit)}}] [expr {{[$die yMax] / double($unit)}}]"
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts "pin [$bterm getName] [[$box getTechLayer] getName] [expr {{[$box xMin] / double($unit)}}] \
[expr {{[$box yMin] / double($unit)}}] [expr {{[$box xMax] / double($unit)}}] [expr {{[$box yMax] / double($unit)}}]"
    }}
  }}
}}
"""


def layout_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL.format(odb=path))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out reading {path}")
    finally:
        os.unlink(script.name)
    die = None
    pins = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["die"]:
            die = [float(w) for w in words[1:5]]
        elif words[:1] == ["pin"]:
            pins.setdefault(words[1], []).append((words[2], *[float(w) for w in words[3:7]]))
    if run.returncode != 0 or die is None:
        fail(f"openroad could not read {path}:\n{run.stdout}{run.stderr}")
    return die, pins


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def layout_from_def(path):
    text = open(path).read()
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (unit and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(unit.group(1))
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if name is None:
            fail(f"unparsed PINS entry in {path}: {entry.strip()[:80]}")
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        for (layer, *rect), (x, y, orient) in zip(shapes, places):
            turn = ORIENT.get(orient)
            if turn is None:
                fail(f"pin {name.group(1)} in {path} has orientation {orient}")
            corners = [turn(int(rect[0]), int(rect[1])), turn(int(rect[2]), int(rect[3]))]
            xs = [int(x) + c[0] for c in corners]
            ys = [int(y) + c[1] for c in corners]
            box = (layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
            pins.setdefault(name.group(1).replace("\\", ""), []).append(box)
    return [int(v) / scale for v in die.groups()], pins


def check(args):
    expected = read_order(args.order)
    if args.layout.endswith(".odb"):
        die, placed = layout_from_odb(args.layout)
    elif args.layout.endswith(".def"):
        die, placed = layout_from_def(args.layout)
    else:
        fail(f"{args.layout} is neither .odb nor .def")

    signals = {name: boxes for name, boxes in placed.items() if name not in SUPPLIES}
    faults = []
    missing = [p for p in expected if p not in signals]
    extra = sorted(set(signals) - set(expected))
    if missing:
        faults.append(f"{len(missing)} pins of the file are not in the layout, first {missing[:5]}")
    if extra:
        faults.append(f"{len(extra)} layout pins are not in the file, first {extra[:5]}")

    centre = (die[0] + die[2]) / 2
    previous = None
    for pin in expected:
        boxes = signals.get(pin)
        if not boxes:
            continue
        if len(boxes) != 1:
            faults.append(f"{pin} has {len(boxes)} shapes, expected one")
        layer, x0, y0, x1, y1 = boxes[0]
        x = (x0 + x1) / 2
        if abs(y0 - die[1]) > 1e-6:
            faults.append(f"{pin} is not on the south edge (y {y0:.3f}, die {die[1]:.3f})")
        if pin.startswith(WEST) and x >= centre:
            faults.append(f"{pin} at x {x:.3f} is not in the west half")
        if pin.startswith(EAST) and x <= centre:
            faults.append(f"{pin} at x {x:.3f} is not in the east half")
        if previous is not None and x <= previous[1]:
            faults.append(f"{pin} at x {x:.3f} is not east of {previous[0]} at x {previous[1]:.3f}")
        previous = (pin, x)

    if faults:
        for fault in faults[:20]:
            print(f"pin_order.py: {fault}")
        fail(f"{args.layout}: {len(faults)} faults against {args.order}")
    print(f"pin_order.py: PASS: {len(expected)} pins of {args.layout} on the south edge in the order of {args.order}")


def main():
    description = (
        "South-edge pin order of rast_top.\n"
        "\n"
        "write: reads the port list of rast_top from the RTL and writes the pin-order file,\n"
        "one pin a line from west to east. The triangle bus (tri_*) takes the west half,\n"
        "the coverage channels (cov*) the east half, and every other port the middle.\n"
        "Each group keeps the RTL's port order, and a bus runs from bit 0 upwards.\n"
        "\n"
        "check: reads a placed database (.odb) or a DEF and fails unless its signal pins\n"
        "are exactly those of the file, all on the south edge, in the file's order from\n"
        "west to east, with tri_* west and cov* east of the centre line.\n"
    )
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--order", default="flow/top/pin_order.txt", help="pin-order file")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the pin-order file from the RTL")
    writer.add_argument("--root", default=".", help="repository root")
    checker = commands.add_parser("check", help="check a layout's pins against the file")
    checker.add_argument("layout", help="placed .odb or .def")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
