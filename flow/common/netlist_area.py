"""Cell areas of a synthesized netlist.

Instances of netlist modules are expanded, so that a unit's figures include
everything below it.
"""

import gzip
import re
from collections import Counter

MODULE_RE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
AREA_RE = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_liberty_areas(paths):
    """Map each Liberty cell name to its area in um2."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA_RE.match(line)
                if match and cell is not None:
                    areas[cell] = float(match.group(1))
                    cell = None
    if not areas:
        raise ValueError("no cell areas in the Liberty files given")
    return areas


def read_netlist(path):
    """Map each module to a list of (type, instance name)."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE_RE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2)))
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def leaf_cells(modules, module):
    """Counter of leaf cell types below a module, expanding submodules."""
    counts = Counter()
    for cell_type, _ in modules[module]:
        if cell_type in modules:
            counts.update(leaf_cells(modules, cell_type))
        else:
            counts[cell_type] += 1
    return counts


def area_of(counts, areas):
    """Total area of a Counter of cell types; unknown types are an error."""
    missing = sorted(set(counts) - set(areas))
    if missing:
        raise ValueError(f"cells without a Liberty area: {', '.join(missing)}")
    return sum(areas[cell] * number for cell, number in counts.items())
