#!/usr/bin/env python3

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_SEQ_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_SEQ_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
TILE = "rast_tile"
TOP = "rast_top"
PACKAGE = "rast_pkg.sv"

# (level, form), the tile being the top's black box
NETLISTS = ((TILE, "gates"), (TILE, "words"), (TOP, "gates"))

# The bench and the netlists that it links, the first being its dut. The top
# links the tile's word netlist, because with 16 gate netlists Icarus had not
# finished elaborating after 5 minutes, at 7.5 GB and rising (run t3x).
CASES = {
    "tile_gates": ("tb_xcheck_tile", [(TILE, "gates")]),
    "tile_words": ("tb_xcheck_tile", [(TILE, "words")]),
    "top": ("tb_xcheck_top", [(TOP, "gates"), (TILE, "words")]),
}

# Each limit is about ten times the longest time of its stage in run t3x
# (netlist 29 s, compile 64 s, simulation 9 s), so a loaded machine passes and
# a hung tool fails.
NETLIST_LIMIT_S = 300
COMPILE_LIMIT_S = 600
SIM_LIMIT_S = 300
KIT_COPY_LIMIT_S = 60
# The tile's gate netlist takes longest and the other two fit beside it, so
# two Yosys processes share the two cores that a check run is given.
NETLIST_JOBS = 2


class CheckFailed(Exception):
    pass


def log(message):
    print(f"xcheck: {message}", flush=True)


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckFailed(f"{name} is not on PATH")


def need_file(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"{path} not found")


# a stale file must never pass
def fresh(path):
    if os.path.exists(path):
        os.remove(path)


# iverilog runs ivl as a child
def stop_group(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


# returns the seconds taken
def run_logged(command, log_path, limit_s, env=None):
    start = time.monotonic()
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True)
        try:
            status = process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            stop_group(process)
            raise CheckFailed(f"{command[0]} passed its {limit_s} s limit, log {log_path}")
    if status != 0:
        raise CheckFailed(f"{command[0]} ended with status {status}, log {log_path}")
    return time.monotonic() - start


def netlist_path(build, level, form):
    return os.path.join(build, f"{level}_{form}.v")


def build_netlist(build, level, form, rtl, flow_home):
    netlist = netlist_path(build, level, form)
    fresh(netlist)
    env = dict(os.environ)
    env.update({
        # Yosys's scratch files go to /tmp, as the project's flow sets it
        "TMPDIR": "/tmp",
        "XCHECK_TOP": level,
        "XCHECK_FORM": form,
        "XCHECK_RTL": rtl,
        "XCHECK_BLACKBOX": TILE if level == TOP else "",
        "XCHECK_LIBERTY": os.path.join(flow_home, KIT_SEQ_LIBERTY),
        "XCHECK_NETLIST": netlist,
        "XCHECK_STAT": os.path.join(build, f"{level}_{form}_stat.txt"),
    })
    command = ["yosys", "-c", os.path.join(HERE, "netlist.tcl")]
    log_path = os.path.join(build, f"{level}_{form}_netlist.log")
    seconds = run_logged(command, log_path, NETLIST_LIMIT_S, env)
    need_file(netlist)
    return seconds


def build_netlists(build, wanted, rtl_lists, flow_home):
    with ThreadPoolExecutor(max_workers=NETLIST_JOBS) as pool:
        futures = {}
        for level, form in wanted:
            futures[(level, form)] = pool.submit(build_netlist, build, level, form,
                                                 rtl_lists[level], flow_home)
        return {key: future.result() for key, future in futures.items()}


def kit_icg(build, flow_home):
    model = os.path.join(flow_home, KIT_SEQ_MODEL)
    need_file(model)
    output = os.path.join(build, "kit_icg.v")
    fresh(output)
    command = [sys.executable, os.path.join(HERE, "kit_icg.py"), model, output]
    run_logged(command, os.path.join(build, "kit_icg.log"), KIT_COPY_LIMIT_S)
    need_file(output)
    return output


# the benches import the package for the port widths
def package_file(rtl):
    for path in rtl.split():
        if os.path.basename(path) == PACKAGE:
            return path if os.path.isabs(path) else os.path.join(ROOT, path)
    raise CheckFailed(f"no {PACKAGE} in the tile's RTL list")


