#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FLUSH = os.path.join(HERE, "flush.py")
FIXTURE = os.path.join(HERE, "fixture.py")
# the kit's sequential models, which Icarus runs as written (Verilator does not)
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
# characters of a failed build's error text kept in the verdict
ERROR_CHARACTERS = 300

sys.path.insert(0, HERE)
import bench  # noqa: E402


class Case:
    def __init__(self, name, variant, level, expect_pass, failing=(), message=""):
        self.name = name
        self.variant = variant
        self.level = level
        self.expect_pass = expect_pass
        self.failing = set(failing)      # checks that must fail
        self.message = message           # a regular expression that a message must match


CASES = [
    Case("tile, good", "good", "tile", True),
    Case("top, good", "good", "top", True),
    Case("tile, tied test enable", "tied-te", "tile", False, ("test-enable", "flush"),
         r"clock gate gate .*pin SE .*: 0 with test_mode = 1"),
    Case("top, tied test enable in a tile", "tied-te", "top", False, ("test-enable", "flush"),
         r"mini_tile: clock gate gate .*0 with scan_en = 1"),
    Case("tile, chain 1 skips a flop", "broken-chain", "tile", False, ("flush",),
         r"SCAN MISS chain 1 cycle \d+"),
    Case("top, chain 1 skips a flop in a tile", "broken-chain", "top", False, ("flush",),
         r"SCAN MISS chain 1 cycle \d+"),
    Case("top, falling-edge flop after a rising-edge one", "fall-after-rise", "top", False,
         ("order", "flush"), r"chain 2: modelled shift delay 3, 4 flops"),
    Case("tile, chains JSON lacks a flop", "dropped-flop", "tile", False, ("netlist", "flush"),
         r"chain 1: measured delay 4, length 3"),
    Case("top flow's form, good", "good", "top-flow", True),
    Case("top flow's form, chain 0 names the wrong tile chain", "flow-wrong-tile-chain", "top-flow", False,
         ("netlist", "flush"), r"chain 0 of tile u_tile_1 is in no top chain"),
    Case("top flow's form, chain 0 lacks a lock-up latch", "flow-missing-lockup", "top-flow", False,
         ("chains",), r"chain 0: lockups 2, elements hold 1 lock-up latches"),
    Case("top flow's form, chain 0 lacks a lock-up latch and counts one", "flow-missing-lockup-counted",
         "top-flow", False, ("netlist",), r"register lockup_0b \(DLLx1_ASAP7_75t_R\) is in no chain"),
    Case("top flow's form, chain 2 records a wrong length", "flow-wrong-length", "top-flow", False,
         ("chains",), r"chain 2: length 5, elements hold 4 flops"),
]


def fixture(out, variant):
    folder = os.path.join(out, "fixture", variant)
    subprocess.run([sys.executable, FIXTURE, "--variant", variant, "--out", folder], check=True)
    return folder


def flush_command(case, folder, out):
    run_out = os.path.join(out, "runs", re.sub(r"[^a-z0-9]+", "_", case.name))
    if case.level == "tile":
        arguments = ["--top", "mini_tile", "--chains", f"{folder}/mini_tile_chains.json",
                     "--netlist", f"{folder}/mini_tile.v"]
    else:
        chains = "mini_top_flow_chains.json" if case.level == "top-flow" else "mini_top_chains.json"
        arguments = ["--top", "mini_top", "--chains", f"{folder}/{chains}",
                     "--netlist", f"{folder}/mini_top.v", "--netlist", f"{folder}/mini_tile.v",
                     "--tile-chains", f"{folder}/mini_tile_chains.json", "--tile-module", "mini_tile",
                     "--hold", "rst_n=1", "--exclude", "u_rst/u_sync/*"]
    return [sys.executable, FLUSH, "--out", run_out] + arguments, run_out


def judge(case, status, run_out, output):
    summary_path = os.path.join(run_out, "summary.json")
    if not os.path.isfile(summary_path):
        return [f"no summary.json in {run_out}"]
    checks = json.load(open(summary_path))["checks"]
    failed = {check["name"] for check in checks if check["state"] == "FAIL"}
    messages = [message for check in checks for message in check["messages"]]
    if case.expect_pass:
        return [] if status == 0 and not failed else [f"status {status}, failed checks {sorted(failed)}"]
    reasons = []
    if status == 0:
        reasons.append("flush.py passed a faulty input")
    if not case.failing <= failed:
        reasons.append(f"checks {sorted(case.failing - failed)} did not fail")
    if case.message and not any(re.search(case.message, message) for message in messages):
        reasons.append(f"no message matches '{case.message}'")
    return reasons


