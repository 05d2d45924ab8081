#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "checks"
SCAN_NEXT_STATE = 'next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";'
SCAN_CELL = "cell (SDFHx1_ASAP7_75t_R)"

# edits of SDFHx1's next state in a run-time copy of the kit's Liberty
LIBERTY_EDITS = {
    "si_leaks": 'next_state : "(!D * !SE * !SI) + (SE * !SI)";',
    "unreadable": 'next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI";',
}


class Case:
    def __init__(self, name, level, expect_pass, pattern, fault=None, liberty=None):
        self.name = name
        self.level = level
        self.expect_pass = expect_pass
        self.pattern = pattern
        self.fault = fault          # doctor.tcl fault on a copy of the database
        self.liberty = liberty      # key of LIBERTY_EDITS


CASES = [
    Case("tile, as built", "tile", True, r"PASS scan_enable rast_tile scan paths"),
    Case("tile, a scan flop's SE on its D net", "tile", False,
         r"FAIL scan_enable rast_tile SE: .*, 1 fault$", fault="scan_enable"),
    Case("tile, the buffer before a scan flop's SE made an inverter", "tile", False,
         r"SE: an odd count of inverters \(1\) from scan_en", fault="scan_parity"),
    Case("tile, a scan flop's D on scan_in[0]", "tile", False,
         r"FAIL scan_enable rast_tile scan paths: .* 1 other pins", fault="scan_in"),
    Case("tile, SDFHx1 passes SI with SE at 0", "tile", False,
         r"SDFHx1_ASAP7_75t_R: depends next_state with SE=0", liberty="si_leaks"),
    Case("tile, SDFHx1's next state unreadable", "tile", False,
         r"FAIL scan_enable: cell step failed: .*SDFHx1_ASAP7_75t_R", liberty="unreadable"),
    Case("top, as built", "top", True, r"PASS scan_enable rast_top scan paths: .* 64 lock-up latches"),
    Case("top, a scan flop's D on a lock-up latch's Q net", "top", False,
         r"scan_lockup_\S+/Q: reaches \S+/D", fault="lockup"),
]


def pinned(command, cpu):
    return ["taskset", "-c", cpu] + command if cpu else command


def openroad(script, env, cpu):
    command = pinned(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(CHECKS / script)], cpu)
    done = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


# Every NLDM file is linked, and the SEQ RVT files are rewritten with one
# edit in SDFHx1, so the check reads the kit as installed but for that cell.
def edited_platform(folder, edit):
    nldm = folder / "lib" / "NLDM"
    nldm.mkdir(parents=True, exist_ok=True)
    for old in nldm.iterdir():
        old.unlink()
    edited = 0
    for source in sorted((platform_dir() / "lib" / "NLDM").iterdir()):
        target = nldm / source.name
        if not re.match(r"asap7sc7p5t_SEQ_RVT_.*_nldm_.*\.lib$", source.name):
            target.symlink_to(source)
            continue
        text = source.read_text()
        start = text.find(SCAN_CELL)
        at = text.find(SCAN_NEXT_STATE, start)
        if start < 0 or at < 0:
            raise RuntimeError(f"no next_state of SDFHx1 in {source}")
        target.write_text(text[:at] + edit + text[at + len(SCAN_NEXT_STATE):])
        edited += 1
    if edited == 0:
        raise RuntimeError(f"no SEQ RVT Liberty under {platform_dir()}")
    return folder


def prepare(case, db, out, cpu):
    env = {}
    if case.fault:
        doctored = out / f"{case.level}_{case.fault}.odb"
        status, output = openroad("doctor.tcl", {"CHECK_DB": str(db), "DOCTOR_FAULT": case.fault,
                                                 "DOCTOR_OUT": str(doctored)}, cpu)
        if status != 0 or not doctored.exists():
            raise RuntimeError(f"doctor {case.fault} failed: {output.strip()[-300:]}")
        print("  " + "\n  ".join(line for line in output.splitlines() if line.startswith("doctor:")))
        db = doctored
    if case.liberty:
        platform = edited_platform(out / f"platform_{case.liberty}", LIBERTY_EDITS[case.liberty])
        env["PLATFORM_DIR"] = str(platform)
    env["CHECK_DB"] = str(db)
    return env


def run_case(case, db, out, cpu):
    env = prepare(case, db, out, cpu)
    status, output = openroad("scan_enable.tcl", env, cpu)
    log = out / (re.sub(r"[^a-z0-9]+", "_", case.name.lower()).strip("_") + ".log")
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    seen = any(re.search(case.pattern, line) for line in output.splitlines())
    passed = (status == 0) == case.expect_pass and seen
    if case.expect_pass:
        passed = passed and all(line.startswith("PASS ") for line in verdicts)
    for line in verdicts:
        print(f"  {line[:200]}")
    print(f"{'PASS' if passed else 'FAIL'} case {case.name}: exit {status}, "
          f"expected '{case.pattern}' {'seen' if seen else 'not seen'}, log {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="The scan enable check on the tile (and the top) as built and on bad copies of each. "
                    "The databases are only read.")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", help="top database, for the top's cases")
    parser.add_argument("--out", required=True, help="folder for the bad copies and the logs")
    parser.add_argument("--cpu", help="core list for taskset")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for case in CASES:
        db = args.tile_db if case.level == "tile" else args.top_db
        if db is None:
            print(f"case {case.name} not run: no --top-db given")
            continue
        try:
            failures += not run_case(case, Path(db).resolve(), out, args.cpu)
        except RuntimeError as error:
            print(f"FAIL case {case.name}: {error}")
            failures += 1
    print(f"scan_enable self-test: {failures} of the cases run failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
