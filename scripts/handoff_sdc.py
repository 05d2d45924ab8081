#!/usr/bin/env python3

import argparse
import subprocess
import sys
from pathlib import Path

START = "sdc read: start"
END = "sdc read: end"


def fail(message):
    print(f"handoff_sdc: FAIL: {message}")
    sys.exit(1)


def main():
    description = (
        "Reads a hand-off mode SDC in OpenSTA on the final netlists, as a user's flat "
        "timing run reads it, and fails on any message while it is read or from "
        "check_setup."
    )
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--sdc", required=True, help="mode SDC")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, lower levels first")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and blocks")
    parser.add_argument("--out", required=True, help="folder for the session's script and log")
    args = parser.parse_args()

    for path in [args.sdc] + args.netlist + args.liberty:
        if not Path(path).exists():
            fail(f"no {path}")
    lines = [f"read_liberty {path}" for path in args.liberty]
    lines += [f"read_verilog {path}" for path in args.netlist]
    lines += [f"link_design {args.top}",
              f'puts "{START}"',
              f"read_sdc {args.sdc}",
              # unconstrained endpoints are left out: in shift, case analysis on
              # scan_en leaves every functional D pin without a check
              "check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock "
              "-generated_clocks -loops",
              f'puts "{END}"',
              'puts "clocks [llength [all_clocks]]"']
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stem = out / Path(args.sdc).stem
    script = Path(f"{stem}.tcl")
    script.write_text("\n".join(lines) + "\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"sta timed out reading {args.sdc}")
    log = run.stdout + run.stderr
    Path(f"{stem}.log").write_text(log)
    if run.returncode != 0 or START not in log or END not in log:
        fail(f"sta could not read {args.sdc}, log {stem}.log")

    messages = [line for line in log.split(START, 1)[1].split(END, 1)[0].splitlines() if line.strip()]
    if messages:
        for line in messages[:10]:
            print(f"handoff_sdc: {line}")
        fail(f"{len(messages)} lines from reading {args.sdc} and check_setup, log {stem}.log")
    clocks = log.split(END, 1)[1].split()
    if clocks[:1] != ["clocks"] or clocks[1] == "0":
        fail(f"{args.sdc} defines no clock")
    print(f"handoff_sdc: PASS: {args.sdc} read on {args.top} with no message, {clocks[1]} clock")


if __name__ == "__main__":
    main()
