#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCRIPT = ROOT / "scripts" / "flat_sta.sh"

# name, clock period (ps), hold uncertainty (ps), tile SPEF present,
# expected exit, expected verdict words
CASES = [
    ("met", 1000, 0, True, 0, "PASS setup"),
    ("setup_missed", 30, 0, True, 1, "FAIL setup -"),
    ("hold_missed", 1000, 300, True, 1, "hold -"),
    ("no_parasitics", 1000, 0, False, 1, "FAIL no slack"),
]


def prepare(folder, with_tile_spef):
    for level in ("top", "tile"):
        parasitics = folder / level / "parasitics"
        parasitics.mkdir(parents=True)
        if level == "tile" and not with_tile_spef:
            continue
        for process in ("SS", "FF"):
            shutil.copy(HERE / f"{level}.spef", parasitics / f"{process}.spef")


def run_case(out, name, period, hold_margin, with_tile_spef, expected_exit, expected_words):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    prepare(folder, with_tile_spef)
    env = {
        **os.environ,
        "FLAT_TOP_DIR": str(folder / "top"),
        "FLAT_TILE_DIR": str(folder / "tile"),
        "FLAT_TOP_NETLIST": str(HERE / "top.v"),
        "FLAT_TILE_NETLIST": str(HERE / "tile.v"),
        "FLAT_SDC": str(HERE / "flat.sdc"),
        "FLAT_OUT": str(folder / "flat"),
        "FLAT_RUNS": "func/slow func/fast",
        "FLAT_SELFTEST_PERIOD": str(period),
        "FLAT_SELFTEST_HOLD_MARGIN": str(hold_margin),
    }
    done = subprocess.run(["bash", str(SCRIPT)], env=env, capture_output=True, text=True, timeout=300)
    output = done.stdout + done.stderr
    (folder / "output.txt").write_text(output)
    passed = done.returncode == expected_exit and expected_words in output
    verdict = "PASS" if passed else "FAIL"
    lines = [f"{verdict} flat timing self-test {name}: exit {done.returncode} (expected {expected_exit}), "
             f"'{expected_words}' {'found' if expected_words in output else 'missing'}"]
    lines += [f"  {line}" for line in done.stdout.splitlines()]
    print("\n".join(lines), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="Runs scripts/flat_sta.sh on a two-register design with a tile instance, once met "
                    "and once each with setup missed, hold missed and a tile's parasitics missing.")
    parser.add_argument("--out", default=str(ROOT / "build" / "flat_selftest"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(out, *case), CASES))
    print(f"flat timing self-test: {sum(results)} of {len(results)} cases as expected")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
