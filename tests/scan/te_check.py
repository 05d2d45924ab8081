import re
import sys

import liberty
import netlist

# nets evaluated one inside another: a cone is at most one net per cell of
# the largest module (the tile has about 100,000 cells)
RECURSION_LIMIT = 100000

CASES = {
    "test_mode = 1": {"test_mode": 1},
    "scan_en = 1": {"scan_en": 1},
    "test_mode = 0 and scan_en = 0": {"test_mode": 0, "scan_en": 0},
}


# the kit's Vt flavours share functions, so the RVT cell stands for each
def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "_ASAP7_75t_R", cell)


# Nets take 0, 1 or unknown from the module's input ports, and every other
# input, register and unreadable driver is unknown. A cell with no Liberty
# function is unknown too, so an unread cone fails rather than passes.
class Evaluator:

    def __init__(self, module, drivers, aliases, cells, port_values):
        self.module = module
        self.drivers = drivers
        self.aliases = aliases
        self.cells = cells
        self.port_values = port_values
        self.memo = {}

    def value(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = None
        result = self.compute(bit)
        self.memo[bit] = result
        return result

    def compute(self, bit):
        if netlist.is_constant(bit):
            return netlist.constant_value(bit)
        port = bit.split("[")[0] if not bit.startswith("\\") else bit
        if port in self.module.directions and self.module.directions[port] == "input":
            return self.port_values.get(port)
        if bit in self.aliases:
            return self.value(self.aliases[bit])
        if bit not in self.drivers:
            return None
        instance, pin = self.drivers[bit]
        cell = self.cells.get(kit_name(instance.cell))
        if cell is None or cell.sequential() or pin not in cell.functions:
            return None
        tree = liberty.parse_expression(cell.functions[pin])
        return liberty.evaluate(tree, lambda name: self.pin_value(instance, name))

    def pin_value(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.value(bits[0])


def output_pins(instance, cells, modules):
    cell = cells.get(kit_name(instance.cell))
    if cell is not None:
        return cell.outputs()
    if instance.cell in modules:
        module = modules[instance.cell]
        return [port for port in module.ports if module.directions.get(port) == "output"]
    return None


def driver_map(module, cells, modules, problems):
    drivers = {}
    for instance in module.instances:
        outputs = output_pins(instance, cells, modules)
        if outputs is None:
            if instance.pins:
                problems.append(f"{module.name}: {instance.name}: cell {instance.cell} has no Liberty or module")
            continue
        for pin in outputs:
            for bit in instance.pins.get(pin, []):
                drivers[bit] = (instance, pin)
    return drivers


def is_scan_flop(cell):
    return cell is not None and cell.group == "ff" and "SE" in cell.directions and "SI" in cell.directions


class Target:
    def __init__(self, what, instance, pin, must_be_one):
        self.what = what
        self.instance = instance
        self.pin = pin
        self.must_be_one = must_be_one


# A clock gate's test pin is test_mode OR scan_en (DR-8), so it must be 1 with
# either port at 1 and the rest unknown. Every target must not be 1 with both
# ports at 0, or it is tied or not reached. Module instance pins follow the
# same rule, so a tile's own check holds inside the top.
def targets(module, cells, modules):
    found = []
    for instance in module.instances:
        cell = cells.get(kit_name(instance.cell))
        if cell is not None and cell.clock_gate:
            pin = cell.gate_pins.get("clock_gate_test_pin")
            found.append(Target("clock gate", instance, pin, ("test_mode = 1", "scan_en = 1")))
        elif is_scan_flop(cell):
            found.append(Target("scan flop", instance, "SE", ("scan_en = 1",)))
        elif instance.cell in modules:
            found.append(Target("instance", instance, "test_mode", ("test_mode = 1",)))
            found.append(Target("instance", instance, "scan_en", ("scan_en = 1",)))
    return found


# messages for one pin that breaks the rule
def check_target(target, evaluators, module):
    bits = target.instance.pins.get(target.pin, []) if target.pin else []
    where = f"{module.name}: {target.what} {target.instance.name} ({target.instance.cell}) pin {target.pin}"
    if len(bits) != 1:
        return [f"{where}: not connected"]
    messages = []
    for case in target.must_be_one:
        value = evaluators[case].value(bits[0])
        if value != 1:
            shown = "unknown" if value is None else value
            messages.append(f"{where} (net {bits[0]}): {shown} with {case}, must be 1")
    if evaluators["test_mode = 0 and scan_en = 0"].value(bits[0]) == 1:
        messages.append(f"{where} (net {bits[0]}): 1 with test_mode = 0 and scan_en = 0: tied or not reached")
    return messages


def modules_under(top, modules):
    order = [top]
    for name in order:
        for instance in modules[name].instances:
            if instance.cell in modules and instance.cell not in order:
                order.append(instance.cell)
    return order


def check_module(module, cells, modules):
    problems = []
    drivers = driver_map(module, cells, modules, problems)
    aliases = {left: right for left, right in module.assigns}
    evaluators = {case: Evaluator(module, drivers, aliases, cells, values) for case, values in CASES.items()}
    counts = {"clock gate": 0, "scan flop": 0, "instance": 0}
    for target in targets(module, cells, modules):
        counts[target.what] += 1
        problems.extend(check_target(target, evaluators, module))
    return problems, counts


# returns (failures, counts by module)
def check(modules, top, cells):
    sys.setrecursionlimit(max(sys.getrecursionlimit(), RECURSION_LIMIT))
    failures = []
    counts = {}
    for name in modules_under(top, modules):
        problems, module_counts = check_module(modules[name], cells, modules)
        failures.extend(problems)
        counts[name] = module_counts
    return failures, counts
