#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "checks"

# latest first, and a stage without an SDC takes the nearest earlier one's
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "4_1_cts",
          "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp",
          "3_2_place_iop", "3_1_place_gp_skip_io", "2_floorplan"]

# The clock check on a top of 36,000 cells took about a minute, so ten times
# that means openroad is stuck.
TIMEOUT_S = 900

VERDICTS = ("PASS ", "FAIL ", "MET ", "NOT MET ", "  ")

# pin_order.py lines are put in the checks' form
PIN_ORDER_PREFIX = "pin_order.py: "


def normalize(line):
    if not line.startswith(PIN_ORDER_PREFIX):
        return line
    text = line[len(PIN_ORDER_PREFIX):]
    for verdict in ("PASS", "FAIL"):
        if text.startswith(f"{verdict}: "):
            return f"{verdict} pin_order: {text[len(verdict) + 2:]}"
    return f"  {text}"


def latest_db(results):
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.exists():
            return path
    return None


def stage_sdc(db):
    if db.stem not in STAGES:
        same = db.with_suffix(".sdc")
        return same if same.exists() else None
    for stage in STAGES[STAGES.index(db.stem):]:
        path = db.parent / f"{stage}.sdc"
        if path.exists():
            return path
    return None


# verdict lines to stdout, everything to the log
def run(name, command, env, log):
    try:
        done = subprocess.run(command, env={**os.environ, **env}, cwd=ROOT,
                              capture_output=True, text=True, timeout=TIMEOUT_S)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired:
        output = ""
        status = None
    log.write_text(output)
    lines = [normalize(line) for line in output.splitlines()]
    lines = [line for line in lines if line.startswith(VERDICTS)]
    for line in lines:
        print(line)
    judged = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if status is None:
        print(f"FAIL {name}: timed out after {TIMEOUT_S} s, log {log}")
        return False
    if status != 0 and not any(line.startswith("FAIL ") for line in judged):
        print(f"FAIL {name}: exited {status} without a verdict, log {log}")
        return False
    if status == 0 and not judged:
        print(f"FAIL {name}: no verdict line, log {log}")
        return False
    return status == 0


def openroad(script, cpu):
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(CHECKS / script)]
    if cpu:
        command = ["taskset", "-c", cpu] + command
    return command


def vt_mix_env(args):
    return {"CHECK_BEFORE_RECOVERY": "1"} if args.before_recovery else {}


def tile_checks(args, db, out):
    insertion = out / "insertion.txt"
    checks = [
        ("vt_mix", openroad("vt_mix.tcl", args.cpu), vt_mix_env(args)),
        ("utilization", openroad("utilization.tcl", args.cpu), {}),
        ("tile_pins", openroad("tile_pins.tcl", args.cpu), {}),
        ("scan_enable", openroad("scan_enable.tcl", args.cpu), {}),
    ]
    if args.before_tree:
        print("  clock_tree: not run, the database is from before the clock tree")
        return checks
    return checks + [
        ("clock_tree", openroad("clock_tree.tcl", args.cpu),
         {"CHECK_SDC": args.sdc or str(stage_sdc(db) or ""), "CHECK_OUT": str(insertion)}),
    ]


def top_views(args, results):
    if args.tile_views:
        return Path(args.tile_views)
    views = ROOT / "build" / "views"
    if (views / "rast_tile_ss.lib").exists():
        return views
    return results.parents[3] / "tile"


def top_checks(args, db, out):
    views = top_views(args, Path(args.results))
    pin_order = [sys.executable, str(ROOT / "scripts" / "pin_order.py"), "check", str(db)]
    if args.cpu:
        pin_order = ["taskset", "-c", args.cpu] + pin_order
    return [
        ("vt_mix", openroad("vt_mix.tcl", args.cpu), vt_mix_env(args)),
        ("utilization", openroad("utilization.tcl", args.cpu), {}),
        ("pin_order", pin_order, {}),
        ("tile_pins", openroad("tile_pins.tcl", args.cpu), {"CHECK_MASTER": "rast_tile"}),
        ("hop_reach", openroad("hop_reach.tcl", args.cpu), {}),
        ("scan_enable", openroad("scan_enable.tcl", args.cpu), {}),
        ("clock_tree", openroad("clock_tree.tcl", args.cpu),
         {"CHECK_SDC": args.sdc or str(stage_sdc(db) or ""), "CHECK_BLOCK_LIB": str(views / "rast_tile_ss.lib"),
          "CHECK_BLOCK_INSERTION": args.block_insertion or ""}),
    ]


def main():
    description = (
        "Layout checks of one level on its final database, or the latest stage that\n"
        "exists until there is a final one.\n"
        "\n"
        "tile: Vt mix, utilization, pin sides, scan enable, clock tree (which also writes\n"
        "the tile's insertion for the top). top: Vt mix, utilization, pin order against\n"
        "the pin-order file, pin sides of the tile's abstract, the reach of the hops into\n"
        "the tiles, scan enable, clock tree with each tile's insertion. Each check prints\n"
        "its PASS or FAIL line with its figure, and its whole log goes to the output\n"
        "folder. Exits 1 when any check failed or could not run.\n"
    )
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--results", required=True, help="the level's flow results folder")
    parser.add_argument("--db", help="this database instead of the latest stage's")
    parser.add_argument("--sdc", help="the clock check's SDC instead of the stage's")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--tile-views", help="top: the tile views that the top was built with")
    parser.add_argument("--block-insertion", help="top: the tile's insertion file from its own check")
    parser.add_argument("--cpu", help="core list for taskset")
    parser.add_argument("--before-tree", action="store_true",
                        help="tile: a database from before the clock tree, whose clock check is left out")
    parser.add_argument("--before-recovery", action="store_true",
                        help="a database from before leakage recovery, whose RVT floor is reported and not judged")
    args = parser.parse_args()

    db = Path(args.db) if args.db else latest_db(Path(args.results))
    if db is None or not db.exists():
        print(f"FAIL checks-{args.level}: no database in {args.results}")
        sys.exit(1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"checks-{args.level} on {db}")

    checks = tile_checks(args, db, out) if args.level == "tile" else top_checks(args, db, out)
    failed = []
    for name, command, env in checks:
        if not run(name, command, {"CHECK_DB": str(db), **env}, out / f"{name}.log"):
            failed.append(name)
    print(f"checks-{args.level}: {len(checks) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
