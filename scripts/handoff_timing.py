#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MARGIN_UM = 50.0

# scan ports carry data only in shift, and the model has no modes, so its arcs
# through them (which case analysis removes in function) are timed in shift alone
SHIFT_ONLY = ("scan_in", "scan_out")


def fail(message):
    print(f"handoff_timing: FAIL: {message}")
    sys.exit(1)


def one(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        fail(f"expected one {pattern} in {folder}, found {len(found)}")
    return found[0]


def base_name(pin):
    return pin.split("[")[0]


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not (macro and size):
        fail(f"{path} has no MACRO or SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if direction is None:
            fail(f"pin {name} of {path} has no DIRECTION")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL")
    if not pins:
        fail(f"no PIN read from {path}")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


# the first entry that names the port and the mode and sets the key binds
def bind(entries, name, mode, key):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not (fnmatch.fnmatchcase(name, entry["name"]) or fnmatch.fnmatchcase(base_name(name), entry["name"])):
            continue
        if key in entry:
            return entry[key]
    return None


# {base name: (direction, width)}, buses from bit 0
def buses(pins):
    found = {}
    for pin, (direction, _) in pins.items():
        name = base_name(pin)
        index = re.search(r"\[(\d+)\]$", pin)
        width = int(index.group(1)) + 1 if index else 0
        known = found.get(name, (direction, 0))
        found[name] = (direction, max(known[1], width))
    return found


def parent_netlist(macro, signals):
    ports = buses(signals)
    lines = [f"module {macro}_parent ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction.lower()} {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {macro} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ports held by case analysis, and ports whose hold check is false
def mode_sdc_rules(path):
    if not path.exists():
        fail(f"no mode SDC {path}")
    text = path.read_text().replace("\\\n", " ")
    held = set()
    no_hold = set()
    for line in text.splitlines():
        ports = re.findall(r"get_ports\s+\{?([^\]}]+)\}?\]", line)
        names = {word for group in ports for word in group.split()}
        if line.startswith("set_case_analysis"):
            held |= names
        elif line.startswith("set_false_path") and "-hold" in line and "-from" in line and "-to" not in line:
            no_hold |= names
    return held, no_hold


SESSION = """
read_lef {tech_lef}
read_lef {cell_lef}
read_lef {block_lef}
read_liberty {driver_lib}
read_liberty {block_lib}
read_verilog {netlist}
link_design {parent}

initialize_floorplan -die_area {{0 0 {die_x} {die_y}}} -core_area {{0 0 {die_x} {die_y}}} -site asap7sc7p5t
set block [[ord::get_db_block] findInst u_block]
$block setLocation [ord::microns_to_dbu {margin}] [ord::microns_to_dbu {margin}]
$block setPlacementStatus FIRM
puts "placed [$block getName] [$block getOrient] at {margin} {margin} um"

# the model's arcs count from the block's clock pin and carry its insertion,
# which OpenSTA reads so only with the clock propagated. With an ideal clock
# it takes the Liberty's min and max clock tree paths off the arcs.
create_clock -name clk -period {period} [get_ports {clock}]
set_propagated_clock [get_clocks clk]
set clock_pin [get_pins u_block/{clock}]
set_clock_uncertainty -setup {setup_uncertainty} [get_clocks clk]
set_clock_uncertainty -hold {hold_uncertainty} [get_clocks clk]
{constraints}

proc port_slack {{ port side direction }} {{
  if {{ $direction == "in" }} {{
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
  }} else {{
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
  }}
  if {{ [llength $paths] == 0 }} {{
    return none
  }}
  return [format %.1f [get_property [lindex $paths 0] slack]]
}}
foreach {{ port direction sides }} {{ {ports} }} {{
  foreach side $sides {{
    puts "slack $side $port [port_slack $port $side $direction]"
  }}
}}
puts "session done"
"""


def run_corner(args, macro, width, height, signals, limits, corner, mode, rules, out):
    views = Path(args.views)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7"
    block_lib = views / f"{macro}_{corner}.lib"
    clock_file = views / f"{macro}_{corner}_clock.txt"
    for path in (block_lib, clock_file):
        if not path.exists():
            fail(f"no {path}")
    words = clock_file.read_text().split()
    if len(words) != 2:
        fail(f"{clock_file} does not hold one clock and its arrival")
    clock, arrival = words[0], float(words[1])
    driver_lib = one(platform / "lib" / "NLDM", f"asap7sc7p5t_INVBUF_RVT_{CORNERS[corner]}_nldm_*.lib*")

    clocks = limits["timing"]["clock"]
    period = bind(clocks, clock, mode, "period_ns")
    uncertainty = bind(clocks, clock, mode, "uncertainty_ns")
    if period is None or uncertainty is None:
        fail(f"no period or uncertainty for {clock} in mode {mode}")
    budgets = limits["timing"].get("port")
    if not budgets:
        fail(f"{args.limits} has no [[timing.port]]")

    held, no_hold = rules
    constraints = []
    timed = []
    checks = 0
    left_out = {}
    for pin, (direction, _) in sorted(signals.items()):
        if pin == clock:
            continue
        if base_name(pin) in held or pin in held:
            left_out[pin] = "held by case analysis"
            continue
        if mode != "shift" and base_name(pin) in SHIFT_ONLY:
            left_out[pin] = "data only in shift"
            continue
        driver = bind(budgets, pin, mode, "driver")
        load = bind(budgets, pin, mode, "load_ff")
        if direction == "INPUT":
            window = bind(budgets, pin, mode, "input_ns")
            if window is None or driver is None:
                fail(f"no input budget or driver for {pin} in mode {mode}")
            low = window[0] * 1000 + arrival
            high = window[1] * 1000 + arrival
            constraints.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{pin}}}]")
            constraints.append(f"set_input_delay -clock clk -reference_pin $clock_pin -min {low:.1f} [get_ports {{{pin}}}]")
            constraints.append(f"set_input_delay -clock clk -reference_pin $clock_pin -max {high:.1f} [get_ports {{{pin}}}]")
            sides = "max min"
            if pin in no_hold or base_name(pin) in no_hold:
                sides = "max"
                left_out[pin] = "no hold check in the mode's SDC"
            timed.append(f"{{{pin}}} in {{{sides}}}")
            checks += len(sides.split())
        elif direction == "OUTPUT":
            window = bind(budgets, pin, mode, "output_ns")
            if window is None or load is None:
                fail(f"no output budget or load for {pin} in mode {mode}")
            low = window[0] * 1000 - arrival
            high = window[1] * 1000 - arrival
            constraints.append(f"set_load {load} [get_ports {{{pin}}}]")
            constraints.append(f"set_output_delay -clock clk -reference_pin $clock_pin -min {low:.1f} [get_ports {{{pin}}}]")
            constraints.append(f"set_output_delay -clock clk -reference_pin $clock_pin -max {high:.1f} [get_ports {{{pin}}}]")
            timed.append(f"{{{pin}}} out {{max min}}")
            checks += 2
        else:
            fail(f"{pin} is {direction}, which the parent can't time")
    clock_driver = bind(budgets, clock, mode, "driver")
    if clock_driver:
        constraints.append(f"set_driving_cell -lib_cell {clock_driver} [get_ports {clock}]")

    stem = out / f"{mode}_{corner}"
    netlist = out / f"{macro}_parent.v"
    netlist.write_text(parent_netlist(macro, signals))
    script = Path(f"{stem}.tcl")
    script.write_text(SESSION.format(
        tech_lef=one(platform / "lef", "asap7_tech_1x_*.lef"),
        cell_lef=one(platform / "lef", "asap7sc7p5t_28_R_1x_*.lef"),
        block_lef=views / f"{macro}.lef", driver_lib=driver_lib, block_lib=block_lib,
        netlist=netlist, parent=f"{macro}_parent",
        die_x=f"{width + 2 * MARGIN_UM:.3f}", die_y=f"{height + 2 * MARGIN_UM:.3f}", margin=MARGIN_UM,
        period=f"{period * 1000:.1f}", clock=clock,
        setup_uncertainty=f"{uncertainty[1] * 1000:.1f}", hold_uncertainty=f"{uncertainty[0] * 1000:.1f}",
        constraints="\n".join(constraints), ports="\n".join(timed)))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the parent session of {mode} at {corner} timed out")
    Path(f"{stem}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "session done" not in run.stdout:
        fail(f"the parent session of {mode} at {corner} failed, log {stem}.log")

    slacks = {}
    for line in run.stdout.splitlines():
        if not line.startswith("slack "):
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {stem}.log: {line}")
        _, side, pin, value = words
        slacks[(side, pin)] = value
    if len(slacks) != checks:
        fail(f"{mode} at {corner}: {len(slacks)} slacks read for {checks} port checks")
    return arrival, period, slacks, left_out


# each bus once (scan_in[0:19])
def compress(pins):
    groups = {}
    for pin in pins:
        index = re.search(r"\[(\d+)\]$", pin)
        groups.setdefault(base_name(pin), []).append(int(index.group(1)) if index else None)
    shown = []
    for name, bits in sorted(groups.items()):
        numbers = sorted(bit for bit in bits if bit is not None)
        shown.append(f"{name}[{numbers[0]}:{numbers[-1]}]" if numbers else name)
    return ", ".join(shown)


def main():
    description = (
        "Times a block's abstract and timing models in a parent of their own against\n"
        "the block's locked port budgets.\n"
        "\n"
        "The budgets count from the mean clock arrival at the block's registers, which\n"
        "the views write beside each model (NAME_CORNER_clock.txt), so a port delay in\n"
        "the parent is its budget plus that arrival, from the block's clock pin.\n"
    )
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder of the abstract, models and mode SDCs")
    parser.add_argument("--limits", required=True, help="the block's locked limits (NAME.limits.toml)")
    parser.add_argument("--config", help="the block's sign-off configuration, for its modes "
                        "(default: beside the limits)")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS),
                        help="corners to time (default all)")
    args = parser.parse_args()

    limits_path = Path(args.limits)
    name = limits_path.name.removesuffix(".limits.toml")
    config_path = Path(args.config) if args.config else limits_path.with_name(f"{name}.toml")
    limits = tomllib.loads(limits_path.read_text())
    config = tomllib.loads(config_path.read_text())
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        fail(f"no [[mode]] in {config_path}")
    # inputs that the configuration lets no logic read have no arc in the model
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry["names"]}
    macro, width, height, pins = read_lef(Path(args.views) / f"{name}.lef")
    if macro != name:
        fail(f"the abstract holds {macro}, not {name}")
    signals = {pin: kind for pin, kind in pins.items() if kind[1] not in ("POWER", "GROUND")}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    worst = {}
    failures = []
    rows = []
    skipped = {}
    for mode in modes:
        rules = mode_sdc_rules(Path(args.views) / f"{name}_{mode}.sdc")
        for corner in args.corners:
            arrival, period, slacks, left_out = run_corner(args, macro, width, height, signals, limits,
                                                           corner, mode, rules, out)
            for pin, reason in left_out.items():
                skipped.setdefault((mode, reason), set()).add(pin)
            for (side, pin), value in slacks.items():
                if value == "none":
                    if pin in unread:
                        skipped.setdefault((mode, "listed unread, no arc"), set()).add(pin)
                    else:
                        failures.append(f"{mode} {corner} {side}: {pin} has no checked path")
                    continue
                if pin in unread:
                    failures.append(f"{mode} {corner} {side}: {pin} is listed unread but has a path")
                    continue
                slack = float(value)
                key = (mode, corner, side)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, pin)
                if slack < 0:
                    failures.append(f"{mode} {corner} {side}: {pin} slack {slack:.1f} ps")
            for side in ("max", "min"):
                slack, pin = worst.get((mode, corner, side), (None, "-"))
                shown = f"{slack:.1f}" if slack is not None else "-"
                rows.append(f"{mode:6} {corner:3} {period * 1000:8.1f} {arrival:8.1f} "
                            f"{'setup' if side == 'max' else 'hold':6} {shown:>8}  {pin}")

    for (mode, reason), pins in sorted(skipped.items()):
        print(f"handoff_timing: not timed in {mode} ({reason}): {compress(pins)}")
    for failure in failures[:20]:
        print(f"handoff_timing: {failure}")
    print("mode   corner  period  arrival  check  slack ps  worst port")
    print("\n".join(rows))
    summary = {f"{mode}/{corner}/{side}": {"slack_ps": slack, "port": pin}
               for (mode, corner, side), (slack, pin) in worst.items()}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if failures:
        fail(f"{len(failures)} port checks fail against {limits_path}")
    print(f"handoff_timing: PASS: every port of {macro} within its budget in {', '.join(modes)} at "
          f"{', '.join(args.corners)}")


if __name__ == "__main__":
    main()