def case_sources(build, case, package, icg_model):
    bench, netlists = CASES[case]
    files = [package, os.path.join(HERE, f"{bench}.sv")]
    files += [netlist_path(build, level, form) for level, form in netlists]
    files.append(icg_model)
    for path in files:
        need_file(path)
    return files


def compile_case(build, case, package, icg_model):
    bench = CASES[case][0]
    image = os.path.join(build, f"{case}.vvp")
    fresh(image)
    log_path = os.path.join(build, f"{case}_compile.log")
    need_file(os.path.join(HERE, "xcheck_checks.svh"))
    command = ["iverilog", "-g2012", "-I", HERE, "-s", bench, "-o", image]
    command += case_sources(build, case, package, icg_model)
    seconds = run_logged(command, log_path, COMPILE_LIMIT_S)
    with open(log_path) as handle:
        messages = handle.read().strip()
    # any compiler message fails the case
    if messages:
        raise CheckFailed(f"iverilog printed messages for case {case}, log {log_path}:\n{messages[:2000]}")
    return image, seconds


def judge(bench, lines):
    if any(f"{bench}: MISS " in line for line in lines):
        return "a control output missed"
    # vvp's own $finish line follows the bench's verdict
    own = [line for line in lines if line.startswith(f"{bench}:")]
    if not own or own[-1] != f"{bench}: PASS":
        return "no PASS line at the end of the simulation"
    return None


def simulate_case(build, case, image):
    bench = CASES[case][0]
    log_path = os.path.join(build, f"{case}_sim.log")
    seconds = run_logged(["vvp", "-n", image], log_path, SIM_LIMIT_S)
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    for line in lines:
        print(f"  {case}: {line}")
    verdict = judge(bench, lines)
    if verdict is not None:
        raise CheckFailed(f"case {case}: {verdict}, log {log_path}")
    return seconds


def parse_args():
    parser = argparse.ArgumentParser(description="Four-state reset check of rast_tile and of rast_top with its 16 tiles.")
    parser.add_argument("--tile-rtl", required=True, help="the Makefile's TILE_RTL")
    parser.add_argument("--top-rtl", required=True, help="the Makefile's TOP_RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--case", choices=sorted(CASES), action="append",
                        help="run this case only; may be repeated (default: all)")
    return parser.parse_args()


def needed_netlists(cases):
    wanted = []
    for case in cases:
        for key in CASES[case][1]:
            if key not in wanted:
                wanted.append(key)
    return [key for key in NETLISTS if key in wanted]


def run_check(args, times):
    for tool in ("yosys", "iverilog", "vvp"):
        need_tool(tool)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set, so the kit's clock gate can't be read")
    cases = args.case or list(CASES)
    os.makedirs(args.build, exist_ok=True)
    rtl_lists = {TILE: args.tile_rtl, TOP: args.top_rtl}
    built = build_netlists(args.build, needed_netlists(cases), rtl_lists, flow_home)
    for (level, form), seconds in built.items():
        times[f"netlist {level} {form}"] = seconds
        log(f"netlist {level} {form}: {seconds:.1f} s")
    icg_model = kit_icg(args.build, flow_home)
    package = package_file(args.tile_rtl)
    failed = []
    for case in cases:
        try:
            run_case(args.build, case, package, icg_model, times)
        except CheckFailed as error:
            log(f"case {case} FAIL: {error}")
            failed.append(case)
    if failed:
        raise CheckFailed(f"failed cases: {', '.join(failed)}")


def run_case(build, case, package, icg_model, times):
    image, seconds = compile_case(build, case, package, icg_model)
    times[f"compile {case}"] = seconds
    log(f"compile {case}: {seconds:.1f} s")
    seconds = simulate_case(build, case, image)
    times[f"simulate {case}"] = seconds
    log(f"simulate {case}: {seconds:.1f} s, PASS")


def write_summary(build, times, verdict):
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "summary.txt"), "w") as handle:
        for stage, seconds in times.items():
            handle.write(f"{stage}: {seconds:.1f} s\n")
        handle.write(f"{verdict}\n")


def main():
    args = parse_args()
    times = {}
    start = time.monotonic()
    try:
        run_check(args, times)
    except CheckFailed as error:
        times["total"] = time.monotonic() - start
        write_summary(args.build, times, f"XCHECK FAIL: {error}")
        log(f"FAIL: {error}")
        return 1
    times["total"] = time.monotonic() - start
    write_summary(args.build, times, "XCHECK PASS")
    log(f"PASS in {times['total']:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
