#!/usr/bin/env python3

import argparse
import glob
import itertools
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# the scan flush test's Liberty reader
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import liberty  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# attributes of an ff group that say nothing about its logic
GROUP_ATTRS_IGNORED = {"power_down_function"}


class CellError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


# every NLDM view of the flavours in use, at every corner the kit has
def liberty_files(platform, masters):
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match is None:
            raise CellError(f"{master} has no Vt flavour in its name")
        flavours.add(FLAVOURS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        pattern = str(platform / "lib" / "NLDM" / f"asap7sc7p5t_*_{flavour}_*_nldm_*.lib*")
        found = [path for path in sorted(glob.glob(pattern)) if "FAKE" not in path]
        if not found:
            raise CellError(f"no Liberty matches {pattern}")
        files.extend(found)
    return files


def read_views(files):
    views = {}
    for path in files:
        try:
            cells = liberty.read_cells([path])
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise CellError(f"cannot read {path}: {error}") from error
        for name, cell in cells.items():
            views.setdefault(name, []).append((path, cell))
    return views


def single_input_kind(cell):
    if cell.sequential() or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return "other"
    source = cell.inputs()[0]
    function = cell.functions.get(cell.outputs()[0])
    if function is None:
        return "other"
    tree = liberty.parse_expression(function)
    if tree == ("var", source):
        return "buffer"
    if tree == ("not", ("var", source)):
        return "inverter"
    return "other"


def next_state(cell, tree, values):
    value = liberty.evaluate(tree, lambda name: values.get(name))
    if value is None:
        raise CellError(f"{cell.name}: next_state has an unassigned input at {values}")
    return value


def reads_si(text):
    return "SI" in liberty.variables(liberty.parse_expression(text))


# With SE at 0 the flop must load the same state for SI at 0 and 1, at every
# value of the other inputs and of the state. With SE at 1 it must follow SI,
# or SI was not read as the scan input.
def scan_kind(cell):
    if cell.group != "ff" or "next_state" not in cell.group_attrs:
        raise CellError(f"{cell.name}: no ff group with a next_state")
    for pin in ("SE", "SI"):
        if cell.directions.get(pin) != "input":
            raise CellError(f"{cell.name}: no input pin {pin}")
    for key, text in cell.group_attrs.items():
        if key not in GROUP_ATTRS_IGNORED | {"next_state"} and reads_si(text):
            return f"depends {key} reads SI"
    for pin, text in cell.functions.items():
        if reads_si(text):
            return f"depends output {pin} reads SI"

    tree = liberty.parse_expression(cell.group_attrs["next_state"])
    names = sorted((liberty.variables(tree) | set(cell.group_states)) - {"SE", "SI"})
    followed = False
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        low, high = (next_state(cell, tree, {**values, "SE": 0, "SI": si}) for si in (0, 1))
        if low != high:
            shown = " ".join(f"{name}={bit}" for name, bit in values.items())
            return f"depends next_state with SE=0 {shown}: {low} for SI=0, {high} for SI=1"
        shifted = [next_state(cell, tree, {**values, "SE": 1, "SI": si}) for si in (0, 1)]
        followed = followed or shifted[0] != shifted[1]
    if not followed:
        return "depends next_state ignores SI with SE=1, so SI is not the scan input"
    return "independent"


def classify(master, views, scan):
    if master not in views:
        return 0, "missing"
    kinds = set()
    for path, cell in views[master]:
        try:
            kind = scan_kind(cell) if scan else single_input_kind(cell)
        except liberty.LibertyError as error:
            raise CellError(f"{master} in {path}: {error}") from error
        kinds.add(kind)
    if len(kinds) != 1:
        return len(views[master]), f"differs {' / '.join(sorted(kinds))}"
    return len(views[master]), kinds.pop()


def main():
    parser = argparse.ArgumentParser(
        description="Liberty function of each master named: buffer, inverter or other for a cell of one input "
                    "and one output, and for a scan flop whether SI can reach its state with SE at 0.")
    parser.add_argument("--scan", nargs="*", default=[], help="scan flop masters")
    parser.add_argument("--single", nargs="*", default=[], help="masters of one input and one output")
    args = parser.parse_args()

    try:
        files = liberty_files(platform_dir(), args.scan + args.single)
        views = read_views(files)
        print(f"files {len(files)}")
        for master in args.scan:
            print("scan {} {} {}".format(master, *classify(master, views, True)))
        for master in args.single:
            print("single {} {} {}".format(master, *classify(master, views, False)))
    except (CellError, liberty.LibertyError) as error:
        print(f"error {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