def run_case(case, out):
    folder = fixture(out, case.variant)
    command, run_out = flush_command(case, folder, out)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(run_out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    return judge(case, result.returncode, run_out, result.stdout)


def drop_flop(source, target, chain, index):
    data = json.load(open(source))
    entry = data["chains"][chain]
    dropped = entry["flops"].pop(index)
    entry["length"] -= 1
    entry["inversions"] -= 1
    entry["out_inverted"] = entry["length"] % 2 == 1
    data["generated"] = f"by tests/scan/selftest.py from {source}: flop {dropped['name']} dropped from chain {chain}"
    json.dump(data, open(target, "w"), indent=1)
    return entry["length"]


# the tile run's chains JSON without the middle flop of chain 0, on that run's
# build
def real_tile_case(tile_run, out):
    summary = json.load(open(os.path.join(tile_run, "summary.json")))
    netlists = [os.path.join(tile_run, "netlist.v")] if summary["db"] else summary["netlists"]
    bad = os.path.join(out, "tile_dropped_flop.json")
    length = drop_flop(summary["chains_json"], bad, 0, summary["chain_lengths"][0] // 2)
    run_out = os.path.join(out, "runs", "real_tile_dropped_flop")
    command = [sys.executable, FLUSH, "--top", summary["top"], "--chains", bad, "--out", run_out,
               "--build-dir", tile_run, "--hold", "rst_n=1"]
    for path in netlists:
        command += ["--netlist", path]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(run_out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    case = Case("real tile, chains JSON lacks a flop", "", "tile", False, ("netlist", "flush"),
                rf"chain 0: measured delay {length + 1}, length {length}")
    return case, judge(case, result.returncode, run_out, result.stdout)


# The good top fixture must strobe the same bits in Icarus with the kit's own
# sequential models, which Verilator can't run, as with the Liberty-derived
# models. Strobes count once every chain is full.
def kit_model_case(out):
    case = Case("top, good, kit's sequential models in Icarus agree", "good", "top", True)
    run_out = os.path.join(out, "runs", "top_good")
    folder = os.path.join(out, "icarus")
    os.makedirs(folder, exist_ok=True)
    kit = [os.path.join(bench.kit_folder(), name) for name in bench.KIT_VERILOG + (KIT_SEQUENTIAL,)]
    sources = [os.path.join(run_out, name) for name in ("tb_scan_flush.sv", "netlist_0.v", "netlist_1.v")]
    binary = os.path.join(folder, "sim")
    built = subprocess.run(["iverilog", "-g2012", "-s", "tb_scan_flush", "-o", binary] + sources + kit,
                           capture_output=True, text=True)
    if built.returncode != 0:
        return case, [f"Icarus build failed: {built.stderr.strip()[:ERROR_CHARACTERS]}"]
    cycles = sum(1 for _ in open(os.path.join(run_out, "pattern.txt"))) - 1
    ran = subprocess.run(["vvp", "-n", binary, f"+pattern={run_out}/pattern.txt", f"+table={run_out}/table.txt",
                          f"+cycles={cycles}"], capture_output=True, text=True)
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(ran.stdout + ran.stderr)
    return case, compare_strobes(ran.stdout, open(os.path.join(run_out, "sim.log")).read(), run_out)


def compare_strobes(icarus, verilator, run_out):
    reasons = []
    if "SCAN FLUSH PASS" not in icarus:
        reasons.append("Icarus with the kit's models did not pass")
    lengths = json.load(open(os.path.join(run_out, "summary.json")))["chain_lengths"]
    full = max(lengths)
    strobes = [[line for line in text.splitlines() if line.startswith("SO ") and int(line.split()[1]) >= full]
               for text in (icarus, verilator)]
    if not strobes[0] or strobes[0] != strobes[1]:
        reasons.append(f"strobes from cycle {full} differ between Icarus ({len(strobes[0])}) and Verilator")
    return reasons


# first clock gate's SE onto the first tie-low cell's net
def tie_one_gate(source, target):
    text = open(source).read()
    tie = re.search(r"TIELOx\w+\s+\S+\s*\(\.L\(([^)]+)\)\)", text)
    gate = re.search(r"ICGx\w+\s+(\S+)\s*\([^;]*?\.SE\(([^)]+)\)", text)
    if not tie or not gate:
        raise RuntimeError(f"{source}: no tie-low cell or no clock gate to edit")
    start, end = gate.span(2)
    with open(target, "w") as handle:
        handle.write(f"// Made by tests/scan/selftest.py from {source}: SE of {gate.group(1)} tied low.\n")
        handle.write(text[:start] + tie.group(1) + text[end:])
    return gate.group(1).lstrip("\\")


# the tile run's netlist with one gate's SE tied low, static checks only
# because the bench is not rebuilt for it
def real_tile_tied_case(tile_run, out):
    summary = json.load(open(os.path.join(tile_run, "summary.json")))
    netlist = os.path.join(tile_run, "netlist.v") if summary["db"] else summary["netlists"][0]
    bad = os.path.join(out, "tile_tied_gate.v")
    gate = tie_one_gate(netlist, bad)
    run_out = os.path.join(out, "runs", "real_tile_tied_gate")
    command = [sys.executable, FLUSH, "--top", summary["top"], "--chains", summary["chains_json"],
               "--netlist", bad, "--out", run_out, "--skip-sim"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(run_out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    case = Case("real tile, one clock gate's SE tied low (static check only)", "", "tile", False,
                ("test-enable",), rf"clock gate \\?{re.escape(gate)} .*0 with test_mode = 1")
    return case, judge(case, result.returncode, run_out, result.stdout)


# faults in the top flow's form of a real top's chains JSON, each returning
# the message that the test must give
def wrong_tile_chain(data):
    step = data["chains"][5]["steps"][5]
    right = step["tile_chain"]
    step["tile_chain"] = (right + 1) % 4
    return rf"chain {right} of tile {step['instance']} is in no top chain"


def missing_lockup(data):
    data["chains"][5]["steps"].pop(4)
    return r"chain 5: lockups 4, elements hold 3 lock-up latches"


def wrong_length(data):
    data["chains"][16]["length"] += 1
    return rf"chain 16: length {data['chains'][16]['length']}, elements hold"


# title, fault, checks that must fail, and whether the flush runs (on the
# top run's build)
REAL_TOP_FAULTS = [
    ("chain 5 names the wrong tile chain", wrong_tile_chain, ("netlist", "flush"), True),
    ("chain 5 lacks a lock-up latch", missing_lockup, ("chains",), False),
    ("chain 16 records a wrong length", wrong_length, ("chains",), False),
]


# the top run's chains JSON with one fault
def real_top_case(top_run, out, title, fault, failing, simulate):
    summary = json.load(open(os.path.join(top_run, "summary.json")))
    netlists = ([os.path.join(top_run, "netlist.v")] if summary["db"] else []) + summary["netlists"]
    name = re.sub(r"[^a-z0-9]+", "_", title)
    bad = os.path.join(out, f"top_{name}.json")
    data = json.load(open(summary["chains_json"]))
    case = Case(f"real top, {title}{'' if simulate else ' (static check only)'}", "", "top", False, failing)
    try:
        case.message = fault(data)
    except (KeyError, IndexError, TypeError) as error:
        return case, [f"{summary['chains_json']} is not in the top flow's form: {error!r}"]
    data["generated"] = f"by tests/scan/selftest.py from {summary['chains_json']}: {title}"
    json.dump(data, open(bad, "w"), indent=1)
    run_out = os.path.join(out, "runs", f"real_top_{name}")
    command = [sys.executable, FLUSH, "--top", summary["top"], "--chains", bad, "--out", run_out,
               "--tile-chains", summary["tile_chains"], "--tile-module", summary["tile_module"]]
    command += ["--build-dir", top_run] if simulate else ["--skip-sim"]
    for path in netlists:
        command += ["--netlist", path]
    for item in summary["hold"]:
        command += ["--hold", item]
    for pattern in summary["exclude"]:
        command += ["--exclude", pattern]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(run_out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    return case, judge(case, result.returncode, run_out, result.stdout)


def main():
    parser = argparse.ArgumentParser(description="scan flush self-test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-run", help="a finished flush.py run on a real tile")
    parser.add_argument("--top-run", help="a finished flush.py run on a real top, chains JSON in the top flow's form")
    arguments = parser.parse_args()
    os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)
    passed = failed = 0
    outcomes = [(case, run_case(case, arguments.out)) for case in CASES]
    outcomes.append(kit_model_case(arguments.out))
    if arguments.tile_run:
        outcomes.append(real_tile_case(arguments.tile_run, arguments.out))
        outcomes.append(real_tile_tied_case(arguments.tile_run, arguments.out))
    if arguments.top_run:
        for title, fault, failing, simulate in REAL_TOP_FAULTS:
            outcomes.append(real_top_case(arguments.top_run, arguments.out, title, fault, failing, simulate))
    for case, reasons in outcomes:
        print(f"scan self-test: {case.name}: {'FAIL' if reasons else 'PASS'}")
        for reason in reasons:
            print(f"  {reason}")
        failed += bool(reasons)
        passed += not reasons
    print(f"scan self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
