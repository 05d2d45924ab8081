#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "checks"

# name, doctor fault or None, before recovery, expected exit, expected line
CASES = [
    ("as built, before recovery", None, True, 0, r"^(MET|NOT MET) vt_mix \S+ RVT floor: .*not judged"),
    ("every RVT cell made LVT", "rvt", False, 1, r"^FAIL vt_mix \S+ RVT floor: RVT 0\.0% \(floor 30%\)"),
    ("every RVT cell made LVT, before recovery", "rvt", True, 0, r"^NOT MET vt_mix \S+ RVT floor: RVT 0\.0%"),
]


def openroad(script, env, cpu):
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(CHECKS / script)]
    if cpu:
        command = ["taskset", "-c", cpu] + command
    done = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(
        description="Runs the Vt mix check on a database as built and with every RVT cell made LVT, "
                    "judged and before recovery.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "vt_floor_selftest"))
    parser.add_argument("--cpu")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    doctored = out / "rvt.odb"
    status, text = openroad("doctor.tcl", {"CHECK_DB": args.db, "DOCTOR_FAULT": "rvt",
                                           "DOCTOR_OUT": str(doctored)}, args.cpu)
    (out / "doctor.log").write_text(text)
    if status != 0 or not doctored.exists():
        print(f"FAIL vt floor self-test: doctor exited {status}, log {out / 'doctor.log'}")
        sys.exit(1)

    passed = 0
    for index, (name, fault, before, expected_exit, pattern) in enumerate(CASES):
        env = {"CHECK_DB": str(doctored if fault else args.db)}
        if before:
            env["CHECK_BEFORE_RECOVERY"] = "1"
        status, text = openroad("vt_mix.tcl", env, args.cpu)
        (out / f"case{index}.log").write_text(text)
        found = any(re.search(pattern, line) for line in text.splitlines())
        good = status == expected_exit and found
        passed += good
        print(f"{'PASS' if good else 'FAIL'} vt floor self-test {name}: exit {status} (expected {expected_exit}), "
              f"line {'found' if found else 'missing'}")
        for line in text.splitlines():
            if re.match(r"(PASS|FAIL|MET|NOT MET) ", line):
                print(f"  {line}")
    print(f"vt floor self-test: {passed} of {len(CASES)} cases as expected")
    sys.exit(0 if passed == len(CASES) else 1)


if __name__ == "__main__":
    main()
