#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# summaries written by hand for this test
CASES = os.path.join(ROOT, "tests", "cases", "vt")
TABLE = os.path.join(ROOT, "flow", "common", "vt_leakage_table.py")
DOC = os.path.join(ROOT, "scripts", "leakage_doc.py")


def read(name):
    with open(os.path.join(CASES, name), encoding="utf-8") as handle:
        return handle.read()


def write_inputs(folder, files, out):
    """Writes the named texts into the folder and removes an old output."""
    paths = {}
    for name, text in files:
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w", encoding="utf-8") as handle:
            handle.write(text)
    if os.path.exists(out):
        os.remove(out)
    return paths


def run_table(folder, before, after, recovery):
    out = os.path.join(folder, "report.rst")
    paths = write_inputs(folder, (("before.tsv", before), ("after.tsv", after), ("recover.txt", recovery)), out)
    result = subprocess.run(
        [sys.executable, TABLE, "--before", paths["before.tsv"], "--after", paths["after.tsv"],
         "--recovery", paths["recover.txt"], "--out", out, "--run", "selftest", "--commit", "selftest"],
        capture_output=True, text=True, check=False)
    return result, os.path.exists(out)


# (name, before, after, recovery, should pass, text expected in the output)
def table_cases():
    before, after, recovery = read("before.tsv"), read("after.tsv"), read("recover.txt")
    refused = recovery.replace("WRITTEN: out.odb (reached) in 10 s", "REFUSED: setup TNS at slow fell below its entry value")
    return [
        ("good", before, after, recovery, True, "RVT"),
        ("no_end", before, after.replace("end\n", ""), recovery, False, "section 'end' is missing"),
        ("no_total", before.replace(before.splitlines()[-2] + "\n", ""), after, recovery, False,
         "section 'total' is missing"),
        ("no_verdict", before, after, recovery.split("section verdict")[0], False, "section 'verdict' is missing"),
        ("refused", before, after, refused, False, "wrote no database"),
        ("bad_line", before.replace("1.0e-6", "one"), after, recovery, False, "does not parse"),
    ]


def check_table(folder):
    failures = 0
    for name, before, after, recovery, should_pass, expected in table_cases():
        result, written = run_table(folder, before, after, recovery)
        output = result.stdout + result.stderr
        passed = (result.returncode == 0) == should_pass and written == should_pass and expected in output
        failures += not passed
        state = "PASS" if passed else "FAIL"
        print(f"{state} report case {name}: exit {result.returncode}, report written {written}, "
              f"expected '{expected}' {'seen' if expected in output else 'not seen'}")
    return failures


def check_doc(folder):
    before, after = read("before.tsv"), read("after.tsv")
    no_area = "".join(line for line in after.splitlines(keepends=True) if not line.startswith("area"))
    failures = 0
    for name, after_text, should_pass, expected in (("doc_good", after, True, ""),
                                                    ("doc_no_area", no_area, False, "area section")):
        out = os.path.join(folder, "doc.rst")
        paths = write_inputs(folder, (("before", before), ("after", after_text)), out)
        result = subprocess.run(
            [sys.executable, DOC, "--tile-before", paths["before"], "--tile-after", paths["after"],
             "--tile-run", "selftest", "--tile-commit", "selftest", "--top-before", paths["before"],
             "--top-after", paths["after"], "--top-run", "selftest", "--top-commit", "selftest", "--out", out],
            capture_output=True, text=True, check=False)
        written = os.path.exists(out)
        output = result.stdout + result.stderr
        passed = (result.returncode == 0) == should_pass and written == should_pass and expected in output
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} doc case {name}: exit {result.returncode}, tables written {written}")
    return failures


# a margin of -1000 ps lets swaps onto failing paths, so the stage must exit
# non-zero, print REFUSED and write no database
def check_negative_margin(db, run):
    env = dict(os.environ, VT_RECOVER_SETUP_MARGIN_PS="-1000")
    out = f"{os.path.splitext(db)[0]}_selftest.odb"
    results = os.path.join(ROOT, "build", "flow", "rast_tile", "results", "asap7", "rast_tile", "base")
    target = os.path.join(results, out)
    if os.path.exists(target):
        os.remove(target)
    result = subprocess.run(["bash", os.path.join(ROOT, "scripts", "vt_recovery.sh"), "tile", db, out,
                             "placement", run], env=env, capture_output=True, text=True, check=False)
    summary = os.path.join(ROOT, "build", "flow", "rast_tile", "vt", f"{run}_recover.txt")
    refused = os.path.exists(summary) and "REFUSED" in open(summary, encoding="utf-8").read()
    passed = result.returncode != 0 and refused and not os.path.exists(target)
    state = "PASS" if passed else "FAIL"
    print(f"{state} recovery case negative_margin: exit {result.returncode}, REFUSED in summary {refused}, "
          f"database written {os.path.exists(target)}")
    return int(not passed)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Vt recovery stage and its leakage report.")
    parser.add_argument("--db", help="tile database in the flow's results folder, for the recovery case")
    parser.add_argument("--run", default="selftest", help="run name of the recovery case")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as folder:
        failures = check_table(folder)
        failures += check_doc(folder)
    if args.db:
        failures += check_negative_margin(args.db, args.run)
    else:
        print("recovery case negative_margin not run: no --db given")
    return failures


if __name__ == "__main__":
    sys.exit(main())
