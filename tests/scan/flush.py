#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import bench  # noqa: E402
import chains as chain_records  # noqa: E402
import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402
import te_check  # noqa: E402

# cycles run beyond twice the longest chain, so that the delay measurement
# compares at least this many bits at every candidate lag
MARGIN_CYCLES = 64
# the run record names the seed
DEFAULT_SEED = 1
# The tile simulates in under a minute, and a hung build or run must end and
# fail.
RUN_LIMIT_SECONDS = 1800
# messages printed under a check, more kept in summary.json and all in the log
MESSAGES_SHOWN = 20
MESSAGES_KEPT = 50
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*"


class Results:
    def __init__(self):
        self.rows = []

    def record(self, name, messages, detail=""):
        state = "FAIL" if messages else "PASS"
        self.rows.append((name, state, messages, detail))
        print(f"scan flush: {name}: {state}{' (' + detail + ')' if detail else ''}", flush=True)
        for message in messages[:MESSAGES_SHOWN]:
            print(f"  {message}")
        if len(messages) > MESSAGES_SHOWN:
            print(f"  ... {len(messages) - MESSAGES_SHOWN} more")

    def failed(self):
        return sum(1 for row in self.rows if row[1] == "FAIL")

    def summary(self):
        passed = len(self.rows) - self.failed()
        return f"scan flush: {passed} passed, {self.failed()} failed"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Scan flush test of a gate-level netlist (the plan, section Scan and test;")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--db", help="placed database; its netlist is written into --out")
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-module", default="rast_tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for a held input")
    parser.add_argument("--exclude", action="append", default=[], help="registers kept out of scan")
    parser.add_argument("--build-dir", help="folder of the Verilator build (default --out); a build of"
                        " the same sources is reused")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--skip-sim", action="store_true", help="static checks only; the flush is then listed as not run")
    return parser.parse_args(argv)


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = [path for path in sorted(glob.glob(os.path.join(flow_home, LIBERTY_GLOB))) if "FAKE" not in path]
    if not paths:
        raise FileNotFoundError(f"no Liberty under {flow_home}")
    return paths


