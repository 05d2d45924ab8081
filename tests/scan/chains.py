import json
import re


# a chains JSON that does not hold what the test needs
class ChainError(Exception):
    pass


class Element:
    def __init__(self, kind, name, edges, inverts, cell=""):
        self.kind = kind          # flop, lockup or tile
        self.name = name          # instance name in the module that holds it
        self.edges = edges        # "rise", "fall", "low" or "high" a stage, in order
        self.inverts = inverts    # inversions from its input to its output
        self.cell = cell
        self.tile_chain = None    # chain index inside a tile instance

    def flops(self):
        return sum(1 for edge in self.edges if edge in ("rise", "fall"))


class Chain:
    def __init__(self, index, scan_in, scan_out, elements, recorded):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.elements = elements
        self.recorded = recorded  # the JSON's own length, inversions, out_inverted

    def length(self):
        return sum(element.flops() for element in self.elements)

    def inverted(self):
        return sum(element.inverts for element in self.elements) % 2 == 1

    def edges(self):
        return [edge for element in self.elements for edge in element.edges]


def load(path):
    with open(path) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            raise ChainError(f"{path}: not JSON: {error}")


def require(entry, key, where):
    if key not in entry:
        raise ChainError(f"{where}: no '{key}'")
    return entry[key]


def flop_edge(entry, where):
    edge = require(entry, "edge", where)
    if edge not in ("rise", "fall"):
        raise ChainError(f"{where}: edge '{edge}' is neither rise nor fall")
    return edge


# drops the database's "\[" and Verilog's leading backslash
def plain_name(name):
    return name.replace("\\", "")


def flop_element(entry, where, cell_required=True):
    name = plain_name(require(entry, "name", where))
    cell = require(entry, "cell", where) if cell_required else entry.get("cell")
    return Element("flop", name, [flop_edge(entry, where)], 1, cell)


def lockup_element(entry, where, convention):
    transparent = entry.get("transparent", convention)
    if transparent is None:
        raise ChainError(f"{where}: no 'transparent', and the file's convention gives no lock-up latch phase")
    if transparent not in ("low", "high"):
        raise ChainError(f"{where}: transparent '{transparent}' is neither low nor high")
    return Element("lockup", plain_name(require(entry, "name", where)), [transparent], 0,
                   require(entry, "cell", where))


def tile_element(entry, where, tile_chains):
    instance = plain_name(require(entry, "instance", where))
    index = require(entry, "tile_chain" if "tile_chain" in entry else "chain", where)
    if not isinstance(index, int) or isinstance(index, bool):
        raise ChainError(f"{where}: tile chain '{index}' is not a whole number")
    if tile_chains is None:
        raise ChainError(f"{where}: a tile chain, but no tile chains JSON was given")
    if not 0 <= index < len(tile_chains):
        raise ChainError(f"{where}: tile chain {index} does not exist")
    inner = tile_chains[index]
    for key, value in (("length", inner.length()), ("inversions", sum(e.inverts for e in inner.elements))):
        if key in entry and entry[key] != value:
            raise ChainError(f"{where}: {key} {entry[key]}, the tile's chain {index} has {value}")
    element = Element("tile", instance, inner.edges(), sum(e.inverts for e in inner.elements))
    element.tile_chain = index
    return element


def chain_elements(entry, where, tile_chains, convention):
    if "flops" in entry:
        cell_required = entry.get("kind") != "top"
        return [flop_element(flop, f"{where} flop {i}", cell_required) for i, flop in enumerate(entry["flops"])]
    elements = []
    items = require(entry, "steps", where) if entry.get("kind") == "tiles" else require(entry, "elements", where)
    for i, item in enumerate(items):
        kind = require(item, "kind", f"{where} element {i}")
        if kind == "flop":
            elements.append(flop_element(item, f"{where} element {i}"))
        elif kind == "lockup":
            elements.append(lockup_element(item, f"{where} element {i}", convention))
        elif kind == "tile":
            elements.append(tile_element(item, f"{where} element {i}", tile_chains))
        else:
            raise ChainError(f"{where} element {i}: unknown kind '{kind}'")
    return elements


