#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# flavour order, fastest first
SPEED = {"SL": 0, "L": 1, "R": 2}


def dump(db, out):
    env = dict(os.environ, AUDIT_DB=db, AUDIT_OUT=out)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "swap_audit.tcl")],
                   env=env, check=True, capture_output=True)
    cells = {}
    with open(out, encoding="utf-8") as handle:
        for line in handle:
            name, master, kind, x, y, orient = line.rstrip("\n").split("\t")
            cells[name] = (master, kind, (x, y, orient))
    if not cells:
        raise SystemExit(f"swap_audit: no cells read from {db}")
    return cells


def flavour(master):
    match = SUFFIX.search(master)
    return match.group(1) if match else None


def changes(before, after):
    shared = set(before) & set(after)
    return [(name, before[name], after[name]) for name in sorted(shared) if before[name][0] != after[name][0]]


def audit(before, after):
    changed = changes(before, after)
    shared = set(before) & set(after)
    # only logic cells may change master, by their Vt suffix alone and to a
    # slower flavour
    checks = {
        "same_cells": set(before) == set(after),
        "no_move": all(before[name][2] == after[name][2] for name in shared),
        "fixed_kinds": all(old[1] == "logic" for _, old, _ in changed),
        "same_footprint": all(SUFFIX.sub("", old[0]) == SUFFIX.sub("", new[0]) for _, old, new in changed),
        "slower_only": all(flavour(old[0]) and flavour(new[0]) and SPEED[flavour(new[0])] > SPEED[flavour(old[0])]
                           for _, old, new in changed),
    }
    counts = collections.Counter(f"{flavour(old[0])}->{flavour(new[0])}" for _, old, new in changed)
    return checks, counts, len(set(before) ^ set(after))


def main():
    parser = argparse.ArgumentParser(description="Swap audit of a Vt recovery: compares the database before and after it.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True, help="folder for the two cell lists")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    before = dump(args.before, os.path.join(args.out, "before.txt"))
    after = dump(args.after, os.path.join(args.out, "after.txt"))
    checks, counts, unmatched = audit(before, after)
    for name, passed in checks.items():
        print(f"{'PASS' if passed else 'FAIL'} swap_audit {name}")
    print(f"cells {len(before)} before, {len(after)} after, {unmatched} in one only; swaps: "
          + (", ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "none"))
    return sum(not passed for passed in checks.values())


if __name__ == "__main__":
    sys.exit(main())