def export_netlist(db_path, out):
    target = os.path.join(out, "netlist.v")
    environment = dict(os.environ, SCAN_DB=db_path, SCAN_NETLIST=target)
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")]
    with open(os.path.join(out, "write_netlist.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(target):
        raise RuntimeError(f"netlist export from {db_path} failed, log in {out}/write_netlist.log")
    return target


def read_chain_files(arguments, results):
    try:
        tile_chains = None
        if arguments.tile_chains:
            _, tile_chains = chain_records.read_chains(arguments.tile_chains)
        data, chains = chain_records.read_chains(arguments.chains, tile_chains)
    except (chain_records.ChainError, OSError) as error:
        results.record("chains", [str(error)])
        return None, None
    lengths = [chain.length() for chain in chains]
    results.record("chains", [], f"{len(chains)} chains of {lengths} flops")
    return data, chains


# falling-edge flops must stand ahead of rising-edge ones, and a lock-up latch
# adds no cycle (R2-4)
def check_order(chains, results):
    messages = []
    for chain in chains:
        edges = chain.edges()
        delay = chain_records.shift_delay(edges)
        if delay != chain.length():
            stage = chain_records.first_short_stage(edges)
            messages.append(f"chain {chain.index}: modelled shift delay {delay}, {chain.length()} flops;"
                            f" the delay first departs from the flop count at stage {stage}"
                            f" ({edges[stage]}-edge)")
    results.record("order", messages)


def instance_cells(module):
    return {chain_records.plain_name(instance.name): instance.cell for instance in module.instances}


# rise or fall for a flop, low or high for a latch, from the Liberty groups
def cell_edge(cell):
    if cell is None or cell.group is None:
        return None
    control = cell.group_attrs.get("clocked_on") or cell.group_attrs.get("enable", "")
    inverted = control.strip().startswith("!")
    if cell.group == "ff":
        return "fall" if inverted else "rise"
    return "low" if inverted else "high"


# the netlist's cell must do what the JSON says, whatever its drive strength
def cell_messages(element, cell_name, cells, where):
    cell = cells.get(te_check.kit_name(cell_name))
    if element.kind == "flop" and not te_check.is_scan_flop(cell):
        return [f"{where}: cell {cell_name} is not a scan flop"]
    if cell_edge(cell) != element.edges[0]:
        return [f"{where}: cell {cell_name} works on {cell_edge(cell)}, the JSON says {element.edges[0]}"]
    return []


def element_messages(chain, top_cells, cells, tile_module, used, resized):
    messages = []
    for element in chain.elements:
        cell = top_cells.get(element.name)
        where = f"chain {chain.index} {element.kind} {element.name}"
        if cell is None:
            messages.append(f"{where}: not in the netlist")
        elif element.kind == "tile" and cell != tile_module:
            messages.append(f"{where}: an instance of {cell}, not {tile_module}")
        elif element.kind != "tile":
            messages.extend(cell_messages(element, cell, cells, where))
            if element.cell:
                resized[0] += te_check.kit_name(cell) != te_check.kit_name(element.cell)
            else:
                resized[1] += 1
        key = (element.name, element.tile_chain)
        if key in used:
            messages.append(f"{where}: also in chain {used[key]}")
        used[key] = chain.index
    return messages


def register_messages(module, cells, named, exclude):
    messages = []
    scan_count = 0
    for instance in module.instances:
        cell = cells.get(te_check.kit_name(instance.cell))
        if cell is None or cell.group is None:
            continue
        if te_check.is_scan_flop(cell):
            scan_count += 1
        if chain_records.plain_name(instance.name) in named:
            continue
        if any(fnmatch.fnmatchcase(chain_records.plain_name(instance.name), pattern) for pattern in exclude):
            continue
        kind = "scan flop" if te_check.is_scan_flop(cell) else "register"
        name = chain_records.plain_name(instance.name)
        messages.append(f"{module.name}: {kind} {name} ({instance.cell}) is in no chain")
    return messages, scan_count


# every chain of every tile instance is used once
def tile_chain_use(modules, top, tile_module, used, tile_chain_count):
    messages = []
    for instance in modules[top].instances:
        if instance.cell != tile_module:
            continue
        for index in range(tile_chain_count):
            if (chain_records.plain_name(instance.name), index) not in used:
                messages.append(f"{top}: chain {index} of tile {instance.name} is in no top chain")
    return messages


# Every scan flop must be in exactly one chain, and any other register fails
# unless --exclude names it. The drive strength may have changed since the
# JSON was written, so only the function must agree.
def check_netlist(arguments, modules, cells, chains, results):
    top = modules[arguments.top]
    top_cells = instance_cells(top)
    used = {}
    resized = [0, 0]
    messages = []
    for chain in chains:
        messages.extend(element_messages(chain, top_cells, cells, arguments.tile_module, used, resized))
    named = {name for name, _ in used}
    register, scan_count = register_messages(top, cells, named, arguments.exclude)
    messages.extend(register)
    detail = (f"{arguments.top}: {scan_count} scan flops; {resized[0]} elements resized since the JSON"
              " was written (another drive strength, the same function)")
    if resized[1]:
        detail += f", {resized[1]} with no cell in the JSON checked by function only"
    if arguments.tile_chains:
        tile_count = len(chain_records.read_chains(arguments.tile_chains)[1])
        messages.extend(tile_chain_use(modules, arguments.top, arguments.tile_module, used, tile_count))
        detail += f", tile chains of {arguments.tile_module} checked by its own run"
    results.record("netlist", messages, detail)


# DR-8
def check_test_enables(arguments, modules, cells, results):
    failures, counts = te_check.check(modules, arguments.top, cells)
    detail = "; ".join(f"{name}: {n['clock gate']} clock gates, {n['scan flop']} scan flops,"
                       f" {n['instance']} module pins" for name, n in counts.items())
    results.record("test-enable", failures, detail)


# bench memory for twice every scan flop under the top, plus the margin
def max_cycles(modules, top, cells):
    total = 0
    for name in te_check.modules_under(top, modules):
        flops = sum(1 for instance in modules[name].instances
                    if te_check.is_scan_flop(cells.get(te_check.kit_name(instance.cell))))
        uses = sum(1 for module in modules.values() for instance in module.instances if instance.cell == name)
        total += flops * max(uses, 1)
    return 2 * total + 2 * MARGIN_CYCLES


def prepare_sources(arguments, modules, cells, chains, netlists):
    out = arguments.out
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(out, f"netlist_{index}.v")
        bench.copy_netlist(path, copy)
        copies.append(copy)
    top = modules[arguments.top]
    if any(instance.cell == arguments.tile_module for instance in top.instances):
        config = os.path.join(out, "hier.vlt")
        bench.write_hier_config(config, arguments.tile_module)
        copies.append(config)
    models = os.path.join(out, "cells_seq.v")
    bench.write_models(models, modules, cells)
    holds = dict(item.split("=", 1) for item in arguments.hold)
    holds = {name: int(value, 0) for name, value in holds.items()}
    text = bench.bench_text(top, arguments.clock, holds, len(chains),
                            max_cycles(modules, arguments.top, cells))
    tb_path = os.path.join(out, "tb_scan_flush.sv")
    with open(tb_path, "w") as handle:
        handle.write(text)
    return [tb_path, models] + copies


def read_strobes(log_path, chain_count):
    streams = [[] for _ in range(chain_count)]
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("SO "):
                _, cycle, bits = line.split()
                for k in range(chain_count):
                    streams[k].append(int(bits[chain_count - 1 - k]))
    return streams


def as_integer(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


# (delay, inverted) at which the strobed stream repeats the applied one, or
# None
def measure(applied, seen):
    cycles = len(seen)
    sent = as_integer(applied[:cycles])
    got = as_integer(seen)
    for delay in range(0, cycles - MARGIN_CYCLES + 1):
        window = ((1 << (cycles - delay)) - 1) << delay
        difference = (got ^ (sent << delay)) & window
        if difference == 0:
            return delay, False
        if difference == window:
            return delay, True
    return None


# Each chain takes a marker bit and then a pseudo-random stream. Every
# scan_out bit from the cycle the chain is full must equal scan_in of length
# cycles before (inverted when the chain inverts), and the delay and inversion
# measured from the strobes must equal the chain's length and parity.
def simulate(arguments, modules, cells, chains, netlists, results):
    out = arguments.out
    cycles = 2 * max(chain.length() for chain in chains) + MARGIN_CYCLES
    started = time.time()
    try:
        sources = prepare_sources(arguments, modules, cells, chains, netlists)
        build_dir = arguments.build_dir or out
        binary, rebuilt = bench.build(build_dir, sources, os.path.join(out, "build.log"))
    except (RuntimeError, ValueError, KeyError, OSError, liberty.LibertyError) as error:
        results.record("flush", [f"bench not built: {error}"])
        return None
    built = time.time()
    streams = bench.write_pattern(os.path.join(out, "pattern.txt"), chains, cycles, arguments.seed)
    bench.write_table(os.path.join(out, "table.txt"), chains)
    log_path = os.path.join(out, "sim.log")
    command = [binary, f"+pattern={out}/pattern.txt", f"+table={out}/table.txt", f"+cycles={cycles}",
               # random start values of every register and latch
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_SECONDS).returncode
    finished = time.time()
    messages = sim_messages(log_path, status, chains, streams)
    figures = {"cycles": cycles, "build_seconds": round(built - started, 1), "rebuilt": rebuilt,
               "sim_seconds": round(finished - built, 1), "seed": arguments.seed}
    results.record("flush", messages, f"{cycles} cycles, build {figures['build_seconds']} s"
                   f"{'' if rebuilt else ' (reused)'}, simulation {figures['sim_seconds']} s")
    return figures


def sim_messages(log_path, status, chains, streams):
    lines = open(log_path).read().splitlines()
    messages = [line for line in lines if line.startswith("SCAN MISS")]
    if status != 0:
        messages.append(f"simulation ended with status {status}, log in {log_path}")
    if not any(line.startswith("SCAN FLUSH PASS") for line in lines) and not any(
            line.startswith("SCAN FLUSH FAIL") for line in lines):
        messages.append(f"no SCAN FLUSH verdict in {log_path}")
    elif any(line.startswith("SCAN FLUSH FAIL") for line in lines):
        messages.append(next(line for line in lines if line.startswith("SCAN FLUSH FAIL")))
    seen = read_strobes(log_path, len(chains))
    for chain, applied, observed in zip(chains, streams, seen):
        messages.extend(measure_messages(chain, applied, observed))
        print(f"  chain {chain.index}: {chain_line(chain, applied, observed)}")
    return messages


def chain_line(chain, applied, observed):
    found = measure(applied, observed) if len(observed) > MARGIN_CYCLES else None
    if found is None:
        return f"length {chain.length()}, inverted {int(chain.inverted())}; no delay repeats the stream"
    return (f"length {chain.length()}, inverted {int(chain.inverted())};"
            f" measured delay {found[0]}, inverted {int(found[1])}")


def measure_messages(chain, applied, observed):
    if len(observed) <= MARGIN_CYCLES:
        return [f"chain {chain.index}: {len(observed)} strobes logged, too few to measure"]
    found = measure(applied, observed)
    if found is None:
        return [f"chain {chain.index}: scan_out repeats scan_in at no delay (a broken chain or a lost bit)"]
    delay, inverted = found
    messages = []
    if delay != chain.length():
        messages.append(f"chain {chain.index}: measured delay {delay}, length {chain.length()}")
    if inverted != chain.inverted():
        messages.append(f"chain {chain.index}: measured inversion {int(inverted)}, recorded {int(chain.inverted())}")
    return messages


def check_rows(results):
    rows = []
    for name, state, messages, detail in results.rows:
        rows.append({"name": name, "state": state, "messages": messages[:MESSAGES_KEPT], "detail": detail})
    return rows


def write_summary(arguments, results, chains, figures):
    chains = chains or []
    summary = {
        "top": arguments.top,
        "chains_json": arguments.chains,
        "netlists": arguments.netlist,
        "db": arguments.db,
        "tile_chains": arguments.tile_chains,
        "tile_module": arguments.tile_module,
        "hold": arguments.hold,
        "exclude": arguments.exclude,
        "checks": check_rows(results),
        "chain_lengths": [chain.length() for chain in chains],
        "chain_inverted": [chain.inverted() for chain in chains],
        "flush": figures,
    }
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def run(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    results = Results()
    netlists = list(arguments.netlist)
    if arguments.db:
        netlists.insert(0, export_netlist(arguments.db, arguments.out))
        print(f"scan flush: netlist of {arguments.db} written to {netlists[0]}")
    if not netlists:
        results.record("netlist", ["no netlist given"])
        return results, None, None
    modules = netlist_reader.read_netlists(netlists)
    if arguments.top not in modules:
        results.record("netlist", [f"module {arguments.top} not in {netlists}"])
        return results, None, None
    cells = liberty.read_cells(liberty_files())
    _, chains = read_chain_files(arguments, results)
    if chains is None:
        return results, None, None
    check_order(chains, results)
    check_netlist(arguments, modules, cells, chains, results)
    check_test_enables(arguments, modules, cells, results)
    if arguments.skip_sim:
        results.record("flush", ["not run (--skip-sim)"])
        return results, chains, None
    figures = simulate(arguments, modules, cells, chains, netlists, results)
    return results, chains, figures


def main(argv):
    arguments = parse_arguments(argv)
    try:
        results, chains, figures = run(arguments)
    except (netlist_reader.NetlistError, liberty.LibertyError, OSError, RuntimeError,
            subprocess.TimeoutExpired) as error:
        print(f"scan flush: could not run: {error}")
        print("scan flush: 0 passed, 1 failed")
        return 1
    write_summary(arguments, results, chains, figures)
    print(results.summary())
    return 1 if results.failed() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