# The tile's form, as the flow's scan stitch step writes it, lists flops from
# scan_in to scan_out, each inverting once (QN):
#   {"design": NAME, "scan_enable": "scan_en",
#    "chains": [{"chain": K, "scan_in": "scan_in[K]", "scan_out": "scan_out[K]",
#                "length": N, "inversions": N, "out_inverted": BOOL,
#                "flops": [{"name": INSTANCE, "cell": CELL, "edge": "rise"|"fall",
#                           "inversions": I}, ...]}, ...]}
#
# The top's form has "elements" in place of "flops", each one of:
#   {"kind": "flop",   "name": INSTANCE, "cell": CELL, "edge": "rise"|"fall"}
#   {"kind": "lockup", "name": INSTANCE, "cell": CELL, "transparent": "low"|"high"}
#   {"kind": "tile",   "instance": TILE_INSTANCE, "chain": J,
#                      "length": N, "inversions": N}
# A lock-up latch neither inverts nor adds a cycle. A tile element is chain J
# of that instance as the tile's chains JSON records it, and its optional
# length and inversions must agree. Names are the top module's instance names
# as write_verilog writes them, and "length" counts flops, a tile chain's
# included.
#
# The top flow's chain stitch step writes a third form, with a "kind" on each
# chain and no scan ports, since chain J runs from scan_in[J] to scan_out[J]:
#   {"kind": "tiles", "lockups": N, "length": TEXT,
#    "steps": [{"kind": "lockup", "name": INSTANCE, "cell": CELL, "clock_net": NET},
#              {"kind": "tile", "instance": TILE_INSTANCE, "tile_chain": J}, ...]}
#   {"kind": "top", "length": N, "lockups": 0, "out_inverted": BOOL,
#    "flops": [{"name": INSTANCE, "edge": "rise"|"fall", "inversions": I}, ...]}
# Its lock-up latches take their phase from the file's "convention" text.
# The length of a tiles chain is a description there, not a number, and the
# flops of a top chain name no cell. The clock net of a latch is not checked.
def read_chains(path, tile_chains=None):
    data = load(path)
    convention = lockup_convention(data)
    chains = []
    for position, entry in enumerate(require(data, "chains", path)):
        where = f"{path} chain {entry.get('chain', position)}"
        index = require(entry, "chain", where)
        if index != position:
            raise ChainError(f"{where}: found at position {position}")
        recorded = {key: recorded_number(entry, key, where) for key in ("length", "inversions", "lockups")}
        recorded["out_inverted"] = entry.get("out_inverted")
        scan_in, scan_out = chain_ports(entry, index, where)
        chain = Chain(index, scan_in, scan_out, chain_elements(entry, where, tile_chains, convention), recorded)
        check_recorded(chain, where)
        chains.append(chain)
    if not chains:
        raise ChainError(f"{path}: no chains")
    return data, chains


# "low" or "high" as the convention text states it, or None
def lockup_convention(data):
    match = re.search(r"lock-up latch passes its D while its clock is (low|high)", str(data.get("convention", "")))
    return match.group(1) if match else None


def chain_ports(entry, index, where):
    kind = entry.get("kind")
    if kind is None:
        return require(entry, "scan_in", where), require(entry, "scan_out", where)
    if kind not in ("tiles", "top"):
        raise ChainError(f"{where}: unknown chain kind '{kind}'")
    return entry.get("scan_in", f"scan_in[{index}]"), entry.get("scan_out", f"scan_out[{index}]")


# a whole number, or None where the key is absent or, for the length of a
# tiles chain, holds a description
def recorded_number(entry, key, where):
    value = entry.get(key)
    if value is None or (key == "length" and entry.get("kind") == "tiles" and isinstance(value, str)):
        return None
    if not isinstance(value, int) or isinstance(value, bool):
        raise ChainError(f"{where}: {key} '{value}' is not a whole number")
    return value


# the JSON's own length, lock-up count and parity agree with its element list
def check_recorded(chain, where):
    if chain.recorded["length"] is not None and chain.recorded["length"] != chain.length():
        raise ChainError(f"{where}: length {chain.recorded['length']}, elements hold {chain.length()} flops")
    lockups = sum(1 for element in chain.elements if element.kind == "lockup")
    if chain.recorded["lockups"] is not None and chain.recorded["lockups"] != lockups:
        raise ChainError(f"{where}: lockups {chain.recorded['lockups']}, elements hold {lockups} lock-up latches")
    if chain.recorded["out_inverted"] is not None and chain.recorded["out_inverted"] != chain.inverted():
        raise ChainError(f"{where}: out_inverted {chain.recorded['out_inverted']}, elements give {chain.inverted()}")


# The model follows the bench's tester cycle. scan_in is applied just after
# the falling edge that opens a cycle, and scan_out is strobed just before
# the rising edge at half period. Time counts half periods, so cycle c opens
# at 2c and rises at 2c + 1.
def next_time(arrival, edge):
    if edge == "rise":
        return arrival + 1 if arrival % 2 == 0 else arrival + 2
    if edge == "fall":
        return arrival + 2 if arrival % 2 == 0 else arrival + 1
    if edge == "low":
        return arrival if arrival % 2 == 0 else arrival + 1
    return arrival if arrival % 2 == 1 else arrival + 1


# cycles from applying scan_in to strobing it at scan_out
def shift_delay(edges):
    arrival = 0
    for edge in edges:
        arrival = next_time(arrival, edge)
    return (arrival + 1) // 2


# index of the first stage after which the model's delay falls behind the flop
# count
def first_short_stage(edges):
    arrival = 0
    flops = 0
    for index, edge in enumerate(edges):
        arrival = next_time(arrival, edge)
        flops += edge in ("rise", "fall")
        if (arrival + 1) // 2 != flops:
            return index
    return None
